Arauca-HPF physical flow
========================

The slice is built bottom up with OpenROAD-flow-scripts (ORFS). The lane and
the filter are each synthesized, placed and routed as partitions of their own
to a finished database. The top then reads their views (LEF and one Liberty
file for each corner, written from that database) and places its own logic,
the packet buffer and the five partition instances. Every step that the
design decides is a Tcl hook of the project, and ORFS supplies only the
commands between them.

Running the flow
----------------

You run every level from the project root with the same targets. ``LEVEL``
selects ``hpf_lane``, ``hpf_filter`` or ``hpf_top``, ``RUN`` names the run
folder under ``build/flow/LEVEL/``, and ``MODE`` selects the constraint mode
of the flow (``func`` by default). ``NUM_CORES`` is passed to every tool, so
a run repeats exactly when you give the same value.

==============================  ==============================================
target                          result
==============================  ==============================================
``make synth``                  Yosys netlist with scan flops, and the ORFS
                                database of it
``make netlist``                the Yosys netlist alone, for a top whose
                                partition views are not built yet
``make floorplan``              outline, pins, macros, taps and power grid
``make place``                  placed database with stitched scan chains
                                (``3_place.odb``)
``make cts``                    clock tree and the repair after it
``make route``                  global and detailed routing, then the ECO
                                stages on the routed database
``make finish``                 fill, final database, GDS, netlist and SPEF
``make report``                 setup and hold after placement with the
                                sign-off derates, and the worst paths
``make abstract``               LEF and slow, fast and typical Liberty of a
                                partition, from ``6_final`` unless
                                ``ABSTRACT_SOURCE`` names an earlier stage
``make handoff``                every hand-off view of the level in
                                ``build/handoff/LEVEL`` (also ``make gds``,
                                ``lef``, ``liberty``, ``netlist-final``,
                                ``spef``, ``sdc`` and ``pins``)
``make bumps``                  the top's bump sources from its M9 straps
``make signoff``                every level from the sources to GDS, then
                                ``signoff run`` and the own checks
``make ci-place``               the level through global placement, then the
                                landing checks and the floorplan check
``make check-floorplan``        the floorplan check on ``3_place.odb``
``make check-floorplan-cases``  the floorplan check against the wrong settings
                                in ``tests/cases/floorplan``, each of which it
                                must refuse
==============================  ==============================================

For example, ``make place LEVEL=hpf_lane RUN=main NUM_CORES=8``. The top finds
the partition views in the runs named by ``LANE_RUN`` and ``FILTER_RUN``
(``main`` by default). The pin order and port slack of each routed partition,
as ``make pins`` writes them, are kept in ``doc/handoff``.

Settings are arranged by stage in ``flow/common.mk`` and in one
``flow/LEVEL/config.mk`` for each level. The platform replaces
``DONT_USE_CELLS``, so the Makefile passes it on the command line. The list
keeps ``DFFHQx4`` out, because it has no scan twin, and the top's list frees
the ``HB`` delay cells for hold repair. Note that ORFS does not rebuild the
netlist when only ``flow/synth.tcl`` changes, so you start a new run after
you change it.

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
So each port path has one register on each side of the boundary, and the
period is shared as follows in ``func`` and ``mbist``.

=======================  ===============  ===================================
share                    time (941 ps)    covers
=======================  ===============  ===================================
inside the partition     282 ps (30%)     uncertainty, the port register's
                                          clock-to-output or setup, the port
                                          buffer and the wire to the pin
outside                  659 ps (70%)     the station register, the channel
                                          wire and its repeaters
=======================  ===============  ===================================

The 659 ps are the ``-max`` input and output delays of the data ports. The
field vector is the exception. It leaves the lane straight from a register,
so the lane keeps only 25% for it (output delay 706 ps), and the filter,
whose valid bit enables 265 queue flops of each lane, gets half (input
delay 471 ps). A lane port must reach a station at most one partition width
away (the lane is 175 um wide), which the top's repeaters cover within that
share. Because the inside share does not depend on where the lane stands,
one lane SDC holds in all four placements. The ``-min`` input delay is
15 ps, the fastest clock-to-output of a station register at the fast
corner, and the ``-min`` output delay is 0. Scan ports are not registered at
the boundary. They get half of the 10 ns period in ``shift`` and
``capture``, and a nominal 10% elsewhere so that they stay constrained.

Top budgets and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top ports carry the specification's budgets (ingress 425 ps, egress
470 ps, statistics bus 380 ps, APB 5 ns on ``pclk``), each counted from the
mean clock arrival at the registers (``at_mean_arrival``). In the scan modes
the data ports and the scan ports get half of the 10 ns period. In ``func``
and ``mbist`` the scan ports keep a nominal 10% of the period, since no flop
selects its scan input there.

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

Synthesis and scan flops
------------------------

Synthesis is flattened and keeps the registers of the pipeline stations and of
the reset copies apart, which it would otherwise merge. Every flop maps to
``DFFHQN``. Between Yosys and the first ORFS session, ``flow/scan_swap.tcl``
replaces each ``DFFHQNx1`` to ``x3`` by the ``SDFH`` flop of equal drive under
the same name. ``SE`` joins ``scan_en``, and ``SI`` joins the flop's own
``QN`` until the chains are stitched. The script stops if any flop without a
scan twin is left. It runs before any session reads the SDC, because an
exception or case analysis that names a replaced flop would otherwise lose its
object. The clock gates keep their test enable on ``scan_en`` from the RTL.

Every level stitches its chains by location after global placement
(``flow/scan_stitch.tcl``). At the top this comes after the floorplan's SDC
was written, and that SDC refers every scan port to ``core_clk``, so
``flow/hpf_top/pre_resize.tcl`` reads the SDC again before the placement
repair and a chain of ``pclk`` flops gets its ``pclk`` budget.

After the clock tree, ``flow/scan_after_tree.tcl`` puts a buffer behind every
scan port that meets a flop directly, and ``flow/scan_enable.tcl`` rebuilds
the scan enable tree by location, with at most ``HPF_SCAN_ENABLE_FANOUT`` (16)
pins on a leaf buffer and eight buffers on each level above. The tree that the
placement repair builds hangs about 100 pins on a buffer and gave up to 680 ps
of slew once routed (hpf_lane-r8). New nets take the name of their buffer with
``_net`` appended, and before the final report ``flow/net_names.tcl`` renames
any net that still shares an instance's name, since Yosys refuses such a
netlist.

Floorplan
---------

The outlines are derived in the specification (section Outline).
Utilization counts standard cells, taps and macros over the core.

==============  ==================  =================  ======
level           die (um)            start utilization  macros
==============  ==================  =================  ======
``hpf_lane``    174.96 x 93.96      54%                3
``hpf_filter``  166.32 x 204.12     53%                10
``hpf_top``     668.30 x 334.26     about 54%          4 + 5
==============  ==================  =================  ======

Pins are placed by script on routing tracks and fixed, so that the pin
placer leaves them. Macros are found by master name, placed on the site
grid and moved onto the routing tracks of their pins. Rows are cut 2 um
around every SRAM and removed from any channel between two SRAMs that is
narrower than the tap distance (25 um), because such a channel is better
left to routing. Channels between partitions keep their rows for the top's
stations and repeaters. Placement regions are released ahead of the clock
tree (``flow/pre_cts.tcl``), so that the tree's buffers can stand in the
channels that they cover (DPL-0036 on hpf_top-r14).

The lane's extract-action macro stands in the south-east corner. The two
header stacks stand on the south edge, the even one in the south-west
corner (mirrored) and the odd one 10 um west of the extract actions, whose
65 pins on a 6 um edge need that channel. Their pin edges face each other
across a gap of about 83 um (at least ``HEADER_STACK_GAP``, 46 um), which
carries their data north. Only a narrow pocket is left east of the odd
stack, because cells there would reach the gap across it. The header bus
enters on the west edge and the field vector leaves on the east edge, each
only where no macro stands behind the pins, with the control bits at
mid-range so that a mirrored lane keeps them there. Clock, reset, config,
BIST and scan pins are on the north edge, which in the mirrored north row
faces the channel between the rows.

The filter's eight way macros stand in two columns of four, the west column
mirrored, with their pin edges facing the logic column. The west column is
split into two pairs, and the key crosses to the logic column through the gap
between them, since only M5 crosses a macro. A region holds the port
registers, queues, arbitration and key select (F0 and F1) in a strip of 24 um
(``FRONT_STRIP``) west of the west column. A narrower strip could not hold the
queues or ran short of vertical tracks where the four field vectors meet the
key, and a wider one put the column under the first config pins
(hpf_filter-r4, r11, r12). The two action macros stand side by side on the
south edge of the logic column, pins facing each other, so that the column
above them stays open from side to side. Each lane's field vector enters on
its own quarter of the west edge, lane 0 at the south, and the verdict leaves
on the east edge above the east column.

The top has, from west to east, an ingress strip of 16.2 um, the 2 x 2 lane
array (lanes 0 and 1 south in R0, lanes 2 and 3 north in MX), the filter and
the packet buffer in two columns of two whose pins face the release logic
between them. The east column stands 1.08 um inside the core, so that the
egress pins keep 3 um of routing space. Plain channels are 10.8 um wide.
The blocks stand centred on the core height, with rows for the top's own
logic north and south of them, and the clock enters at the middle of the
north pins.

Each lane has a header station of its own (``u_lane0_header_station`` to
``u_lane3_header_station``), so that no station register drives the pins of
two lanes, and the four are placed freely. With one station for each lane
column, the east column's header nets ran 1.72 times their half-perimeter
(hpf_top-xc). ``HPF_EAST_STATION`` can hold the stations of lanes 1 and 3 in
a region, but no level sets it to anything other than ``free``.

The payload station is held in the rows south of the filter by a region
whose group holds its registers, since the placer reads a region's members
from its group only. The payload bus then runs under the partitions in rows
that can hold its repeaters, and the channel between the lane array and the
filter keeps its rows for the field vectors. Region boxes lie on the site
and row grid, because detailed placement leaves members outside a box that
is off it. The rest of the top's logic is placed freely. Held in the
ingress strip, the ingress logic took the strip's tracks from the header
bus (hpf_top-r15b to r17), and regions for the release logic and the
packet buffer's March engine drew other logic into the channels beside the
filter (hpf_top-r15, r23, r25).

Power grid
----------

The partitions have M1 and M2 rails and pairs of 0.12 um M5 straps every
5.4 um, which are their supply pins. The macros' M4 supply pins join the M5
straps that cross them. Rows stop 2 um short of a macro, so a strap in that
margin reaches no rail. The lane therefore adds a pair over the middle of
its extract-action macro, and the filter a pair 4.6 um west of each way
column, where its VDD straps at 22.57 and 130.57 um miss the rows.

The routed top carries the dense grid of ``flow/hpf_top/pdn.tcl``
(``HPF_DENSE_GRID = 1``):

======  ===========================  ========================================
layer   straps                       joins
======  ===========================  ========================================
M1, M2  rails                        the top's own cells
M5      0.12 um pairs every 5.4 um   the rails and the packet buffer's M4
                                     supply pins
M6      0.288 um every 5.4 um        the partitions' M5 supply pins
M7      0.544 um every 10.8 um       M6 and M8
M8      2.0 um every 6.25 um         M7 and M9
M9      2.0 um every 12.5 um         the bumps, as the top's supply pins
======  ===========================  ========================================

Over the filter, M6 adds a pair on each of its three supply rows and M7 a
pair over every column of its supply pins, so that each row's current
climbs straight to M8. Where a row end beside a partition or a packet
buffer macro lies more than 2 um from a VDD strap, an M5 pair stands half a
micron inside it (``FLW-0938``), since those cells would otherwise be fed
along the rails alone. The top routes no signal above M7, so only these
pairs take signal tracks from the grid. The V6 and V8 cuts are spaced by
``-cut_pitch``, because the default arrays break the cut spacing rules.

The floorplan builds the sparse grid (``HPF_DENSE_GRID = 0``), with M8 and M9
of 1.6 um straps every 25 um, an M8 pair over each of the filter's supply
rows, and no row-end pairs beside the packet buffer. The top's third ECO round
builds the dense grid on the routed database (``HPF_ECO_R3_DENSE_GRID = 1``,
below). The sparse grid missed the top's 1.4% share of the drop limit (1.65%
on VDD and 1.90% on VSS on hpf_top-r28c), and the dense grid passed at 0.90%
and 1.14% (hpf_top-r30).

With the dense grid, pdngen carries the core's M7 straps that end at the
filter's edge onto M8 straps that they overlap by 28 to 108 nm, with two via
arrays 1 nm apart in each overlap, so ``flow/hpf_top/pdn_post.tcl`` removes
every M7 to M8 via narrower than 0.2 um (``FLW-0939``). The platform gives
M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021), so
the top's final report sets the extraction rules' values first. The bump
sources (``make bumps``, committed as ``signoff/hpf_top.bumps.toml``) are
taken from the M9 straps of the routed top, and ``make signoff`` fails when
the committed file differs from what the signed-off database gives.

Repair before routing
---------------------

Every level repairs with ``scan_en`` free at placement, since its case
analysis would leave its net of some 6,000 pins unbuffered. After the clock
tree, ``flow/post_cts.tcl`` reads the mode's SDC again, since the port budgets
follow the tree, and repairs. Every level repairs again on the global route's
parasitics. The top repairs only setup there (``HPF_GRT_SETUP_ONLY``) and hold
after the tree, because hold repair at global route took about 7 s an
iteration at the top (hpf_top-r13). The partitions repair both. The settings of
each level's repairs stand in its ``config.mk`` with their reasons.

After global routing, ``flow/grt_probe.tcl`` writes ``grt_probe.rpt`` at the
top with each partition's inputs over 320 ps, the header buses' global
routes against their pins' half-perimeter for each lane column, and the
failing endpoints by unit. A failed probe stops nothing.

Clock tree
----------

At every level the SRAM clock pins are kept off the tree, which would put
them on a macro tree about 130 ps ahead of the registers that drive their
addresses. ``flow/sram_clock.tcl`` then hangs each on the nearest ungated
leaf of the register tree, or on a node above it that leads the leaf by at
most ``HPF_SRAM_CLOCK_LEAD`` (40 ps), so that the SRAM inputs need fewer
hold buffers and the read data gains that time.

The filter's front strip has a tree of its own.
``flow/hpf_filter/pre_cts.tcl`` places a BUFx24 (``front_strip_root``) in the
strip at the gap in the west way column and moves every clock pin of the strip
onto its output, and the tree builder balances that root against the rest. M5
is the filter's only layer over a macro and it is vertical, so a clock wire
from the logic column can reach the strip only through the gap, and the stock
tree drove most of the strip's clock pins round the column (hpf_filter-r14).
``flow/hpf_filter/post_cts.tcl`` stops the flow when a clock pin in the strip
is driven from east of it.

At the top, ``flow/clock_balance.tcl`` brings every clock group to one
arrival at SS after the tree, in up to ``HPF_CLOCK_BALANCE_PASSES`` (3)
passes, before the SRAM clock pins are hung on the tree:

#. Every partition ``core_clk`` pin gets a BUFx12 of its own, 2 um outside
   the block at the pin, since a tree that reached two lanes from one
   repeater gave their pins about 400 ps of slew (hpf_top-r26).
#. Leaves whose registers see more than 55 ps of clock slew get a repeater
   at their registers' centre.
#. A group is a leaf net with its registers, a clock gate's branch, or a
   partition's ``core_clk`` pin, counted at its arrival plus the mean clock
   tree path of the partition's slow view. The target is the latest group,
   leaving out groups more than 40 ps past the 99th percentile. Each branch
   gets a chain of BUFx4f delay buffers ahead of its highest node by what
   its own latest group lacks. A clock gate takes the delay of the median
   of its branch, so that its enable keeps its time.
#. A group left more than 8 ps past the target loses the delay buffers on
   its own path.

The routed tree moves away from this balance, so the top balances again in its
first ECO round. A balance at global route (``HPF_GRT_CLOCK_BALANCE_PASSES``)
remains in the scripts, but no level sets it above 0.

ECO on the routed database
--------------------------

After detailed routing, ``make route`` runs these stages in order. Each
keeps its input as ``5_2_route_pre_STEM.odb``, writes ``5_2_route.odb`` back
and logs to ``5_2_STEM.log``.

==================  ==========================  ================================
STEM                stage                       level (switch)
==================  ==========================  ================================
``eco``             threshold-voltage swaps     every level
                    (``flow/eco.tcl``,
                    ``flow/eco_apply.tcl``)
``reroute``         routing ECO                 filter (``flow/LEVEL/reroute.tcl``)
                    (``flow/eco_reroute.tcl``)
``eco_route``       sizing ECO, round 1         every level
                    (``flow/eco_route.tcl``)
``eco_route_rN``    sizing ECO, round N         lane up to 2, top up to 3
                    (``flow/eco_route.tcl``)    (``HPF_ECO_ROUNDS``)
``eco_window``      hold window stage           top (``HPF_ECO_WINDOW``)
                    (``flow/eco_window.tcl``)
``eco_final``       final setup swaps           every level
                    (``flow/eco.tcl``)          (``HPF_ECO_FINAL_SWAP``)
``eco_final_hold``  final hold swaps            filter and top
                    (``flow/eco.tcl``)          (``HPF_ECO_FINAL_HOLD_SWAP``)
==================  ==========================  ================================

Each stage leaves a stamp (``5_2_STEM.done``) and runs when its stamp is
older than ``5_2_route.odb``. From the sizing ECO on, each stage marks the
earlier ones as applied to the database that it wrote. A sizing round also
runs again, from its kept input, when ``flow/eco_route.tcl`` changes, but
not when a file that it sources or ``config.mk`` changes. A round that fails
after it has written the database leaves the earlier stages unmarked, so the
next ``make`` runs them again on the database that they already changed.

Threshold-voltage swaps
~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` extracts the parasitics and swaps every cell on a failing
setup path at SS to its SLVT flavour, pass by pass, until no path fails or no
cell is left. The flavours share outline and pins, so no wire changes, and
these swaps go first to leave the sizing ECO fewer paths. The session writes
them to ``eco_swaps.tcl``, and ``flow/eco_apply.tcl`` applies them to the
database as detailed routing left it, because extraction reorders the wires of
the database that it reads, and a GDS written after it lost eight M2 shapes
(hpf_lane-r8).

After the last round the same scripts swap again, on the paths under
``HPF_ECO_FINAL_MARGIN`` (10 ps), because each routed round loses much of
its repair's gain once every net is routed again and swaps keep every wire
(hpf_lane-r11 went from -27.0 to +10.1 ps). The final hold swaps then make
each cell on a path under ``HPF_ECO_FINAL_HOLD_MARGIN`` (5 ps) of hold at FF
one flavour slower, where the setup slack at each of its outputs keeps
30 ps. That session reads every path's cells before it asks for any setup
slack, because a slack query frees the paths found before it
(hpf_filter-r18).

Routing ECO
~~~~~~~~~~~

``flow/eco_reroute.tcl`` removes the wires of the nets that
``flow/LEVEL/reroute.tcl`` names, puts a routing keep-out on each box given
there, routes those nets again with the rest of the routing kept, and removes
the keep-outs. It fails when a named net or layer is missing or a net is left
unrouted. The filter's file names the net of hpf_filter-r16's M4 short at the
west way column, with an M5 keep-out along that macro's pin edge. Note that
the filter's first sizing round routes every net again, that one included.

Sizing ECO
~~~~~~~~~~

``flow/eco_route.tcl`` extracts the routed database in a session of its own
and reads the SPEF at both corners before the SDC, and again after it. The
port delays refer to the register nearest the mean clock arrival, which the
SDC picks when it is read. Read without wires, that choice left port paths up
to 25 ps from sign-off (hpf_filter-r16), and with the SPEF first every
endpoint came within 0.8 ps (hpf_filter-r17). New nets are timed on their
incremental global routes (``HPF_ECO_ESTIMATE``), and all other nets on the
SPEF. The stage then works in this order:

#. clock changes, where the level asks for them (below)
#. ``repair_design`` with ``scan_en`` free, because its case analysis hides
   the scan enable tree from the repair
#. after useful skew, SLVT swaps on the paths that the moved registers start
#. setup repair, and where an output port is left under the margin with
   40 um or more of wire in front of it, a BUFx6f halfway along that wire
   and setup repair again, since sizing keeps a single load's wire whole
#. hold repair, then delay cells where the level gives
   ``HPF_ECO_HOLD_CELLS``
#. balance of setup against hold, where the level gives
   ``HPF_ECO_WINDOW_CELLS``
#. legalization of the changed cells, and routing

``HPF_ECO_ROUNDS`` runs the stage again on the previous round's database,
where a setting ``HPF_ECO_RN_NAME`` is read ahead of ``HPF_ECO_NAME``:

=============================  =========  =========  =========  =========
setting                        round 1    lane,      top,       top,
                                          round 2    round 2    round 3
=============================  =========  =========  =========  =========
setup margin                   10 ps      25 ps      20 ps      25 ps
hold margin                    3 ps       8 ps       10 ps      10 ps
slew margin                    15%        15%        20%        20%
capacitance margin             15%        15%        15%        15%
ingress port hold margin       none       none       5 ps       5 ps
clock change                   top, lane  no         no         no
new nets timed on              global     global     Steiner    Steiner
                               routes     routes     trees      trees
setup repair removes buffers   yes        yes        no         no
delay cells after hold repair  no         no         yes        yes
setup and hold balance         no         no         no         yes
dense power grid               no         no         no         yes
=============================  =========  =========  =========  =========

The first round's margins cover the 0.8 ps (setup) and 0.5 ps (hold) between
the stage's timing and sign-off's, and the new nets' routes against their
estimate. Later rounds keep the clock as routed and repair to wider margins,
because routing every net again costs a round much of its gain (setup 19.6 ps
on hpf_top-r28b, 39 and 52 ps in the two rounds of hpf_lane-r11). On a routed
round's database the top's repair stopped on global routes that reached only
some of a net's pins (RSZ-0074), and a buffer removal stopped the incremental
global route (GRT-0703). The top's later rounds therefore time new nets on
Steiner trees (``HPF_ECO_ESTIMATE = placement``) and keep every buffer
(``-skip_buffer_removal``, hpf_top-r28c). A fourth round and the split of
routed wires in front of partition inputs (``HPF_ECO_PIN_SLEW_SPLIT``) remain
in the scripts, but no level runs them.

Clock changes
^^^^^^^^^^^^^

``HPF_ECO_CLOCK = 1`` (the top) balances the clock again on the extracted
arrivals (``hpf_balance_routed`` in ``flow/clock_balance.tcl``):

#. With ``HPF_ECO_CLOCK_REPEAT_SLEW`` at 50 ps, in up to
   ``HPF_ECO_CLOCK_REPEAT_PASSES`` (4) passes, the clock pins of a net of
   ``core_clk`` or of ``HPF_ECO_CLOCK_REPEAT_ROOTS`` (``pclk``) that see more
   than that slew at SS, 15 um or more from the driver, are driven from a
   BUFx12 on each side of the driver, halfway between it and their centre
   (``FLW-1011``).
   Wire delay does not scale with the corner, so a long wire in a branch
   balanced at SS makes it late at FF. Nets that lead to a partition clock
   pin keep their wires, because repeaters timed on estimated wires there
   made the partitions' inputs miss hold once routed (hpf_top-r33).
#. Registers whose clock pin still sees more than 55 ps at SS get a BUFx12
   halfway between their leaf's driver and their centre.
#. The target stands ``HPF_ECO_CLOCK_TARGET`` (60 ps) over the register
   mean at SS. Walking the tree from the root, with every arrival read once
   before any change, a branch whose groups are all more than 8 ps ahead of
   the target gets BUFx4f delay buffers ahead of its driver, and a leaf
   takes the rest. The log gives the planned spread and its ends
   (``FLW-0954``, ``FLW-0955``).

No delay buffer comes out (``HPF_ECO_CLOCK_TRIM = 0``), because
``remove_buffers`` stopped with GRT-0013 on a net of the partitions' clock
tree (hpf_top-r28b), so the target stands over the mean and the early
groups are lifted.

``HPF_ECO_SKEW = 1`` (the lane's first round) gives the capturing registers
of the endpoints under the setup margin a later clock from a BUFx2 on their
leaf, at their centre (``flow/useful_skew.tcl``), so that no data net
changes. The lane needs it for the ``read_walk`` to ``key_q`` paths, whose
sizing gain detailed routing took back (hpf_lane-r10). A register on a port
path keeps its clock, since the top is balanced and repaired against the
lane's timing views, and so does one with less hold slack than the hold
margin plus 20 ps.

Both go in and out through the resizer (``insert_buffer`` and
``remove_buffers``), so that the repair times the changed clock nets on
their incremental global routes. After odb edits the repair stopped with
EST-0104, inconsistent parasitics state (hpf_top-r28b).

Hold at the ingress inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^

An ingress input's launch clock is the reference pin's arrival and shares no
clock path with the capture, so the derate over the whole insertion counts
and a route change at the capturing leaf moves the slack in full.
``HPF_ECO_PORT_HOLD_MARGIN`` therefore adds to the hold margin at every
register that the inputs in ``HPF_ECO_PORT_HOLD_INPUTS`` reach through logic
alone. It goes in as a hold uncertainty on those registers' clock pins, and
the clock's setup uncertainty is set on them again, because a pin's
uncertainty replaces the clock's for setup too (hpf_lane-r10d). The margin
is small because these paths have little room on either side, and with
20 ps the repair left them at -15.3 ps at FF (hpf_top-r28c).

Where the hold repair leaves pins under the margin (RSZ-0064), delay cells
from ``HPF_ECO_HOLD_CELLS`` (HB1 to HB4, RVT) go in front of each, up to six
a pin, the smallest that closes the miss or else the largest that the pin's
setup slack leaves room for. The list gives each cell a first guess of its
delay at FF and SS, and each insertion replaces the guess with the change
that it made (``FLW-0973``, and ``FLW-0972`` for the pins left). A first
guess that is too low can take a pin's setup under the margin, so the setup
margin stays wider than the guesses' error.

The balance takes each pin still under the setup margin whose worst path
runs through delay cells that drive that path alone. Each such cell is tried
in every master of ``HPF_ECO_WINDOW_CELLS`` (HB1 to HB4 in three threshold
voltages), and the one that gives the largest of the smaller of setup less
12 ps and hold less 5 ps (``HPF_ECO_WINDOW_TARGETS``) is kept
(``FLW-0971``). ``u_ingress.port_data[442]`` had about 14 ps of room
between setup at SS and hold at FF (hpf_top-r28c).

Placement and routing
^^^^^^^^^^^^^^^^^^^^^

The changed cells are legalized with every other cell locked, and new cells
keep a site free on either side (``HPF_ECO_PADDING``), since detailed routing
stopped on scan enable pins without an access point (DRT-1231) once 1,536
new cells stood against the registers (hpf_top-r28). Every level sets
``HPF_ECO_ROUTE_ALL = 1``, so every signal net is routed again along its
guides, because incremental routes of the touched nets stalled at hundreds
to thousands of violations (hpf_lane-r10d, hpf_filter-r18, hpf_top-r28b).

A pin without access has its net's wires destroyed before routing runs
again, up to ``HPF_ECO_ROUTE_ATTEMPTS`` (4) attempts. Diodes go in where a
new route breaks an antenna rule. Where at most ``HPF_ECO_ROUTE_MEND_LIMIT``
(20) violations are left, the wires of the nets that the report names are
destroyed and routing runs again, up to ``HPF_ECO_ROUTE_MENDS`` (2) times,
the second time with the wires of the standard cells within 2 um of each
violation. The stage fails on any violation or unrouted net that is left.

``HPF_ECO_MACRO_KEEPOUT`` puts strips of routing obstruction that wide on
``HPF_ECO_MACRO_KEEPOUT_LAYERS`` just outside every macro, made before the
stage's first detailed route and removed after its last, because detailed
routing reads obstructions only at its first call in a session. The filter
sets 0.02 um on M2 and M3, which takes the last M3 track beside a macro out
of use, since a via's pad on that track broke the M2 spacing to a way macro
(hpf_filter-r18). ``HPF_ROUTE_LOCK`` can name a lock file through which the
detailed routes of several runs wait for each other, but no level sets it.

``HPF_ECO_DENSE_GRID`` (the top's third round) builds the power grid again
with ``HPF_DENSE_GRID`` set to its value. Once every signal wire is destroyed,
a session of its own builds the grid, runs ``flow/hpf_top/pdn_post.tcl`` and
routes, so that the new straps meet no wire. It is a session of its own
because pdngen stopped with ORD-2008 in a session that had read the
constraints.

Hold window stage
~~~~~~~~~~~~~~~~~

The ingress port registers' clock branch carries more wire delay than the
reference pin's, which does not scale with the corner, so their inputs can
miss hold at FF with setup to spare at SS. The RVT delay cells of the hold
repair cost about three times their FF delay at SS, and SLVT ones about
1.75 times. After the rounds, ``flow/eco_window.tcl`` therefore takes each
input in ``HPF_ECO_WINDOW_INPUTS`` whose worst hold path is under
``HPF_ECO_WINDOW_HOLD_MARGIN`` (10 ps), swaps the RVT and LVT delay cells
that drive that path alone to SLVT, and puts SLVT delay cells from
``HPF_ECO_WINDOW_CELLS`` in front of the endpoint until hold reaches the
margin, while setup keeps ``HPF_ECO_WINDOW_SETUP_MARGIN`` (15 ps). It
repairs slew first with ``scan_en`` free, which also readies the resizer for
``insert_buffer`` (EST-0104 without it on hpf_top-r32), and routes every net
again.

Partition timing views
----------------------

``make abstract`` writes a partition's views with ``flow/abstract.tcl``,
one session a corner with only that corner loaded, the three side by side,
since with both loaded the fast view takes the slow corner's
clock-to-output. The slow session writes the LEF, and a LEF that comes out
as before keeps its date, so that the top is not built again for a change
inside the block.

The session reads the level's SDC afresh with ``HPF_VIEW_SDC`` set, which
leaves out the clock port's driving cell, because ``write_timing_model``
would add that cell's delay to every arc. The stock abstract step reads the
SDC that the flow wrote, which still has it. The data inputs get the driving
cell's output slew (37 ps) in place of the cell, and the clock port the
transition of the top's clock pin buffers (``HPF_VIEW_CLOCK_TRANSITION``,
30 ps slow, 18 ps fast and 22 ps typical, after hpf_top-r30), since the
output arcs stay scalars.

``write_timing_model`` leaves out ``set_timing_derate``, and the top derates
only cell and net delays, never a model's checks. After writing the model, the
session therefore times each data input's worst path to a register or macro
from an input delay of zero with no uncertainty, with the derate at data
transitions of 5, 20, 40, 80, 160 and 320 ps (``HPF_VIEW_INPUT_TRANSITIONS``)
and without it at 37 ps. ``scripts/derate_view.py`` puts the derated values
into the view's setup and hold checks as tables over the input's transition,
so that the top reads each check at the slew of its own driver and wire. The
values without the derate must give back the model's own within 0.5 ps, or the
view is refused.

Each input also gets the kit's slew limit of 320 ps as a ``max_transition``
of its own, since OpenSTA takes a library's ``default_max_transition`` for
outputs alone. Without it neither the top's repair nor its sign-off judges
the slew at a partition input (206 inputs over the limit on hpf_top-r31).
The top's own views are written with ``HPF_VIEW_DERATE = 0`` and get the
slew limit alone, because the top's input delays refer to a reference pin,
which OpenSTA can neither replace nor unset to time the inputs from zero.

Landing checks
--------------

``make ci-place`` fails on an unconstrained endpoint, on a constraint of any
mode that matches nothing (every object query is made fatal while the SDCs
are read), on a macro that is not fixed inside the core or that overlaps
another, and on a supply net that does not reach the macros and taps
(``check_power_grid -floorplanning``, since standard cells are not yet on
rows after global placement). It then runs the floorplan check, which holds
the database and the flow's settings to the floorplan and scan targets: start
utilization, outline, pin sides and layers, supply pin layer, macro
orientation and arrangement, halos, narrow channels, the channel width at
the top, and that every flop is a scan flop enabled by ``scan_en``.

Own checks
----------

The sign-off command does not measure some of the targets, so the project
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

Flat timing
~~~~~~~~~~~

The sign-off command times each level on its own, and the top with the
partitions as their timing views. Flat timing links the top's routed netlist
with the lane and filter netlists as its modules, so every path across a
partition boundary is timed through real cells and wires. The top's SPEF is
read as it is, and each partition's SPEF once for each instance found in the
top (``read_spef -path`` for ``u_lane0`` to ``u_lane3`` and ``u_filter``).
The top's SDC of the mode is then read with the clock tree marked as built,
so that the port budgets follow the mean register arrival, and all clocks
are propagated. Each mode and corner is a session of its own in OpenSTA
(one thread), with the flow's slow or fast Liberty list of all three
threshold voltages and the four fakeram views. The slow corner is judged
on setup and the fast corner on hold.

You run it from the project root once all three levels are routed::

  scripts/flat_timing.sh                       # every mode at both corners
  scripts/flat_timing.sh -m func -c slow -j 2

====================================  =========================================
option                                effect
====================================  =========================================
``-m MODE``, ``-c CORNER``            modes (``func``, ``mbist``, ``shift``,
                                      ``capture``) and corners (``slow``,
                                      ``fast``) to run, each may be repeated,
                                      all by default
``-j JOBS``                           sessions run at once (1 by default)
``-o DIR``                            report folder (``build/flat``)
``--top``, ``--lane``, ``--filter``   result folder of that level, by
                                      default that of the run ``HPF_RUN``
                                      (``main``)
``--constraints DIR``                 folder of ``MODE.sdc``
                                      (``constraints/hpf_top``)
``--spef INSTANCE=FILE``              another SPEF for one instance
====================================  =========================================

A session fails on a missing netlist, SPEF, SDC or Liberty file, on any
driver whose net is not fully annotated, on negative slack, when no path is
constrained, and when it ends without its verdict line (``FLAT_TIMEOUT``,
3600 s by default). It prints the worst slack, TNS, the number of violating
endpoints and the ten worst paths, and ends with a line such as::

  flat_timing: PASS func slow wns 292.9 tns 0.0 violations 0 unannotated 0

The reports are in ``build/flat/MODE/CORNER/``: ``flat_timing.rpt`` (the
figures and the ten worst paths), ``annotation.rpt`` (the drivers without
parasitics), ``worst_path.rpt`` and the session's log. Note that the top's
SDC matches only the top's own cells, so in ``mbist`` the partitions' March
engines are not held in their test state and their collars are timed in
both positions, as in ``func``.

``tests/cases/flat_timing/run.sh`` runs the check on a small hierarchy of the
same names (four lanes of three flops, a filter of five, hand-written SPEF).
It must pass as written, and fail with a lane copy whose SPEF is missing,
with a lane copy annotated from a SPEF that lacks a net, with a filter
folder without a netlist, and at a period of 60 ps.

Partition clock balance
~~~~~~~~~~~~~~~~~~~~~~~

The top's tree is built to reach each partition's ``core_clk`` pin early by
the partition's own insertion delay, so that the partition's port registers
are clocked with the top's own registers. ``scripts/port_clock.sh`` checks
this at each corner. For every partition instance it adds the clock arrival
at the instance's ``core_clk`` pin to the partition's mean insertion at its
port registers, and compares the sum with the mean insertion of the top's
own registers. The difference must stay within 47 ps (5% of the 941 ps
period) either way.

Each corner takes three OpenROAD sessions of one thread. The top's session
reads its routed database with the partitions' timing views of the corner,
and measures the top's standard-cell registers on ``core_clk`` (macros and
partitions left out) and the arrival and slew at each partition's clock pin.
Each partition's session then reads its own routed database and SDC without
the clock port's driving cell, as its timing views are written. Its port
registers are those that capture from a data input or launch into an output.
Clock ports and inputs held by case analysis (``scan_en``) are left out. They
are measured once for each instance, with the slew of that instance's pin at
the clock port. Every insertion is taken midway between the early and the
late arrival of the rising edge.

You run it from the project root::

  scripts/port_clock.sh                        # func at both corners
  scripts/port_clock.sh -c slow -l 30
  scripts/port_clock.sh --parasitics placement --db 4_cts.odb

====================================  =========================================
option                                effect
====================================  =========================================
``-c CORNER``                         ``slow`` or ``fast``, may be repeated,
                                      both by default
``-m MODE``                           constraint mode (``func``)
``-l LIMIT``                          largest difference in ps (47)
``-o DIR``                            report folder (``build/port_clock``)
``--parasitics``                      ``spef`` reads each level's
                                      ``6_final.spef``, ``placement``
                                      estimates from placement
``--db NAME``                         database of each level
                                      (``6_final.odb``)
``--top``, ``--lane``, ``--filter``   result folder of that level, by
                                      default that of the run ``HPF_RUN``
                                      (``main``)
``--constraints DIR``                 folder of ``LEVEL/MODE.sdc``
                                      (``constraints``)
====================================  =========================================

Each partition's session prints one row per instance in ps, with the
arrival at the pin, the mean, least and largest insertion and spread of the
port registers, the top's mean and the difference.

The reports are in ``build/port_clock/MODE/CORNER/``: ``LEVEL.rpt``,
``LEVEL.registers`` (each port register's insertion for every instance) and
``hpf_top.result``, which passes the top's figures to the partitions'
sessions. A missing database, SPEF, SDC, Liberty file or timing view, a port
register without a propagated ``core_clk``, or a partition that the top does
not instantiate fails the check.

``tests/cases/port_clock/run.sh`` builds databases and timing views of the
flat timing case's hierarchy (with a hand-written LEF of the two blocks),
and expects a pass on them, and a fail with a long clock wire to
``u_lane2``, with a lane without its SPEF and with a filter without its fast
timing view.
