hpf_lane-r9: scan enable, scan ports, stray clock sinks, extract-action straps
==============================================================================

r9 (build run ``x9``) rebuilds the lane of hpf_lane-r8 from its power grid
on, with the same netlist, to mend four open sign-off items. It was built
to global routing only. Detailed routing did not fit in this session's
8 GB: a trial at 3 threads on the global route of r8 grew to 8.2 GB within
3.5 minutes of its first iteration and was stopped (r8's detailed routing
took 10.2 CPU hours and peaked at 16.6 GB). The figures below are from the
global route and estimated parasitics, not from sign-off.

Causes
------

* Scan enable: repair_design buffers the scan enable only at placement,
  where scan_en is free, and it built chains of BUFx24 with about 100 SE pins
  each. Later stages hold scan_en by case analysis, so nothing repaired it
  once routed. On r8's global route the worst SE pin read 564 ps at TT (651 ps
  at sign-off).
* Scan ports: eleven scan ports (``scan_in[0]``, ``scan_in[1]``,
  ``scan_out[5]``, ``scan_out[6]``, ``scan_out[9]`` to ``scan_out[15]``)
  are joined to a flop by the chain stitch after ``buffer_ports`` has run.
* Clock pin slew: ``read_walk[13]`` did not move after the tree. It stands at
  (103, 48 um) in the placed database already, and the tree's sink clustering
  put it on ``clkbuf_leaf_165`` at (149, 50 um). Two more registers
  (``idle``, ``key_q[20]``) were 25 to 34 um from their leaves.
* IR drop: the solver feeds the 64x28 macro's current into the node at its
  centre (167.1, 3.7 um). The macro's M4 supply pins are 0.096 um wide, and
  the nearest straps cross them 1.3 and 4.1 um away, so most of the 5.1 mV is
  in those pins.
* Setup: the failing field-vector outputs start at registers placed 75 to
  95 um from their east-edge pins. One BUFx6f drives the whole span (27.6 fF),
  and the wire takes 124 ps of the 235 ps that the 25% budget leaves.

Fixes
-----

* ``flow/hpf_lane/pdn.tcl`` adds one VSS/VDD pair of M5 straps across the
  middle of the extract actions (x 166.9 to 167.3 um), full height like the
  others, so each gets 8 vias onto the macro's pins.
* ``flow/hpf_lane/post_cts.tcl`` moves every register farther than 20 um
  from its leaf to the nearest leaf of the same tree, repairs with a setup
  margin of 20 ps, puts a BUFx2 between each bare scan port and its cells,
  and then builds the scan enable tree again (``flow/scan_enable.tcl``):
  390 BUFx4f leaves of at most 16 pins, 49, 7 and 1 BUFx12f above them and
  one beside the port. repair_design then runs with scan_en free.
* ``flow/hpf_lane/pre_global_route.tcl`` lifts the case on scan_en for the
  repair_design after global routing and keeps the 20 ps margin.
* ``flow/hpf_lane/post_global_route.tcl`` repairs setup once more after the
  last incremental route (see below).

.. code-block:: text

   [INFO FLW-0962] clock sink read_walk\[13\]$_DFF_P_ moved from clkbuf_leaf_165_core_clk_regs to clkbuf_leaf_163_core_clk_regs, 9.5 um away
   [INFO FLW-0964] 11 scan ports buffered
   [INFO FLW-0960] scan enable: 61 buffers removed, 6233 pins
   [INFO FLW-0961] scan enable: 390 leaf buffers

Global routing left no overflow (M2 at 59.9%, r8 58.6%). Its repair took
the slow-corner setup to -22.3 ps, but the incremental routes after hold
repair sent ``net7176`` (105 um between its pins) the long way, and the
stage ended at -107.4 ps. A second setup repair on the final routes was
added and the stage run again:

.. code-block:: text

   [INFO FLW-0965] setup after the final repair: WNS -33.8 TNS -151.2 ps (slow)

Results
-------

Timing and slew were measured the same way in both columns, on each run's
global route with ``estimate_parasitics -global_routing``. The IR figures
come from analyze_power_grid with the macro at 0.5 mW, on r8's final
database and on r9's global route. On r8 that gave exactly its sign-off
figure (0.73%).

==================================  =============  =============
figure                              r8             r9
==================================  =============  =============
setup WNS / TNS, SS (ps)            -35.9 / -587   -33.8 / -151
hold WNS, FF (ps)                   10.0           8.8
worst SE pin slew, TT (ps)          564            73
SE pins over 320 ps, TT             329            0
``read_walk[13]`` clock slew, TT    98.2 ps        16.3 ps
worst clock pin slew, TT (ps)       98.2           46.9
bare scan ports after the tree      11             0
static drop VDD / VSS               0.73 / 0.70%   0.33 / 0.31%
cells, SLVT share                   46,076, 15.7%  46,665, 17.3%
cell area (um2)                     6,350          6,411
==================================  =============  =============

The worst paths are still field-vector outputs (``fv_data[114]`` -33.8 ps,
``fv_data[115]`` -22.0 ps, ``fv_data[48]`` -20.8 ps), all with the long
wire described above. r8's threshold-voltage ECO took such paths from
-91.5 to -14.8 ps after routing, so r9 is not expected to meet them either.

A trial that held the 256 output registers in a 30 um column along the
east edge (a placement group released after global placement) was worse.
The tree's repair ended at -26.2 ps against r9's +20.2 ps, with
``fv_data[236]`` still failing, because the column spans the whole height
and the registers did not follow their pins in y. It was stopped and is not
part of the flow. With the group kept through detailed placement, DPL-0036
refused 150 port buffers inside the region.

Routing and sign-off
--------------------

The global route above was taken on to detailed routing (4 threads, 2 hours
48 minutes, peak 16.9 GB, ending with no violation),
the ECO, fill and GDS. The ECO swapped 947 cells:

.. code-block:: text

   [INFO FLW-0940] eco before: setup WNS -35.5 TNS -2914.2 ps (slow), hold WNS -0.4 TNS -0.4 ps (fast)
   [INFO FLW-0940] eco after: setup WNS -9.9 TNS -60.7 ps (slow), hold WNS -0.4 TNS -0.4 ps (fast)

The sign-off's ``gatesim`` and ``ir`` first stopped on the final netlist:
Yosys refused ``port_scan_in_0``, a name that the scan port buffering had
given to both a buffer and its net, as the scan enable tree had done for its
buffers. The final report now renames such nets (``flow/net_names.tcl``,
458 nets on r9) and the builders name them apart. The final report, GDS and
abstracts of r9 were written again after that change.

``signoff run signoff/hpf_lane.toml -D run=r9 --record``: OPEN, 25 checks
pass, open ``slack`` and ``electrical``.

==================================  =================  =================
figure (sign-off)                   r8                 r9
==================================  =================  =================
setup at SS                         -14.8 ps (4)       -10.7 ps (3 outputs), -9.8 ps (9 internal)
hold                                +1.8 ps            +1.9 ps
clock pin slew at TT                92.7 ps            47.6 ps
port skew at SS                     n/a                18.3 ps
slew over 320 ps at SS              1,552 SE pins      102 pins (data inputs of ``entry_rule``)
static drop VDD / VSS               0.73% / n/a        0.38% / 0.35%
SLVT share (own script)             20.2%              19.3%
scan shift (own script)             16 of 16           16 of 16
==================================  =================  =================

The remaining slew misses are data nets of the transition table's
``entry_rule`` registers, which the lane repairs only at global route.

hpf_lane-r9 is not yet the lane's main run, because the routed top
(hpf_top-r18) was built on r8's views and its sign-off reads them.

Not run on r9
-------------

The flat timing and port clock scripts were not run on r9, because no top
is built on it yet. The field-vector outputs still need their registers
placed by their pins, or repeaters on those wires.
