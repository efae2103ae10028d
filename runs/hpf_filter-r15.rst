hpf_filter-r15: the front strip's own clock tree
================================================

r15 (build run ``x15``, now ``main``) rebuilds r14 from its placed
database with a clock tree of its own for the front strip, and is built to
GDS and views.

Cause
-----

Sign-off of r14 failed hold at FF by 108.8 ps at the queue registers behind
the field-vector ports and at the scan hops out of them, and the port skew
check by up to 130 ps. The strip (x 0.5 to 24.5 um) holds 2,415 clock pins.
The tree builder drove 1,750 of them from 20 level-6 buffers at x 60.7 to
61.1 um, just east of the west way column (x 24.5 to 57.8 um). The filter
routes on M2 to M5 and M5 is vertical, so these nets can reach the strip
only through the gap in the column (y 94.3 to 107.5 um). The routed nets are
85 to 254 um long, against about 60 um in a straight line:

.. code-block:: text

   clknet_6_40__leaf_core_clk_regs: 253.7 um (M4 109.6, M5 140.9), 11 leaf buffers
   clknet_6_46__leaf_core_clk_regs: 247.8 um (M4 91.9, M5 154.9), 7 leaf buffers
   clknet_6_9__leaf_core_clk_regs:   85.4 um (M4 47.4, M5 36.4), 6 leaf buffers

The tree was judged and hold was repaired on placement parasitics, which
draw these nets straight across the column. There the strip's registers
were clocked within 38 ps of each other and the queue inputs met hold. On
the routed database the leaf inputs see slews up to 465 ps and the strip's
clock arrives 233 to 372 ps after the edge at FF. Global route repaired
setup alone, and the ECO after routing swaps threshold voltages for setup,
so no step repaired hold against the routed tree.

Fix
---

``flow/hpf_filter/pre_cts.tcl`` finds the gap in the west column, places a
BUFx24 (``front_strip_root``) 4 um inside the strip at the gap's middle and
moves every clock pin in the strip onto its output net ``front_strip_clk``.
The tree builder then builds the strip's tree from the gap, with all its
buffers in the strip, and puts the root's input on its macro tree, which it
balances against the register tree. The only clock wire into the strip runs
from ``clkbuf_1_1__f_core_clk`` at (76.1, 147.8) um to the root at
(19.7, 100.8) um through the gap. ``flow/hpf_filter/post_cts.tcl`` stops
the flow when any other clock pin in the strip is driven from east of it.
Global route now repairs hold as well (``HPF_GRT_SETUP_ONLY = 0``).

.. code-block:: text

   [INFO FLW-0961] front strip: gap in the west column from 94.32 to 107.47 um, root at (18.92, 100.71) um
   [INFO FLW-0962] front strip: 2415 clock pins moved to front_strip_clk
   [INFO CTS-0010]  Clock net "front_strip_clk" has 2415 sinks.
   [INFO FLW-0964] front strip: 2716 clock pins in the strip, 0 driven from east of it

The strip's tree has 147 leaf buffers and a depth of 4 to 5. Hold repair
after the tree needed 2,661 buffers (r14: 3,674). At global route, hold
missed by 6.6 ps at 153 endpoints and was repaired with 154 buffers in under
a minute. Setup repair there ended at -12.2 ps on ``vd_tag[10]`` (r14:
+0.2 ps), which is left to the ECO after routing.

Results
-------

The clock figures are at FF, from the flow's parasitics and the SDC as the
flow wrote it, over the 2,243 registers on port paths. The global-route
rows come from a fresh global route of each run's ``5_1_grt.odb`` on the
same layer settings.

=================================  ================================  =============================
figure                             r14                               r15
=================================  ================================  =============================
strip pins behind the column       1,750 of 2,415                    0 of 2,415
strip clock at CTS                 219 to 257 ps                     220 to 234 ps
strip clock at global route        246 to 404 ps                     227 to 242 ps
worst strip clock slew, GRT        489 ps (``clkbuf_leaf_221``)      66 ps (``front_strip_root``)
port registers over 47 ps, GRT     393 (sign-off on routed: 396)     0
worst port skew, GRT               114.6 ps                          24.0 ps (``vd_id[2]``)
hold at global route, FF           -151.7 ps                         +6.2 ps
setup at global route, SS          -86.2 ps                          -44.8 ps
after the flow's GRT repair        setup +0.2 ps, hold not repaired  setup -12.2 ps, hold +10.0 ps
hold buffers after the tree        3,674                             2,661
routed hold, FF (flow, after ECO)  -126.6 ps                         -10.7 ps
=================================  ================================  =============================

The setup figures at global route are before the flow's repair. The worst
path of r15 there runs from ``u_config.address[0]`` to ``vector[205]``,
into the strip, which now gets its clock about 70 ps earlier at SS than in
r14.

Routing and ECO
---------------

Detailed routing (6 threads) took 1 h 42 min, 19 iterations and 18.5 GB at
peak, and left 5 violations, all at one spot on M4 at the east edge of the west way
column (57.73, 73.78 um): a short between ``g_way[0].macro_rdata[11]``, the
macro ``g_way[1].u_way.u_macro`` and ``net9454``, with three end-of-line
keep-outs. The ECO then swapped 42 cells to SLVT:

.. code-block:: text

   eco before: setup WNS -11.2 TNS -29.4 ps (slow), hold WNS -10.7 TNS -3645.3 ps (fast)
   eco after: setup WNS 4.3 TNS 0.0 ps (slow), hold WNS -10.7 TNS -3645.3 ps (fast)

A repair that destroyed the two nets' wires and ran detailed routing again
on the whole database was stopped: each of its iterations took about
8 minutes and its second still had 141 violations.

Sign-off
--------

``signoff run --record`` on r15 (figures in ``runs/signoff.csv``):

============  =============================  ==================================
check         r14                            r15
============  =============================  ==================================
slack         setup -6.3 ps, hold -108.8 ps  setup +4.8 ps, hold +0.5 ps (pass)
clocks        port skew 130 ps               pass
ir            1.14% on VDD                   1.06% on VDD (open)
electrical    scan-enable slew               1,003 pins over at SS (open)
routing, lvs  pass                           one M4 short (fail, listed)
drc, gatesim  pass                           pass
============  =============================  ==================================

What failed or went unchecked
-----------------------------

* The short at (57.73, 73.78 um) stands in the GDS.
* The flow's own figure after the ECO read hold -10.7 ps at FF with both
  corners loaded, where sign-off, one corner at a time, reads +0.5 ps. The
  ECO swaps threshold voltages for setup only, so hold has no margin.
* The filter's flow does not yet carry the lane's scan-enable tree
  (``flow/scan_enable.tcl``), so ``electrical`` stays open.
