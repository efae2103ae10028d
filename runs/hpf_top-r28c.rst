hpf_top-r28c: a second ECO round on the routed clock
=====================================================

r28c is a copy of hpf_top-r28b from its routed database, with
``flow/eco_route.tcl`` run on it as a second round (``HPF_ECO_ROUND = 2``,
log ``5_2_eco_route_r2.log``) at 12 threads, then fill, the final report
and GDS at 10 threads. The round makes no clock change
(``HPF_ECO_R2_CLOCK = 0``), so the repair times every clock net on its
routed wires. It repairs to a 20 ps setup margin, a 10 ps hold margin, 5 ps
more at the registers that the ingress inputs reach and a 20% slew margin,
and routes every signal net again. The round was repaired against
hpf_lane-r10's timing views. Its fill, final report and GDS took
hpf_lane-r10e, which has r10's pins and outline.

Cause
-----

r28b's ECO had balanced the clock and repaired the data paths in one round,
timing its 445 new clock buffers on global-route estimates. Routed, its own
extraction read setup -9.5 ps, hold -29.0 ps at FF and -20.4 ps at SS, and 9
slew pins, against +10.1 ps, -7.4 ps, +4.5 ps and 6 at the repair. The
worst hold paths sit on the leaves that the balance made late. One example
is ``clknet_leaf_221``, whose driver ``clkbuf_6_29__f`` stands at (120.3,
170.1) um, 107 um west and 51 um south of the leaf. The balance put its
delay buffer ``clock_delay_eco41151`` at the leaf end, and the routed wire
in front of it reads 76.8 ps at FF:

.. code-block:: text

   clkbuf_6_29__f_core_clk_regs/Y (BUFx24)   5   73.3 fF   0.5764 ns
   clock_delay_eco41151/Y (BUFx4f)           1    1.5 fF   0.6532 ns   (+76.8 ps, wire included)
   clkbuf_leaf_221_core_clk_regs/Y (BUFx12) 13    9.1 fF   0.6694 ns
   u_ingress.port_data[375]$_DFF_P_/CLK                    0.6703 ns   (reference pin 0.5537 ns)

The ingress inputs are timed from the reference pin's arrival and share no
clock path with their capture. At FF the capture therefore stood 116.6 ps
after the launch, all of the derate included.

Fix
---

The second round reads every clock as routed and repairs:

.. code-block:: text

   eco route before:              setup WNS -5.4 ps (slow), hold WNS -20.4 ps (slow), -34.5 ps (fast), 9 slew
   eco route after repair_design: 1 slew violation (116 buffers, 80 resized)
   eco route after setup repair:  setup WNS +20.3 ps (296 cells resized, 291 of them to another threshold voltage)
   eco route: hold margin 15 ps at 578 registers reached from 578 inputs
   RSZ-0064 Unable to repair all hold checks within margin; 7 hold buffers
   eco route: 226 delay cells in front of 244 pins under the hold margin, 195 of them mended
   eco route after hold repair:   setup WNS +1.7 ps (slow), hold WNS +10.8 ps (slow), +4.0 ps (fast)
   eco route: 1248 cells new or resized, 374 masters changed in all

The hold repair alone could not mend the ingress port registers. Before the
round, ``u_ingress.port_data[442]`` already had three delay cells on its
input, 90 ps of setup slack at SS and -15.3 ps of hold at FF, and the repair
put in no cell there. The stage now puts delay
cells from ``HPF_ECO_HOLD_CELLS`` in front of each pin that the repair
leaves, chosen by the pin's setup room, and 20 pins stayed under the margin
(``FLW-0972``), all ingress port registers at -1.0 to +2.7 ps with the 15 ps
margin counted. One first guess was low, and ``port_data[442]`` was left
with 6.7 ps of setup, so setup after the round stood at +1.7 ps.

Detailed routing of every signal net ended clean after 7 iterations
(23,398, 2,843, 1,966, 95, 9, 9, 0 violations). The stage's own extraction
after routing:

.. code-block:: text

   [INFO FLW-0982] eco route after: setup WNS 2.3 TNS 0.0 ps, hold WNS 4.1 TNS 0.0 ps (slow)
   [INFO FLW-0982] eco route after: setup WNS 150.3 TNS 0.0 ps, hold WNS 3.1 TNS 0.0 ps (fast)
   [INFO FLW-0983] eco route after: 0 slew and 0 capacitance violations, worst slew slack 7.5 ps

Four attempts stopped before routing, each on something that the stage now
handles:

* With ``estimate_parasitics -global_routing``, repair_design stopped with
  RSZ-0074 on ``_10485_`` (a global route that reached 1 of its 2 pins),
  left by the first round's incremental global route. The second round times
  its new nets on Steiner trees (``HPF_ECO_R2_ESTIMATE = placement``).
* Setup repair then stopped the incremental global route with GRT-0703 (no
  segment at a pin) when it removed a buffer, so it keeps the buffers
  (``-skip_buffer_removal``).
* The port hold margin asked each register for its clock after every
  uncertainty that it set, and each query searched the design again. It was
  stopped after 15 minutes, and the clocks are now read first.
* With 20 ps of port hold margin, the hold repair put in 13 buffers and left
  -15.3 ps at FF. A delay cell that gave the 45 ps needed at FF took more
  than the 90 ps of setup slack at SS. The margin is now 5 ps, and the delay
  cells above do what the repair leaves.

Sign-off
--------

A first sign-off of the timing groups alone (``--only
slack,electrical,clocks --out build/so/r28c-timing``) showed one setup miss
and no slew pin, so the pending rows were set to match before the whole run:
``electrical`` came out, and ``slack`` names the one miss. That run was
stopped before ``clocks`` ended.

``signoff run signoff/hpf_top.toml --record -j 6 -D run=r28c -D
lane_run=r10e -D filter_run=r17 --out build/so/hpf_top-r28c`` (104 minutes,
DRC the longest at 6,226 s, with flat timing, the hand-off views and CI
beside it):

.. code-block:: text

   fail setup/func/SS: -0.001355 ns (at least 0), ing_tdata[442] to u_ingress.port_data[442]$_DFF_P_/D; 1 of 32211 endpoints miss
   setup/mbist/SS pass 0.001735 ns, ing_tdata[442] to u_ingress.port_data[442]$_DFF_P_/D
   hold/func/FF pass 0.003553 ns, ing_tdata[507] to u_ingress.port_data[507]$_DFF_P_/D
   hold/func/SS pass 0.000356 ns, egr_tready to u_release.egress_finished$_SDFF_PP0_/D
   port_skew/func/SS/core_clk pass 0.045994 ns (at most 0.04705), u_ingress.port_data[375]$_DFF_P_/CLK
   slew/func/SS pass 0 pins over; worst place21959/A 0.3125 ns (at most 0.32)
   fail drop/VDD: 1.6536 % (at most 1.4), 11.6 mV at delaybuf_10_core_clk (603.18, 158.49)
   fail drop/VSS: 1.9034 % (at most 1.4), 13.3 mV at wire26213 (602.64, 158.22)
   levels hpf_lane pass build/signoff/hpf_lane/report.json says PASS
   SIGNOFF OPEN hpf_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

``build/signoff/hpf_lane`` is a link to hpf_lane-r10e's sign-off folder,
which ``levels`` reads. Sign-off read setup 3.7 ps under the ECO's own figure
(-1.4 ps against +2.3 ps) and hold at FF 0.4 ps over it.

==================================  ==================  ==================
figure (sign-off)                   hpf_top-r28b        hpf_top-r28c
==================================  ==================  ==================
setup at SS, worst mode             -6.3 ps (40)        -1.4 ps (1)
hold, worst corner                  -34.6 ps (101, FF)  +0.4 ps (SS)
port skew, SS                       46.6 ps             46.0 ps (limit 47.05)
slew pins over 320 ps at SS         9                   0 (worst 312.5 ps)
static drop VDD / VSS               1.65% / 1.90%       1.65% / 1.90%
power (workload)                    285.7 mW            286.1 mW
placed cells                        70,681              71,845
cell area                           10,928.3 um2        11,051.6 um2
DRC, LVS, routing, levels           pass, lane OPEN     pass
==================================  ==================  ==================

Own checks on r28c with hpf_lane-r10e and hpf_filter-r17:

* ``scripts/port_clock.sh``: passes at both corners, worst +35.8 ps
  (``u_filter`` at FF; the lanes +13.6 ps at SS and +25.9 ps at FF).
* ``scripts/slvt_share.py``: top 9.67%, lane 20.02%.
* ``scripts/ir_split.py``: fails on the filter's VSS, 0.40% of its own and
  1.81% of the top's at its pins, 2.21% against 2%. Every lane sum passes,
  the highest 1.97% (``u_lane2``, VDD).
* ``scripts/flat_timing.sh -j 2`` (``build/flat-r28c``) passes shift and
  capture at SS and fails the other six sessions. At SS, setup reads -8.0 ps
  in func and -10.0 ps in mbist on three endpoints
  (``ing_tdata[442]`` and ``[476]``). At FF, hold reads -8.5 ps in every
  mode on 31 endpoints, across the boundary from
  ``u_vector_station1.data_out[186]`` into
  ``u_filter/g_lane[1].u_queue.g_entry[0].value[186]``. On hpf_top-r28a it
  was setup -25.7 ps and hold -90.7 ps.
* ``make scan-sim``: 112 of 112 chains pass (572 shift cycles), and the
  broken chain (``scan_in[96]``) is refused.
* ``make bist-sim``: all 26 macros pass, with ``BIST_DONE`` 2,675 cycles
  after the start, and the stuck bit planted in ``u_lane2.u_actions`` fails
  that macro alone.
* ``make handoff-lef``: passes.

Picture: ``doc/images/hpf_top_routed.png`` (``scripts/layout_picture.py`` on
r28c's ``6_final.def``).
