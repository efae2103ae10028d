hpf_top-r28b: the clock balanced again on the routed database
==============================================================

r28b is a copy of hpf_top-r28a from its routed database (``5_2_route.odb``,
after the threshold-voltage swaps), with the clock, sizing and hold ECO of
``flow/eco_route.tcl`` run on it at 10 threads, every signal net routed
again, then fill, the final report and GDS. It is built on the views of
hpf_lane-r10 and hpf_filter-r17, as r28a is.

Cause
-----

The balance after the tree (``flow/clock_balance.tcl``) times the clock on
the placement estimate with clock wires on M5; the tree routes on M4 to M7.
On r28a's extracted arrivals the groups ran from 82.5 ps ahead of the
register mean to 131.0 ps after it at SS (the flow's late arrivals, mean
892.6 ps). From a session on r28a's final database and SPEF (one corner a
session, the mean of early and late arrivals), by group of port registers
against the mean of all 13,739 standard-cell registers:

===================================  =========  ===============  ===============
group                                registers  SS (ps)          FF (ps)
===================================  =========  ===============  ===============
``u_release.g_egress[*].data``       1,024      -48 on average   -34 on average
``u_ingress.port_data``, ``keep``    576        +48 on average,  +36 on average,
                                                up to +64        up to +61
``u_config.lane_cfg_addr``           2          +81              +56
``u_reset.u_core_sync``              2          +63              +63
===================================  =========  ===============  ===============

The internal groups spread further: the packet buffer's write registers on
the gated ``first_clock`` and ``second_clock`` leaves at -70 to -78 ps, and
the east header station's leaves at +84 to +126 ps, behind chains of eight
or nine delay buffers that the balance had placed. Sign-off read r28a's port
skew as 80.7 ps at SS, and hold at FF as -88.2 ps.

Fix
---

``hpf_balance_routed`` (``flow/clock_balance.tcl``) plans the tree again on
the extracted arrivals, in the sizing ECO's session, ahead of its repair.
Far registers over 55 ps of clock slew get a repeater halfway along their
wire first (three leaves, among them ``u_config.lanes_done[2]``). Then each
branch whose groups are all ahead of the target gets BUFx4f delay buffers
ahead of its driver, and each leaf takes the rest. Buffers go in through
``insert_buffer``, so that the repair times the changed clock nets on their
incremental global routes.

Four attempts stopped or were stopped before this one:

* odb edits, then the incremental global route closed and opened again to
  time them: the repair stopped with EST-0104 (inconsistent parasitics
  state). A test on hpf_lane-r10 showed one buffer put in by odb enough to
  cause it, and one put in by ``insert_buffer`` not.
* a plan that also took out the tree builder's delay buffers and stopped its
  walk below a chain's last buffer wherever the net above branched: groups
  planned up to 111.7 ps past the target.
* a separate stage with its own incremental detailed route: 1,146
  violations left after 64 iterations, nearly all on the upper clock nets
  whose pins had changed, after a first attempt stopped on DRT-1231 at
  ``u_release.g_row[0].data[237]/SE`` (the same pin as on r28).
* chains taken out by ``remove_buffers``: GRT-0013, a net of the partitions'
  clock tree (``clknet_1_0_1_core_clk``) not present in the incremental
  global route. Trimming is now off at the top, and the target stands 60 ps
  over the mean instead of 20 ps under it.

A fifth attempt counted each delay twice, in the shift handed down a branch
and again in the arrivals read below it after the buffers went in (plan at
97 buffers, repair's estimate -46.5 to +87.1 ps); the plan now reads every
arrival once, before any change.

.. code-block:: text

   [INFO FLW-0953] clock balance before: register mean 892.6 ps at SS, 1145 groups from -82.5 to 131.0 ps about it
   [INFO FLW-0951] clock balance: target 952.6 ps at SS, 445 delay buffers of 18.0 ps added, 0 taken out, 3 repeaters for slew
   [INFO FLW-0954] clock balance planned: 1147 groups from -9.0 to 71.0 ps about the target
   [INFO FLW-0955] clock balance planned: clknet_leaf_133_core_clk_regs at 71.0 ps about the target
   [INFO FLW-0953] clock balance after the repair's estimate: register mean 948.2 ps at SS, 1147 groups from -22.2 to 73.4 ps about it

The late end is the east header station's leaves, which only trimming could
bring in.

The repair that follows (the stage's own lines):

.. code-block:: text

   eco route before:                setup WNS -15.4 ps (slow), hold WNS -88.2 TNS -16206.5 ps (fast), 127 slew violations
   eco route after repair_design:   setup WNS -15.9 ps,        hold WNS -64.9 TNS -1890.2 ps,  6 slew violations
   eco route after setup repair:    setup WNS +10.1 ps,        hold WNS -64.9 TNS -2097.4 ps
   eco route after hold repair:     setup WNS +10.1 ps,        hold WNS -7.4 TNS -129.1 ps (RSZ-0064: not all repaired)
   eco route: 1160 cells new or resized, 135 masters changed in all

Every signal net was then routed again along its guides
(``HPF_ECO_ROUTE_ALL``).

Detailed routing of every signal net (10 threads) took 56 minutes, peak
24.5 GB, and ended clean; there was no DRT-1231 this time:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22832.
   [INFO DRT-0199]   Number of violations = 2561.
   [INFO DRT-0199]   Number of violations = 1874.
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0982] eco route after: setup WNS -9.5 TNS -319.4 ps, hold WNS -20.4 TNS -109.6 ps (slow)
   [INFO FLW-0982] eco route after: setup WNS 148.8 TNS 0.0 ps, hold WNS -29.0 TNS -562.2 ps (fast)
   [INFO FLW-0983] eco route after: 9 slew and 0 capacitance violations, worst slew slack -57.4 ps

Routed, setup came out 19.6 ps under the repair's estimate and hold 21.6 ps
under it at FF: the repair timed its new nets and the changed clock nets on
global routes, and every net was routed again.

Own checks
----------

``scripts/port_clock.sh`` (``HPF_RUN=r28b``, with hpf_lane-r10 and
hpf_filter-r17 behind the pins, extracted parasitics) passes at both
corners, where it failed on r28a by up to +64.8 ps:

.. code-block:: text

   port_clock: PASS hpf_top slow top mean 885.7 ps over 13735 registers, 5 partition pins
   port_clock: PASS hpf_lane slow worst difference +14.9 ps at u_lane2, limit 47 ps
   port_clock hpf_filter/slow: u_filter       645.9     265.5     242.6     294.1      51.4       885.7       +25.8  ok
   port_clock: PASS hpf_top fast top mean 589.5 ps over 13735 registers, 5 partition pins
   port_clock: PASS hpf_lane fast worst difference +26.9 ps at u_lane2, limit 47 ps
   port_clock: PASS hpf_filter fast worst difference +37.8 ps at u_filter, limit 47 ps

From a session on the final database and SPEF (one corner a session), the
top's 2,327 port registers lie within -24.3 and +46.6 ps of the mean of all
13,739 standard-cell registers at SS (latest ``u_ingress.port_data[375]``),
and within -23.3 and +44.0 ps at FF; all registers within -25.6 and
+66.5 ps at SS, the late end being the east header station.

``scripts/slvt_share.py`` on the final netlist: 6,656 of 70,681 cells SLVT,
9.42% (limit 28%).

Sign-off
--------

A first ``signoff run --record -j 5`` was stopped after 25 minutes by the
machine's out-of-memory killer (its own process had reached 24 GB while
hpf_lane-r10d's detailed route held 20 GB). The second ran alone beside
light work, ``signoff run signoff/hpf_top.toml --record -j 8 -D run=r28b
-D lane_run=r10 -D filter_run=r17 --out build/so/hpf_top-r28b`` (79
minutes, DRC the longest at 4,729 s):

.. code-block:: text

   SIGNOFF FAIL hpf_top (not signed off): 24 passed; failed: clocks; open: ir, slack, electrical, levels

``clocks`` failed on one item only, because its row was still in
``signoff/pending`` while all 32 of its items passed (the row was taken out
after the run; the run was not repeated):

.. code-block:: text

   fail pending/*: nothing fails under the pending row hpf_top:clocks: remove the row
   port_skew/func/SS/core_clk pass 0.046596 ns (at most 0.04705), u_ingress.port_data[375]$_DFF_P_/CLK at 0.9323, mean 0.8857; 0 of 2326 port registers over
   port_skew/func/FF/core_clk pass 0.044017 ns (at most 0.04705), u_ingress.port_data[375]$_DFF_P_/CLK at 0.6336, mean 0.5895; 0 of 2326 port registers over
   slew/func/TT pass 50.084 ps (at most 60), u_reset.u_apb_sync.first_stage$_DFF_P_/CLK; 0 of 13825 pins over

The open items, each on its row in ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.0045 ns (at least 0), stat_in[223] to u_stat_south.stat_out[223]$_DFF_P_/D; 23 of 32211 endpoints miss
   fail setup/mbist/SS: -0.006256 ns (at least 0), stat_in[223] to u_stat_south.stat_out[223]$_DFF_P_/D; 40 of 27380 endpoints miss
   fail output_setup/func/SS: -0.005054 ns (at least 0), u_release.read_pointer$_SDFFE_PP0P_/QN to egr_tdata[10]; 6 of 1007 endpoints miss
   fail hold/func/SS: -0.020398 ns (at least 0), u_stat_south.stat_out[122]$_DFF_P_/QN to u_release.g_row[2].data[32]$_DFF_P_/SI; 9 of 32204 endpoints miss
   fail hold/func/FF: -0.034565 ns (at least 0), ing_tdata[375] to u_ingress.port_data[375]$_DFF_P_/D; 101 of 32204 endpoints miss
   fail slew/func/SS: 9 pins over; worst u_payload_station.data_out[371]$_DFF_P_/D 0.3774 ns (at most 0.32)
   fail drop/VDD: 1.6517 % (at most 1.4), 11.6 mV at delaybuf_10_core_clk (603.18, 158.49)
   fail drop/VSS: 1.9047 % (at most 1.4), 13.3 mV at wire26213 (602.64, 158.22)
   levels: hpf_lane fail build/signoff/hpf_lane/report.json says OPEN

==================================  ==================  ==================
figure (sign-off)                   hpf_top-r28a        hpf_top-r28b
==================================  ==================  ==================
setup at SS, worst mode             -15.4 ps (5)        -6.3 ps (40, mbist)
hold at FF                          -88.2 ps (1,309)    -34.6 ps (101)
port skew, SS                       80.7 ps             46.6 ps (limit 47.05)
clock pins over 60 ps at TT         4 (worst 316.6 ps)  0 (worst 50.1 ps)
slew pins over 320 ps at SS         123                 9
static drop VDD / VSS               1.65% / 1.89%       1.65% / 1.90%
power (workload)                    284.7 mW            285.7 mW
placed cells                        69,666              70,681
cell area                           10,797.6 um2        10,928.3 um2
DRC, LVS, routing                   pass                pass
==================================  ==================  ==================

The ingress port registers are still the latest of the port registers
(``u_ingress.port_data[375]`` at +44.0 ps at FF), and their inputs, timed
from the mean, miss hold there by up to 34.6 ps. The repair's 29 hold
buffers had left -7.4 ps by its own estimate before routing.
The drop stands where r28a's did, in the release strip; the 445 delay
buffers left it unchanged.

Picture: ``doc/images/hpf_top_routed.png`` (``scripts/layout_picture.py`` on
r28b's ``6_final.def``).

On the final netlists (``main`` = r28b, with hpf_lane-r10 and
hpf_filter-r17): ``make scan-sim`` shifts 572 cycles through all 112
chains and passes, and refuses the broken chain (``scan_in[96]``);
``make bist-sim`` passes all 26 macros with ``BIST_DONE`` 2,675 cycles
after the start, and the stuck bit planted in ``u_lane2.u_actions`` fails
that macro alone.
