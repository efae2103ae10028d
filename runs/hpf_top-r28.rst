hpf_top-r27 and r28: a buffer at each partition clock pin, and the balance trimmed
=================================================================================

Both runs start from hpf_top-r26's placed database (``3_place.odb``, the
same netlist, grid and placement) and build the tree again with the
partitions' final views (hpf_lane-r10, hpf_filter-r17), at 4 threads.

Cause
-----

``scripts/port_clock.sh`` on r26's ``4_cts.odb`` (placement estimate; the
script now estimates clock wires on M5 as the flow does) failed at both
corners:

.. code-block:: text

   port_clock hpf_top/fast: u_lane0 (hpf_lane): clock at the pin 547.3 ps, slew 392.2 to 392.2 ps
   port_clock hpf_top/fast: u_lane2 (hpf_lane): clock at the pin 551.0 ps, slew 403.3 to 403.4 ps
   port_clock hpf_lane/fast: u_lane2        551.0     136.6     129.1     144.0      15.0       586.8      +100.8  over
   port_clock hpf_filter/fast: u_filter       444.1     197.1     190.5     221.9      31.4       586.8       +54.4  over
   port_clock: FAIL hpf_lane slow worst difference +50.3 ps at u_lane2, limit 47 ps

The database showed why. The balance's slew step had put one repeater on
the net of ``u_lane0/core_clk`` and ``u_lane2/core_clk`` at the mean of the
two blocks' origins, (15.4, 119.9) um at the west edge, while both pins sit
at x = 105.8 um; ``u_lane1`` and ``u_filter`` were driven by the tree's
wire buffers 95 and 130 um from their pins. Wire delay does not shrink from
SS to FF as the cells' does, so lanes balanced at SS came late at FF.

Fix
---

``flow/clock_balance.tcl``:

* r27: every partition clock pin gets a BUFx12 of its own, placed 2 um
  outside the block at the pin (``clock_pin_buffer_1`` to ``_5``), and
  delay chains and repeaters are placed at the pin that they drive rather
  than at the instance's origin.
* r28: after the passes, a group left more than 8 ps past the target loses
  the delay buffers on its own path (every net from the buffer down to the
  group drives one input). In r27 the passes had left groups up to 79 ps
  past the target at SS (the ingress and dispatcher leaves and
  ``u_stat_south``), and the hold repair then stopped at -16.6 ps on the
  ingress port registers.

.. code-block:: text

   [INFO FLW-0975] clock balance pass 3: 245 delay buffers of 17.6 ps
   [INFO FLW-0972] clock balance pass 3: 1145 groups, 13740 sinks, mean 938.8, min 919.4, max 1018.8 ps at SS
   [INFO FLW-0978] clock balance: 189 delay buffers taken out of 100 groups past the target
   [INFO FLW-0972] clock balance trimmed: 1145 groups, 13740 sinks, mean 936.5, min 919.4, max 983.5 ps at SS

After the tree
--------------

From each run's ``4_cts.odb``, placement estimate with clock wires on M5,
one corner a session; register figures over the top's 13,735 standard-cell
registers on ``core_clk``:

==============================================  ================  ================  ================
figure                                          r26               r27               r28
==============================================  ================  ================  ================
slew at the lane pins, SS (ps)                  17 to 395         21 to 26          21 to 26
``port_clock.sh``, worst difference SS          +50.3 (u_lane2)   +30.6 (u_filter)  +32.8 (u_filter)
``port_clock.sh``, worst difference FF          +100.8 (u_lane2)  +35.5 (u_filter)  +36.9 (u_filter)
registers about the mean, SS (ps)               --                -19.9 / +79.9     -17.5 / +48.5
registers about the mean, FF (ps)               --                -20.8 / +67.8     -19.3 / +51.0
registers over 47 ps from the mean, SS / FF     --                322 / 322         1 / 82
delay buffers left by the balance               947               1,075             886
hold buffers after the tree                     1,346             257               1,756
hold after repair, FF (ps)                      -5.8              -16.6             -5.2
setup after repair, SS (ps)                     +0.3              -6.4              -6.4
==============================================  ================  ================  ================

``port_clock.sh`` passes on r27 and r28 at both corners (limit 47 ps). In
r27 the hold repair stopped after 257 buffers on
``u_ingress.port_data[494]`` (-16.6 ps): that register's leaf was 62 ps
past the mean at FF. In r28 it stopped at -5.2 ps on
``u_ingress.port_data[448]`` after 1,756 buffers, with ``RSZ-0064`` as in
every run before. Setup after the repair is -6.4 ps on
``u_buffer.write_second[253]`` in both.

r26's global route was stopped for r27, and r27's for r28 before either
finished; r28 goes on to global and detailed routing.

Global route (r28)
------------------

6 threads, 1 hour 37 minutes, peak 4.1 GB. Global routing ran all 30 extra
iterations and ended with one overflow on M6 at (190, 120) um, east of
``u_lane0`` (``GRT-0115``, which the top allows and leaves to detailed
routing); after the repairs six congested spots were left. Repair:

.. code-block:: text

   [INFO RSZ-0034] Found 857 slew violations.
   [INFO RSZ-0038] Inserted 615 buffers in 626 nets.
   [INFO RSZ-0094] Found 1118 endpoints with setup violations.
       final |      97 |     382 |       66 |      1 |    27 |    +0.0% |  -38.048 |   -10446.8 |     -128.4 |      6 | u_buffer.u_first_gate.u_cell/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.

A session on ``5_1_grt.odb`` with global-route parasitics gave the worst
paths:

* Setup at SS: -40.7 ps into ``u_buffer.u_first_gate.u_cell/ENA`` and
  -38.6 ps into ``u_second_gate``, from ``u_buffer.u_march.phase[0]``
  through four long wires (an AND2x4 at 109 ps and an AO21x2 at 113 ps,
  each driving about 20 fF); -40.4 ps into ``write_first[319]``; -20 ps on
  ``u_stat_south.stat_out``. These are the March controller paths of
  hpf_top-r22.
* Hold at FF: 1,160 endpoints. -77.5 ps into ``u_config.lanes_done[2]``,
  whose clock pin sees 260 ps of slew: the register sits in the channel
  between lanes 0 and 2 at (154.3, 169.0) um, 62 um from its leaf buffer,
  and the wire adds 86.5 ps at FF. -48 ps on the ingress port registers:
  their leaf (``clknet_leaf_263``) is clocked at 716 ps at FF, against
  575 ps at the register that the SDC takes as the mean arrival
  (``u_bist_control.bist_fail[0]``).

The clock arrivals on global routes are not those of the placement
estimate that the balance worked from (clock wires on M5; the clock routes
on M4 to M7).

Detailed route and the ECOs (r28)
---------------------------------

Detailed routing: 10 threads, 55 minutes, peak 21.4 GB, 0 violations.

The threshold-voltage ECO (``flow/eco.tcl``, now reading the SPEF ahead of
the SDC):

.. code-block:: text

   [INFO FLW-0940] eco before: setup WNS -63.7 TNS -8915.9 ps (slow), hold WNS -88.2 TNS -15327.7 ps (fast)
   [INFO FLW-0941] eco: 891 cells swapped to SLVT
   [INFO FLW-0940] eco after: setup WNS -15.4 TNS -47.8 ps (slow), hold WNS -88.2 TNS -17351.9 ps (fast)

The sizing and hold ECO (``flow/eco_route.tcl``, 12 threads):

.. code-block:: text

   [INFO RSZ-0038] Inserted 176 buffers in 314 nets.
   [INFO FLW-0983] eco route after repair_design: 7 slew and 0 capacitance violations, worst slew slack -106.4 ps
   [INFO FLW-0982] eco route after setup repair: setup WNS 10.1 TNS 0.0 ps, hold WNS -77.7 TNS -5057.5 ps (slow)
   [INFO RSZ-0046] Found 1506 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0982] eco route after hold repair: setup WNS 162.0 TNS 0.0 ps, hold WNS -29.7 TNS -928.1 ps (fast)
   [INFO FLW-0984] eco route: 1536 cells new or resized, 114 masters changed in all
   [INFO FLW-0985] eco route: 69930 of 73337 nets keep their wires

The hold repair stopped on ``u_ingress.port_data[449]`` at -29.7 ps.

Detailed routing of the ECO then stopped twice on a scan enable pin that
the new cells left without access, and its third start was stopped so that
sign-off could run on a finished database:

.. code-block:: text

   [ERROR DRT-1231] Pin u_release.g_row\[0\].data\[237\]$_DFF_P_/SE does not have access point
   [INFO FLW-0988] eco route: DRT-1231 on attempt 1, wires of 1 more nets destroyed
   [INFO DRT-0199]   Number of violations = 24521.
   [INFO DRT-0199]   Number of violations = 12430.
   [ERROR DRT-1231] Pin u_buffer.write_first\[116\]$_DFF_P_/SE does not have access point
   [INFO FLW-0988] eco route: DRT-1231 on attempt 2, wires of 1 more nets destroyed
   [INFO DRT-0199]   Number of violations = 24964.

Each start takes about 20 minutes before its first iteration ends, and the
same stop on a scan enable pin ended hpf_lane-r10b. Both pins belong to
flops beside which the ECO placed new cells; why the pin then has no access
point was not looked into.

hpf_top-r28a
------------

r28a is r28's routed database after the threshold-voltage ECO alone
(``5_2_route_pre_eco_route.odb``, 0 routing violations), taken to fill, the
final report and GDS (3 threads, 12 minutes), so that the top has a
finished database on the new tree. It carries the setup of -15.4 ps and
the hold of -88.2 ps at FF that ``flow/eco.tcl`` read, and none of the
sizing ECO's 1,536 cells.

``scripts/port_clock.sh`` on r28a with its extracted parasitics fails at
both corners:

.. code-block:: text

   port_clock hpf_lane/slow: u_lane0        722.3     181.4     167.8     202.9      35.0       839.3       +64.4  over
   port_clock hpf_lane/slow: u_lane1        625.6     180.4     166.8     201.8      35.0       839.3       -33.4  ok
   port_clock hpf_lane/slow: u_lane2        722.7     181.5     167.9     202.9      35.0       839.3       +64.8  over
   port_clock hpf_filter/slow: u_filter       627.9     265.5     242.6     294.1      51.4       839.3       +54.0  over
   port_clock hpf_lane/fast: u_lane2        492.6     125.6     113.9     144.3      30.4       561.3       +57.0  over
   port_clock hpf_filter/fast: u_filter       424.5     193.0     169.5     211.0      41.6       561.3       +56.2  over

The pins keep their low slew (14 to 32 ps), but the routed tree moved the
arrivals: after the tree, on the placement estimate, the four lane pins lay
within 13 ps of each other at SS (702.6 to 715.8 ps) and the top's mean was
882.8 ps; routed, the lane pins spread over 97 ps (625.6 to 722.7 ps) and
the mean is 839.3 ps. The balance works on the placement estimate, with
clock wires taken on M5, while the clock routes on M4 to M7; on global
routes the ingress leaf and a ``u_config`` register had already moved by
50 to 90 ps at FF (above). Balancing on routed or global-route parasitics
is what this run points to; the balance at global route stopped with
EST-0104 on r26 and is off.

Sign-off of r28a
----------------

``signoff run signoff/hpf_top.toml -D run=r28a -j 8 --record --out
build/so/hpf_top-r28a``, with hpf_lane-r10 and hpf_filter-r17 as the
partitions' runs. The bump sources that ``scripts/bump_sources.py`` writes
from r28a's M9 straps equal the committed ones but for the line that names
the database.

.. code-block:: text

   fail setup/func/SS: -0.015364 ns (at least 0), u_buffer.u_march.phase[0]$_SDFFE_PP0P_/QN to u_buffer.write_first[319]$_DFF_P_/D; 5 of 32211 endpoints miss
   fail hold/func/FF: -0.088234 ns (at least 0), u_lane2/cfg_done to u_config.lanes_done[2]$_SDFF_PP0_/D; 1309 of 32204 endpoints miss
   fail setup/mbist/SS: -0.001968 ns (at least 0), stat_in[194] to u_stat_south.stat_out[194]$_DFF_P_/D; 12 of 27380 endpoints miss
   fail slew/func/SS: 123 pins over; worst u_east_header_station.data_out[287]$_DFF_P_/SE 0.7923 ns (at most 0.32)
   fail drop/VDD: 1.6524 % (at most 1.4), 11.6 mV at clkbuf_6_21__f_core_clk_regs (10.098, 181.17)
   fail drop/VSS: 1.8944 % (at most 1.4), 13.3 mV at wire26213 (602.64, 158.22)

===============================  ======================  ======================
figure (sign-off)                hpf_top-r22             hpf_top-r28a
===============================  ======================  ======================
setup at SS, func                -51.0 ps (48)           -15.4 ps (5)
hold at FF, func                 -65.1 ps (945)          -88.2 ps (1,309)
slew over 320 ps at SS           295 pins                123 pins
static drop VDD / VSS (bumps)    3.08% / 3.33%           1.65% / 1.89%
SLVT share                       8.2%                    8.9%
===============================  ======================  ======================

Verdict, after 4,444 s (drc the longest):

.. code-block:: text

   SIGNOFF OPEN hpf_top (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels

Passed: lock, size, structure, placement, design, equiv, grid, bench,
crossings, coverage, macros, parasitics, corners, power, gatesim, lvs, rtl,
mutants, routing, exceptions, constrained, sdc, drc, goals. ``clocks``:
port skew 80.7 ps at SS (810 of 2,326 port registers over 47 ps), and four
clock pins over 60 ps of slew at TT, worst ``u_config.lanes_done[2]`` at
316.6 ps. ``levels`` is open because hpf_lane-r10 is OPEN.

Flat timing (``scripts/flat_timing.sh -j 2`` with ``HPF_RUN`` naming r28a
and the partitions' r10 and r17) fails in all eight sessions:

.. code-block:: text

   flat_timing: FAIL func slow setup -25.7 tns -2296.9 (216 endpoints) hold -82.3 tns -6823.2 (227 endpoints) boundary setup -4.5 hold -82.3 unannotated 0
   flat_timing: FAIL func fast setup 157.5 tns 0.0 (0 endpoints) hold -90.7 tns -17530.4 (1623 endpoints) boundary setup 295.9 hold -90.7 unannotated 0

Picture: ``doc/images/hpf_top_routed.png`` (``scripts/layout_picture.py`` on
r28a's ``6_final.def``).
