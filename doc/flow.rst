Arauca-HPF physical flow
========================

The slice is built bottom up with OpenROAD-flow-scripts (ORFS). The lane and
the filter are each synthesized, floorplanned and placed as partitions of their
own. The top then reads their placed views (LEF and one Liberty file for each
corner) and places its own logic, the packet buffer and the five partition
instances. Every step that the design decides is a Tcl hook of the project, so
that ORFS supplies only the commands between them.

Running the flow
----------------

You run every level from the project root with the same targets. ``LEVEL``
selects ``hpf_lane``, ``hpf_filter`` or ``hpf_top``, ``RUN`` names the run
folder under ``build/flow/LEVEL/``, and ``MODE`` selects the constraint mode
of the flow (``func`` by default). ``NUM_CORES`` is passed to every tool, so
a run repeats exactly when you give the same value.

=========================  ==================================================
target                     result
=========================  ==================================================
``make synth``             Yosys netlist and the ORFS database of it
``make netlist``           the Yosys netlist alone, for a top whose partition
                           views are not built yet
``make floorplan``         outline, pins, macros, scan flops, taps and grid
``make place``             placed database (``3_place.odb``)
``make report``            setup and hold after placement with the sign-off
                           derates, and the worst paths
``make abstract``          LEF and slow and fast Liberty of a placed partition
``make ci-place``          the level through global placement, then the
                           landing checks and the floorplan check
``make check-floorplan``   the floorplan check on ``3_place.odb``
``make check-floorplan-cases``  the floorplan check against the wrong settings
                           in ``tests/cases/floorplan``, each of which it must
                           refuse
=========================  ==================================================

For example, ``make place LEVEL=hpf_lane RUN=main NUM_CORES=8``. The top finds
the partition views in the runs named by ``LANE_RUN`` and ``FILTER_RUN``
(``main`` by default).

Settings are arranged by stage in ``flow/common.mk`` and in one
``flow/LEVEL/config.mk`` for each level. The platform replaces
``DONT_USE_CELLS``, so the Makefile passes it on the command line. Note that
ORFS does not rebuild the netlist when only ``flow/synth.tcl`` changes, so you
start a new run after you change it.

Constraints
-----------

Each level has one SDC for each mode in ``constraints/LEVEL/`` (``func.sdc``,
``mbist.sdc``, ``shift.sdc``, ``capture.sdc``). Each sets ``hpf_mode`` and
reads the level's ``common.sdc``, which is arranged by clock and interface.
The flow and sign-off both read them from the project root. Times are in ps
and loads in fF.

All levels carry the 5% early and late derate and a 10% derate on the
fakeram macros, which have only a typical view. Setup uncertainty is 28 ps
and hold uncertainty 8 ps on every clock. ``scan_en`` is held by case
analysis in every mode, at 1 only in ``shift``, and at the top ``test_mode``
is 1 in ``shift`` and ``capture``. In ``mbist`` every March engine is held
in its test state by case analysis on its two state flops, so the collars
are timed selected. In ``func`` no collar is held, so both positions are
timed there.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every data port of a partition is registered inside the partition, and
every path that leaves it ends in a station register of the top (header,
payload and field-vector stations, and the config and status registers).
So each port path has exactly one register on each side of the boundary,
and the period is shared as follows.

=======================  ===============  ===================================
share                    time (941 ps)    covers
=======================  ===============  ===================================
inside the partition     282 ps (30%)     uncertainty, the port register's
                                          clock-to-output or setup, the port
                                          buffer and the wire to the pin
outside                  659 ps (70%)     the station register, the channel
                                          wire and its repeaters
=======================  ===============  ===================================

The 659 ps are the ``-max`` input and output delays of every data port. A
lane port must reach a station at most one partition width away (the lane is
175 um wide), which the top's repeaters cover within that share. Because the
inside share does not depend on where the lane stands, one lane SDC holds in
all four placements. The ``-min`` input delay is 15 ps, the fastest
clock-to-output of a station register at the fast corner, and the ``-min``
output delay is 0. Scan ports are not registered at the boundary and get half
the period on each side.

Top budgets and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top ports carry the specification's budgets (ingress 425 ps, egress
470 ps, statistics bus 380 ps, APB 5 ns on ``pclk``, scan 5 ns in the scan
modes), each counted from the mean clock arrival at the registers
(``at_mean_arrival``). In the scan modes the data ports get half of the
10 ns period.

=====================================  =======================================
exception                              reason
=====================================  =======================================
``set_max_delay`` of one core period   ``core_rst_n`` and ``presetn`` are
and no hold check from both resets     asserted at any phase and enter
                                       through their synchronizers, or the
                                       bypass in the scan modes. Each gets an
                                       input delay of 0 on its own clock
``set_max_delay`` of one core period   the request, acknowledge and core reset
and no hold check into the three       each cross into a two-flop
synchronizer first stages              synchronizer
``set_max_delay`` of one core period   the bridge holds the command, and the
and no hold check on the command and   config block the read data, until the
read data between the clocks           handshake has passed the synchronizer
=====================================  =======================================

Scan ports get 5 ns in the scan modes and half the period in ``func`` and
``mbist``, where no flop selects its scan input.

Floorplan
---------

The outlines are derived from the areas of the first synthesis, with the
scan flops and taps that the floorplan adds. Utilization counts standard
cells, taps and macros over the core. Every outline is on the site grid
(0.054 um by 0.27 um), and each core keeps 0.54 um (2.16 um at the top)
from the die edge so that the boundary rails reach the grid.

=============  =========================  ========================  ==========
level          die (um)                   start utilization         macros
=============  =========================  ========================  ==========
``hpf_lane``   174.96 x 93.96             54.0%                     3
``hpf_filter`` 166.32 x 204.12            52%                       10
``hpf_top``    668.30 x 212.76            derived from the above    4 + 5
=============  =========================  ========================  ==========

The lane is as tall as it may be (94 um) and as wide as its area needs. Its
two header stacks stand in the south corners, the west one mirrored so that
their pin edges face each other across a gap of 46 um, which carries their
1,040 data signals north. The extract-action macro sits in the south-east
corner, outside the gap, its pins facing west. The header bus enters on the
west edge and the field vector leaves on the east edge, each with its
control bits at mid-height, so that a lane placed mirrored (MX) keeps them
there. Clock, reset, config, BIST and scan pins are on the north edge, which
in the mirrored north row faces the channel between the rows.

The filter stands its eight way macros in two columns of four, the west
column mirrored, so that both pin edges face the logic column between them.
A strip of 10 um west of the west column holds the port registers,
arbitration and key select (F0 and F1). The two action macros stand at the
middle of the logic column. Each lane's field vector enters on its own
quarter of the west edge, lane 0 at the south, and the verdict leaves on the
east edge above the east column.

The top has, from west to east, an ingress strip of 16.2 um, the 2 x 2 lane
array (lanes 0 and 1 south in R0, lanes 2 and 3 north in MX), the filter and
the packet buffer in two columns of two whose pins face the release logic
between them. Plain channels are 10.8 um wide. The width follows from these
sizes (16.2 + 2 x 174.96 + 10.8 + 10.8 + 166.32 + 10.8 + 2 x 33.25 + 32.4, and
the margins), and the height from the filter (204.12 um). Note that this gives
an outline about 3.1 times as wide as it is tall, because the lane measured
twice the cells of its estimate.

Pins are placed by script and fixed, so that the pin placer of the
placement stage leaves them. Macros are found by master name and placed fixed
on the site grid. Rows are
cut 2 um around every SRAM, and removed from any channel between two SRAMs
that is narrower than the tap distance (25 um), because such a channel is
better left to routing. Channels between partitions keep their rows for the
top's stations and repeaters.

Power grid
----------

The partitions have M1 and M2 rails and M5 straps (0.12 um every 5.4 um),
and the M5 straps are their supply pins. The macros' M4 supply pins join the
M5 straps that cross them. The top adds M6 straps (5.4 um pitch), M7 straps
(10.8 um pitch) and an M8 and M9 mesh (1.6 um straps every 25 um). The M6
straps reach the partitions' M5 pins through vias, and the M9 straps are the
top's supply pins. The V6 and V8 cuts are spaced by ``-cut_pitch`` because
the default arrays break the cut spacing rules.

Scan flops
----------

Synthesis keeps ``DFFHQx4`` out, so every flop maps to ``DFFHQN``. Between
Yosys and the first ORFS session, ``flow/scan_swap.tcl`` reads the netlist
into OpenROAD and replaces each ``DFFHQNx1`` to ``x3`` by the
``SDFH`` flop of equal drive under the same name. ``SE`` joins ``scan_en``,
and ``SI`` joins the flop's own ``QN`` until the chains are stitched. The
script stops if any flop without a scan twin is left, and writes the netlist
back. It runs before any session reads the SDC, because an exception or case
analysis that names a replaced flop would otherwise lose its object. The clock
gates keep their test enable on ``scan_en`` from the RTL.

Checks
------

``make ci-place`` fails on an unconstrained endpoint, on a constraint of any
mode that matches nothing (every object query is made fatal while the SDCs
are read), on a macro that is not fixed inside the core or that overlaps
another, and on a supply net that does not reach the macros and taps
(``check_power_grid -floorplanning``, since standard cells are not yet on
rows after global placement). It then runs the floorplan check, which holds the
database and the flow's settings to the targets above: start utilization,
outline, pin sides and layers, supply pin layer, macro orientation and
arrangement, halos, narrow channels, the channel width at the top, and that
every flop is a scan flop enabled by ``scan_en``.

Own checks
----------

The sign-off command does not measure three of the targets, so the project
checks them with scripts of its own. Each prints its progress and a table,
and exits with 1 on a miss and on any input that it cannot read. Each has a
case folder under ``tests/cases/`` whose ``run.sh`` gives it bad inputs and
passes only if the script refuses every one of them and accepts a clean one.

SLVT share
~~~~~~~~~~

``scripts/slvt_share.py`` counts the standard cells of a gate-level netlist
by threshold voltage, and fails a level at which SLVT cells (names ending in
``_SL``) are more than 28% of the standard cells. It descends into modules
defined in the same netlist. Macros, partition instances and the tap, fill
and decap cells are not counted, because they carry no logic, and a cell of
any other type fails the check. You give it one netlist per level, the
routed ``6_final.v`` or, before routing, ``1_2_yosys.v``::

  python3 scripts/slvt_share.py \
    build/flow/hpf_lane/main/results/asap7/hpf_lane/base/6_final.v \
    build/flow/hpf_filter/main/results/asap7/hpf_filter/base/6_final.v \
    build/flow/hpf_top/main/results/asap7/hpf_top/base/6_final.v

BIST macro map
~~~~~~~~~~~~~~

The BIST macro map (``doc/bist_map.csv``) gives chip integration one row for
each of the 26 macros.

==================  ===========================================================
column              contents
==================  ===========================================================
``status_bit``      bit of ``BIST_FAIL`` that a March C- fail on the macro sets
``macro``           macro master
``level``           level that holds the macro
``instance``        instance path from ``hpf_top``
``level_instance``  instance name in the level's own netlist and layout
``apb_address``     APB byte address of ``BIST_FAIL``
==================  ===========================================================

``scripts/bist_map.py`` derives the map from the RTL. It follows the fail
bits from each March compare through the partition ports and the BIST
controller to the register, and lists the macros of the elaborated top
(Yosys with ``read_slang``, flattened). It also compares the bit groups with
the table in the interface document (section Memory BIST) and the register
address with the testbench. ``write`` writes the map only when all of these
agree, and ``check`` also holds the committed map to them: every macro
exactly once, a status bit of its own, and the bit and address that the RTL
gives. Both need ``FLOW_HOME`` for the macro Liberty files::

  python3 scripts/bist_map.py write
  python3 scripts/bist_map.py check

You run ``write`` after any change to the macros or the BIST wiring, and
commit the map with the change.

IR drop split
~~~~~~~~~~~~~

The drops of a partition and of the top add, so the static drop limit of
the specification (section IR drop) is checked on each rail as the sum of
the partition's own drop and the top's drop at that partition.
``scripts/ir_split.py`` reads the figures from ``report.json`` of the
sign-off runs of the three levels: ``ir_drop_pct``, and the drop on each
supply net from the items of the check ``ir``. Where the top's run has left
``ir/NET.voltage.csv``, the top's drop at a partition is the worst over that
instance's supply pins, otherwise the top's worst drop on the net. The
column ``taken`` of the table says which was used, and ``--worst`` always
takes the top's worst drop. A report without the figure, of another level
or of an early run fails the check. You run it after sign-off of all three
levels, with the folders under ``build/signoff`` by default::

  python3 scripts/ir_split.py
  python3 scripts/ir_split.py --lane DIR --filter DIR --top DIR
