hpf_filter-r16: straps beside the way columns and a scan enable tree
====================================================================

r16 starts from r15's synthesis and is built again from the floorplan with
two changes, one for each of r15's misses in ``ir`` and ``electrical``.

Power grid
----------

The sign-off of r15 dropped 1.06% on VDD at ``clkbuf_leaf_246_core_clk_regs``
(128.25, 61.83 um) and 0.41% on VSS. Rows end 2 um short of a macro, and
the core VDD straps at 22.57 and 130.57 um fall just past the row ends
beside the two way columns:

==============================  ==================  ==================
near the east way column        VDD strap           VSS strap
==============================  ==================  ==================
position (um)                   130.572 to 130.692  130.380 to 130.500
rows end at                     130.516             130.516
reaches a rail                  no                  yes
==============================  ==================  ==================

The cells in the last 5 um of rows took VDD through the rails alone from the
strap at 125.17 um. ``flow/hpf_filter/pdn.tcl`` adds a strap pair 4.6 um
west of each way column (at 19.92 and 127.92 um). An own
``analyze_power_grid`` on the global routes, with every input at activity
0.05 (not the sign-off's workload, so an estimate only), gave:

=====  =====  =====
net    r15    r16
=====  =====  =====
VDD    1.91%  1.27%
VSS    1.65%  1.62%
=====  =====  =====

Scan enable
-----------

The flow now buffers the scan ports and rebuilds the scan enable tree after
the clock tree, as the lane's does (``flow/scan_after_tree.tcl``): 13 scan
ports buffered, 397 leaf buffers of at most 16 pins, 58 above them.

Results so far
--------------

==================================  ===========  ===========
figure                              r15          r16
==================================  ===========  ===========
setup after the tree                n/a          +0.35 ps
setup after global route (repair)   n/a          +1.09 ps
hold after global route             n/a          at its 10 ps margin
global route overflow               0            0
front strip clock pins from east    0            0 of 2,727
floorplan check                     pass         pass
==================================  ===========  ===========

Detailed routing was started twice and killed by the kernel for memory
(17.9 and 12.8 GB reached), each time beside a sign-off run of the top,
which took up to 26 GB. The third start, alone with the other runs
finished, took 59 minutes at 6 threads (peak 19.4 GB) and again left one
M4 short at the west way column's pin edge:

.. code-block:: text

   violation type: Short
           srcs: inst:g_way\[0\].u_way.u_macro net:g_way\[0\].macro_rdata\[41\]
           bbox = (57.7330, 38.7840) - (57.7660, 38.8080) on Layer M4

r15's short stood on the same edge (57.83, 73.79 um), so the cause is
likely the access to that macro's M4 pins, not chance, and it is open.
The ECO found setup met (+11.7 ps) and swapped nothing. The final report
renamed 468 nets apart from instances (r16's tree was built before the
builders named them so).

A partial sign-off run, not recorded (``signoff run signoff/hpf_filter.toml
-D run=r16 --only ir,electrical,slack,clocks,routing -j 8 --out
build/so/filter-r16``):

==================================  =================  =================
check                               r15 (recorded)     r16 (partial run)
==================================  =================  =================
ir, VDD / VSS                       1.06% / 0.41%      0.44% / 0.40% (pass)
electrical, slew over 320 ps, SS    1,003 pins (SE)    44 data pins (worst 405 ps)
slack, setup at SS                  +4.8 ps            -6.8 ps (4 endpoints, from ``cfg_valid``)
slack, hold at FF                   +0.5 ps            -1.7 ps (3 endpoints, from ``fv_data``)
clocks                              pass               pass
routing                             1 short            1 short
==================================  =================  =================

Its abstracts were written for the three corners, but the other checks were
not run on r16 at first.

Routing ECO
-----------

The short's net ran on M5 along the memory's pin edge, off the routing
grid's usual side of the outline (x 57.756 um, the memory ends at 57.766),
from y 0.49 to 38.80 um, and dropped a V4 there whose M4 enclosure met the
memory's M4 blockage:

.. code-block:: text

   - g_way\[0\].macro_rdata\[41\] + ROUTED ...
   NEW M4 ( 57756 38796 ) ( 57996 38796 )
   NEW M5 ( 57756 492 ) ( 57756 38796 )

No other net used M5 within 60 nm of that edge below y 52.6 um (the
sign-off routing check's ``nets.def``). A new stage, ``flow/eco_reroute.tcl``,
removed that net's wires, put an M5 keep-out on x 57.70 to 57.82 um, y 0.30
to 52.60 um (``flow/hpf_filter/reroute.tcl``) and ran detailed routing on
the routed database with every other wire kept. Its first pass found 128
violations around the new route; the sixth iteration left none
(``5_2_reroute.log``, about 20 minutes at 4 threads, 17.6 GB peak). The
first attempt stopped with FLW-0961, since the database keeps the net's bus
brackets escaped; the stage now looks the name up both ways.

Fill, final report, GDS and the three abstracts followed on r16. The LEF
came out identical to the one written before the ECO, and the Liberty
views moved by about 0.4 ps (the top's r21 and r22 were built on copies
of the views from before the ECO, ``build/flow/hpf_filter/r16v``).
r16 is now the filter's main run.

Sign-off ECO and recorded run
-----------------------------

A first full run on r16 after the routing ECO (not recorded, stopped once
its misses were known) passed ``routing``, ``lvs`` and ``ir``, which then
failed only on their stale rows in ``signoff/pending``, and missed by a few
picoseconds:

.. code-block:: text

   fail setup/func/SS: -0.002442 ns (at least 0), cfg_valid to u_config.address[0]$_DFFE_PP_/D; 1 of 14872 endpoints miss
   fail hold/func/FF: -0.000663 ns (at least 0), fv_data[1011] to g_lane[3].u_queue.g_entry[1].value[243]$_DFFE_PP_/D; 2 of 14872 endpoints miss

The flow's own extraction read these paths with room (setup +11.7 ps), so
its ECO had swapped nothing. ``flow/hpf_filter/eco_fixed_swaps.tcl`` names
two swaps, which ``flow/eco_apply.tcl`` now applies after the ECO's own:
``_38541_`` (AO21x1, the last gate before ``u_config.address[0]``) from RVT
to SLVT, and the port buffer ``input78`` from LVT to RVT, whose pins had
176 ps of setup at SS (that run's ``sta.tsv``). On r16 they were applied
to the routed database after the routing ECO (the same cells, whose three
flavours share outline and pins), then fill, final report, GDS and the
three abstracts were written again.

``signoff run signoff/hpf_filter.toml --record -j 4``: **OPEN**, 26 checks
pass, open: ``electrical`` (44 pins over the slew limit at SS, listed in
``signoff/pending``).

==========================  ====================
figure                      hpf_filter-r16
==========================  ====================
setup at SS                 +1.1 ps
hold at FF                  +0.6 ps
IR drop                     0.44%
routing, DRC, LVS           pass
power                       74.4 mW
cell area                   5,292.8 um2
utilization                 55.3%
SLVT share                  6.96% (``scripts/slvt_share.py``)
floorplan check             pass
scan shift                  16 of 16 chains (``scripts/scan_shift.sh``)
==========================  ====================

Picture: ``doc/images/hpf_filter_routed.png`` (``scripts/layout_picture.py``
on r16's ``6_final.def``).
