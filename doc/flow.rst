Arauca-HPF physical flow
========================

The slice is built bottom up with OpenROAD-flow-scripts (ORFS). The lane and
the filter are each synthesized, floorplanned and placed as partitions of their
own to a routed, finished database. The top then reads their views (LEF and
one Liberty file for each corner, written from that database) and places its own logic, the packet buffer and the five partition
instances. Every step that the design decides is a Tcl hook of the project, so
that ORFS supplies only the commands between them.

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
``make synth``                  Yosys netlist and the ORFS database of it
``make netlist``                the Yosys netlist alone, for a top whose
                                partition views are not built yet
``make floorplan``              outline, pins, macros, scan flops, taps and
                                grid
``make place``                  placed database with stitched scan chains
                                (``3_place.odb``)
``make cts``                    clock tree and the repair after it
``make route``                  global and detailed routing, then the ECO
                                stages on the routed database in order:
                                threshold-voltage swaps (``flow/eco.tcl``),
                                the routing ECO where the level has a
                                ``flow/LEVEL/reroute.tcl``
                                (``flow/eco_reroute.tcl``), the rounds of
                                the clock, sizing and hold ECO with the
                                touched nets routed again
                                (``flow/eco_route.tcl``,
                                ``HPF_ECO_ROUNDS``), the hold window stage
                                (``flow/eco_window.tcl``,
                                ``HPF_ECO_WINDOW``), and the final setup
                                and hold swaps (``HPF_ECO_FINAL_SWAP``,
                                ``HPF_ECO_FINAL_HOLD_SWAP``)
``make finish``                 fill, final database, GDS, netlist and SPEF
``make report``                 setup and hold after placement with the
                                sign-off derates, and the worst paths
``make abstract``               LEF and slow, fast and typical Liberty of a
                                partition, one session a corner
                                (``flow/abstract.tcl``), the three side by
                                side, from ``6_final`` unless
                                ``ABSTRACT_SOURCE`` names an earlier stage
``make handoff``                every hand-off view of the level in
                                ``build/handoff/LEVEL`` (also ``make gds``,
                                ``lef``, ``liberty``, ``netlist-final``,
                                ``spef``, ``sdc`` and ``pins``)
``make signoff``                every level from the sources to GDS, then
                                ``signoff run`` and the own checks
``make ci-place``               the level through global placement, then the
                                landing checks and the floorplan check
``make check-floorplan``        the floorplan check on ``3_place.odb``
``make check-floorplan-cases``  the floorplan check against the wrong settings
                                in ``tests/cases/floorplan``, each of which it
                                must refuse
==============================  ==============================================

The pin order and port slack of each routed partition, as ``make sdc``
writes them, are kept in ``doc/handoff``.

For example, ``make place LEVEL=hpf_lane RUN=main NUM_CORES=8``. The top finds
the partition views in the runs named by ``LANE_RUN`` and ``FILTER_RUN``
(``main`` by default).

Settings are arranged by stage in ``flow/common.mk`` and in one
``flow/LEVEL/config.mk`` for each level. The platform replaces
``DONT_USE_CELLS``, so the Makefile passes it on the command line. The top's
list frees the ``HB`` delay cells for hold repair. Note that
ORFS does not rebuild the netlist when only ``flow/synth.tcl`` changes, so you
start a new run after you change it.

Timing views and ECO
--------------------

A partition's Liberty views are written by ``flow/abstract.tcl``, once for
each corner with only that corner loaded. The three sessions run side by
side, and only the slow one writes the LEF. With both loaded, the fast view
takes the slow corner's clock-to-output. The session reads the level's SDC
afresh with ``HPF_VIEW_SDC`` set, which leaves out the clock port's driving
cell, because ``write_timing_model`` would add that cell's delay to every arc.
The stock abstract step reads the SDC that the flow wrote, which still has it.
In the same session the data inputs get the driving cell's output slew (37
ps) instead of the cell, whose delay the model would otherwise count on top
of the top's own driver.

``write_timing_model`` also leaves out ``set_timing_derate``, and the top
derates only cell and net delays, never a model's checks. So after writing
the model, the session times each data input's worst path to a register or
macro from an input delay of zero with no uncertainty, with the derate and
without it, and ``scripts/derate_view.py`` puts the derated values into the
view's setup and hold checks. The values without the derate must give back
the model's own within 0.5 ps, or the view is refused. On hpf_top-r28c the
top read hold at the filter's ``fv_data[442]`` 21.5 ps better than flat
timing did: 20.6 ps from the input's driving cell, 11.9 ps from the missing
derate, and -11.0 ps from the real driver's slew and wire against the
model's. The filter's fast view moved its input hold checks by 10.7 to 14.9
ps and its setup checks by 10.6 to 18.8 ps. The top's own views are written
with ``HPF_VIEW_DERATE = 0`` and keep the model's values, because the top's
input delays refer to a reference pin and OpenSTA stops on a second
``set_input_delay`` on such a port.

``write_timing_model`` writes every arc as one value, timed at the session's
slews. The derated input checks are therefore timed at data transitions of
5, 20, 40, 80, 160 and 320 ps (``HPF_VIEW_INPUT_TRANSITIONS``, the kit's own
index points up to its 320 ps limit) and go into the view as tables over the
constrained pin's transition, so that the top reads each check at the slew
of its own driver and wire. The one value held at 37 ps alone: hpf_top-r30
drove the filter's ``fv_data[73]`` at 9.5 ps, where the fast view's hold
check is 8.6 ps larger than at 37 ps, and the top read hold +5.9 ps there
where flat timing read -2.0 ps. The clock port is timed at the transition
that the top's clock pin buffers give (``HPF_VIEW_CLOCK_TRANSITION``: 30 ps
slow, 18 ps fast, 22 ps typical, against 30.9 to 31.9 ps at SS and 12.7 to
22.9 ps at FF in hpf_top-r30's flat timing), since the output arcs stay
scalars in it; 10 ps there moves the filter's input checks by about 1 ps.
The view also gives every pin the kit's slew limit of 320 ps, which the
port buffers inside hold the top's driver to in flat timing: each input gets
``max_transition`` of its own, since OpenSTA takes a library's
``default_max_transition`` for outputs alone. Without it, hpf_top-r30 drove
206 partition inputs over 320 ps at SS (580 over 256 ps, the repair's 20%
margin), the worst the lane's ``hdr_data[9]`` at 933 ps and ``hdr_data[165]``
at 853 ps, through 76.5 fF of wire from one INVx5, and neither the top's
repair nor its sign-off saw them.

The timing ECO runs on the routed database ahead of fill. ``flow/eco.tcl``
extracts the parasitics and swaps every cell on a failing setup path to its
SLVT flavour, pass by pass, until no path fails or no cell is left to swap.
The three flavours share outline and pins, so no wire changes. It writes the
swaps to ``eco_swaps.tcl`` and logs the worst slacks before and after
(``5_2_eco.log``). ``flow/eco_apply.tcl`` then applies them to the routed
database as detailed routing left it, kept as ``5_2_route_pre_eco.odb``,
because extraction reorders the wires of the database it reads and eight M2
shapes were lost from a GDS written after it. The swaps mend no slew or
hold miss, which the sizing ECO below takes on.

The routing ECO follows it where detailed routing left a violation that its
last iterations did not mend. ``flow/eco_reroute.tcl`` reads the routed
database, removes the wires of the nets that ``flow/LEVEL/reroute.tcl``
names, puts a routing keep-out on each box given there, routes those nets
again with the rest of the routing kept, removes the keep-outs and writes
the database back for fill. The original is kept as
``5_2_route_pre_reroute.odb``. The filter's file names the net of
hpf_filter-r16's M4 short at the west way column, with an M5 keep-out along
that memory's pin edge. The stage fails when a named net or layer is missing
(seen on the first attempt, which looked the net up without the escaped bus
brackets that the database keeps) or when a net is left unrouted.

The sizing ECO (``flow/eco_route.tcl``) comes last and routes what it
changes. It extracts the routed database in a session of its own and reads
the SPEF at both corners before the SDC, because the port delays refer to the
register nearest the mean clock arrival, and the SDC picks that register when
it is read. Read after the SDC, the SPEF left the port paths of
hpf_filter-r16 up to 25 ps away from sign-off's slacks. Read before it,
every endpoint came within 0.8 ps (run record of hpf_filter-r17).

The clock changes come first, where the level's ``config.mk`` asks for them:

* ``HPF_ECO_CLOCK = 1`` (the top) balances the clock again on the extracted
  arrivals (``hpf_balance_routed`` in ``flow/clock_balance.tcl``). With
  ``HPF_ECO_CLOCK_REPEAT_SLEW`` above 0 (the top: 50 ps), the long wires of
  ``core_clk`` and of the clocks in ``HPF_ECO_CLOCK_REPEAT_ROOTS`` (the
  top: ``pclk``) come first: in up to ``HPF_ECO_CLOCK_REPEAT_PASSES``
  passes, the clock pins of a net that see more than that slew at SS, 15 um
  or more from the net's driver, are driven from a BUFx12 on each side of
  the driver, halfway between it and their centre (``FLW-1011`` per pass).
  Nets that lead to a partition clock pin keep their wires. Wire delay does
  not scale with the corner, so a long wire left in a branch that is
  balanced at SS makes it late at FF. Registers whose clock pin still sees
  more than 55 ps of slew at SS then get a BUFx12 halfway between their
  leaf's driver and their centre. The target stands
  ``HPF_ECO_CLOCK_TARGET`` from the register mean at SS. Walking the tree
  from the root, with each arrival read once before any change, a branch
  whose groups are all ahead of the target by more than 8 ps gets BUFx4f
  delay buffers ahead of its driver, and a leaf takes the rest. With
  ``HPF_ECO_CLOCK_TRIM = 1`` a branch whose groups are all past the target
  also loses delay buffers from the chain above it that serves it alone,
  through buffers and clock gates, down to the last buffer below a branching
  net; only the chains that the balance after the tree placed come out,
  since the tree builder's own delay buffers stand along the wire. The log
  gives the planned spread and the groups at either end of it
  (``FLW-0954``, ``FLW-0955``).

  The top keeps trimming off and aims 60 ps over the mean. On hpf_top-r28b,
  ``remove_buffers`` stopped with GRT-0013 (a net of the partitions' clock
  tree not present in the incremental global route) on the first chain that
  it took out. Without trimming, the east header station's leaves, up to
  131 ps after the register mean, stay late; the plan put the other groups
  within -9.0 and +71.0 ps of the target with 445 delay buffers, and the
  repair's estimate after it read the groups from -22.2 to +73.4 ps about the
  new mean at SS. Two earlier plans counted a delay twice, once in the shift
  handed down and once in the arrivals read after it was put in.
* ``HPF_ECO_SKEW = 1`` (the lane) gives the capturing registers of the
  endpoints under the setup margin a later clock (``flow/useful_skew.tcl``):
  a BUFx2 on their leaf, at their centre, drives their clock pins. A
  register on a port path keeps its clock, since the top is balanced and
  repaired against the lane's timing views, and so does one whose hold slack
  is under the hold margin plus 20 ps. Once the repair has timed the new
  clock nets, the cells on the paths that the moved registers start are
  swapped to SLVT where the later clock leaves them under the setup margin,
  which keeps their wires.

The new cells go in and out through the resizer (``insert_buffer`` and
``remove_buffers``), and the repair times the changed clock nets on their
incremental global routes, as it does the nets that it changes itself. After
the same changes made by odb edits, the repair stopped with EST-0104
(inconsistent parasitics state) on the first attempts at hpf_top-r28b and
hpf_lane-r10d, and on a small test on hpf_lane-r10 where one buffer put in
by odb did the same and one put in by ``insert_buffer`` did not. The stage
then repairs slew and capacitance
with scan_en free, setup, and hold, each with the margin in the table below. Where setup repair leaves an output
under its margin, a buffer is put halfway along the longest wire in front
of it and setup is repaired again. New nets are timed on their global
routes, all others on the SPEF. The changed cells are legalized with every other cell locked, the wires
of every net whose pins changed or whose cells moved are destroyed, and those
nets are routed again. New cells are legalized with a site free on either
side (``HPF_ECO_PADDING``), because the detailed route of hpf_top-r28's
sizing ECO stopped twice on scan enable pins without an access point
(DRT-1231) once 1,536 new cells stood against the registers. A pin without
access still has its net's wires destroyed before routing runs again, up to
``HPF_ECO_ROUTE_ATTEMPTS`` (4) attempts in all. The top routes every signal
net again along its guides (``HPF_ECO_ROUTE_ALL``): routed incrementally, the
443 nets of hpf_top-r28b's first clock ECO, many of them upper tree nets,
stopped at 1,146 violations after 64 iterations. Where at most
``HPF_ECO_ROUTE_MEND_LIMIT`` (20) violations are left, the wires of the nets
that the routing report names are destroyed and detailed routing runs again,
up to ``HPF_ECO_ROUTE_MENDS`` (2) times, the second time with the wires of
the standard cells within 2 um of each violation as well. A level can set
``HPF_ECO_MACRO_KEEPOUT``: strips of routing obstruction that wide on
``HPF_ECO_MACRO_KEEPOUT_LAYERS`` (M2) just outside every macro's edges,
made before the stage's first detailed route and taken away after its last.
The filter sets 0.02 um. Routed whole, its first ECO round on hpf_filter-r18
left an M2 spacing between a via's pad on the last M3 track beside way
macro 1 and the macro's obstruction. The search could not mend it, and
routed again it came back 3 um further south on another net. Detailed
routing reads obstructions only at its first call in a session: on the
flow's asap7 gcd example, a route made by a second call crossed an M3
obstruction made after the first call without a violation (a probe run by
hand, not in the repository). So keep-outs made for a mend are not seen.
With no net changed, the
routing is left as it was. The stage
fails on any violation or unrouted net left by detailed routing, logs the
slacks and the slew and capacitance violations before and after
(``5_2_eco_route.log``), and keeps its input as
``5_2_route_pre_eco_route.odb``. With ``HPF_ROUTE_LOCK`` naming a file, the
detailed routes of several runs wait for each other, since each took 19 to
21 GB on the partitions.

=========================  =======  ==================================
margin (variable)          default  reason
=========================  =======  ==================================
``HPF_ECO_SETUP_MARGIN``   10 ps    0.8 ps of correlation, and the new
                                    nets' routes against their
                                    global-route estimate
``HPF_ECO_HOLD_MARGIN``    3 ps     0.5 ps of correlation
``HPF_ECO_SLEW_MARGIN``    15%      the 320 ps limit after rerouting
``HPF_ECO_CAP_MARGIN``     15%      the Liberty limits after rerouting
=========================  =======  ==================================

A level whose ``config.mk`` sets ``HPF_ECO_ROUNDS`` to 2 or more runs the
stage again on the previous round's routed database (``HPF_ECO_ROUND = 2``,
log ``5_2_eco_route_r2.log``, input kept as
``5_2_route_pre_eco_route_r2.odb``, and so on). Each setting
``HPF_ECO_NAME`` then reads ``HPF_ECO_R2_NAME`` (or ``_R3_``) first. The second round makes no clock change, so
the repair sees every clock on its routed wires, and it repairs to wider
margins, because routing every net again moved the first round's slacks by
up to 20 ps at the top and 17 ps in the lane.

=================================  ========  ========  ==========================
second round                       lane      top       reason
=================================  ========  ========  ==========================
``HPF_ECO_R2_SETUP_MARGIN``        25 ps     20 ps     first round's routing loss
``HPF_ECO_R2_HOLD_MARGIN``         8 ps      10 ps     the same, and 4 to 6 ps
                                                       of flat timing in the lane
``HPF_ECO_R2_PORT_HOLD_MARGIN``    none      5 ps      ingress inputs, below
``HPF_ECO_R2_SLEW_MARGIN``         15%       20%       9 pins over after routing
=================================  ========  ========  ==========================

``HPF_ECO_PORT_HOLD_MARGIN`` adds to the hold margin at every register that
the inputs in ``HPF_ECO_PORT_HOLD_INPUTS`` reach through logic alone. An
input's launch clock is the reference pin's arrival and shares no clock path
with the capture, so the derate over the whole insertion counts and a route
change at the capturing leaf moves the slack in full. On hpf_top-r28b the
ingress inputs went from -7.4 ps at the repair to -29.0 ps after routing at
FF. The margin goes in as a hold uncertainty on those registers' clock pins,
and the clock's setup uncertainty is put on the same pins again, because a
pin's uncertainty replaces the clock's for setup too (seen on hpf_lane-r10d,
where a pin given only a hold value gained 28 ps of setup slack). The
margin is small because these paths have little room on either side. On
hpf_top-r28b, ``u_ingress.port_data[442]`` had 90 ps of setup slack at SS
and missed hold by 15.3 ps at FF, where a delay cell gives about half of its
SS delay. With 20 ps more margin the repair found no cell that met both and
put in 13 buffers in all.

Where the hold repair leaves pins under the margin (RSZ-0064), the stage
puts delay cells from ``HPF_ECO_HOLD_CELLS`` in front of each of them, up to
six a pin, the smallest that closes the miss or else the largest that the
pin's setup slack at SS leaves room for. The list gives each cell's delay at
FF and SS as a first guess, and each insertion replaces the guess with the
change that it made at that pin. On hpf_top-r28c the repair put in 7 buffers
and left the ingress port registers at -15.3 ps at FF, and the delay cells
then mended 195 of 244 pins (``FLW-0973``; ``FLW-0972`` lists those left).
A first guess that is too low can take a pin's setup under the margin, as
on ``u_ingress.port_data[442]`` (6.7 ps left), so the setup margin stays
wider than the guesses' error.

The top has a third round. It repeats the second round's settings with a
setup margin of 25 ps, balances setup against hold on the pins still under
the setup margin, and builds the dense power grid (below) before it routes.

Balancing takes each pin under the setup margin whose worst path runs
through delay cells that drive that path alone. Each such cell is tried in
every master of ``HPF_ECO_WINDOW_CELLS`` (HB1 to HB4 in three threshold
voltages), and the master that gives the largest value of the smaller of
setup less 12 ps and hold less 5 ps (``HPF_ECO_WINDOW_TARGETS``) is kept
(``FLW-0971``). The pin is ``u_ingress.port_data[442]``, whose room between
setup at SS and hold at FF is about 14 ps. The second round's delay cells
left it at setup 6.7 ps and hold 7.3 ps by the stage's own timing, and
sign-off read setup -1.4 ps on hpf_top-r28c.

The top's fourth round repairs it against the partitions' views with their
input checks tabled over the transition and their inputs limited to 320 ps
(above), with the third round's margins and the grid that the third round
built. ``HPF_ECO_PIN_SLEW_SPLIT`` then splits the wire in front of each
partition input that stays over the limit less the slew margin on its routed
parasitics after ``repair_design``: a repeater (``HPF_ECO_REPEATER``) goes in
front of that pin alone, halfway between the net's driver and the pin
(``FLW-0968``). ``repair_design`` judges a net that it leaves unchanged on
its Steiner tree and misses a routed detour. On hpf_top-r30 the wire from
``u_east_header_station`` to ``u_lane3/hdr_data[165]`` ran about 395 um,
south and then north over the west lanes on M7, for 80 um between its pins,
and read 853 ps at SS; the repair buffered 386 nets and left 28 such pins,
all on the header bus to ``u_lane3``, which climbs the channel between the
lane columns past ``u_lane1``. The fourth round is not run
(``HPF_ECO_ROUNDS = 3``). On hpf_top-r31 it met every limit by its own
timing, but once every net was routed again the header buses to the upper
lanes detoured as before: setup -241.6 ps and 268 pins over the slew limit,
190 of them on the repair's new buffers (``runs/hpf_top-r31.rst``). Those
buses need room in the floorplan or repair before global routing, not
repair on the routed database.

``HPF_ECO_DENSE_GRID`` builds the power grid again with ``HPF_DENSE_GRID``
set to its value, after every signal wire is destroyed and before detailed
routing, so that the new straps and via stacks meet no wire. It needs
``HPF_ECO_ROUTE_ALL = 1``. The top routes no signal above M7, so only the
row-end M5 pairs take signal tracks.

The top's second round times its new nets on Steiner trees
(``HPF_ECO_R2_ESTIMATE = placement``) and keeps every buffer in the setup
repair (``HPF_ECO_R2_SETUP_ARGS = -skip_buffer_removal``). On the first
round's routed database, the repair stopped on global routes that reached
only some of a net's pins (RSZ-0074 on ``_10485_``), and with Steiner trees a
buffer removal then stopped the incremental global route (GRT-0703).

The setup margin held on hpf_filter-r17, whose routes took none of it. On
hpf_lane-r10 the repaired ``read_walk`` to ``key_q`` paths came out up to
25 ps slower after routing than the repair had timed them, so the lane's
setup stays open there (its run record gives the paths).

The threshold-voltage swaps still run first, because they need no new
routes and leave the sizing ECO fewer paths to change. They read the SDC
ahead of the SPEF, so they can swap a port path that needs no swap, but
nothing that they leave failing escapes the sizing ECO.

Every level repairs after global routing on the global route's parasitics.
The top repairs setup only there (``HPF_GRT_SETUP_ONLY``) and hold after the
tree, because hold repair at global route took about 7 s an iteration at the
top. The filter repairs both. Its earlier hour of hold repair at global route
came from the front strip's clock wires round the west way column, which its
own strip tree now avoids.

The filter's front strip has a clock tree of its own. Before the tree is
built, ``flow/hpf_filter/pre_cts.tcl`` finds the gap in the west way column,
places a BUFx24 (``front_strip_root``) in the strip at the gap and moves every
clock pin of the strip onto its output. The tree builder then builds the
strip's tree from the gap with every buffer in the strip, and balances the
root against the rest. The filter routes on M2 to M5, and M5 is vertical, so
a clock wire from the logic column into the strip can only pass the column
through the gap. With the stock tree (hpf_filter-r14), level-6 buffers east
of the column drove 1,750 of the strip's 2,415 clock pins over nets of 85 to
254 um, and the strip's registers were clocked up to 166 ps late at FF.
``flow/hpf_filter/post_cts.tcl`` stops the flow when a clock pin in the strip
is driven from east of it.

The top's clock enters at the middle of the north pins, and after the tree
``flow/clock_balance.tcl`` brings every clock group to one arrival at SS
(``HPF_CLOCK_BALANCE_PASSES``). First, every partition ``core_clk`` pin gets
a BUFx12 of its own 2 um outside the block at the pin: in hpf_top-r26 the
tree had reached lanes 0 and 2 from one repeater at the west edge, and their
pins saw about 400 ps of slew. A group is a leaf net with its registers, a
clock gate's branch, or a partition's ``core_clk`` pin, counted at its pin
arrival plus the mean of the clock tree paths in the partition's slow view.
The target is the latest group, and each branch gets a chain of BUFx4f delay
buffers ahead of its highest node by what its own latest group lacks,
placed at the pin that it drives. A clock gate takes the delay of the median
of its branch, so that its enable keeps its time. Leaves whose registers see
more than 55 ps of clock slew get a repeater at their registers' centre
first. After the passes, a group left more than 8 ps past the target loses
the delay buffers on its own path. The tree builder alone clocked the port
registers of hpf_top-r22 from -91 to +111 ps about their mean; hpf_top-r28's
registers ran from -17.5 to +48.5 ps at SS and -19.3 to +51.0 ps at FF after
the tree (placement estimate), and ``scripts/port_clock.sh`` passes there at
both corners (``runs/hpf_top-r28.rst``). The balance is set to run again at
global route (``HPF_GRT_CLOCK_BALANCE_PASSES``) but is off, because the
repair after it stopped with EST-0104 on r26. Routed, r28's arrivals moved
away from that balance (port clock up to +64.8 ps on r28a), so the sizing
ECO balances the top's clock again on the extracted arrivals
(``HPF_ECO_CLOCK``, above); on hpf_top-r28b ``scripts/port_clock.sh`` then
passed at both corners on the routed database (worst +37.8 ps, the filter at
FF).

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

==============  ==================  =======================  ==========
level           die (um)            start utilization        macros
==============  ==================  =======================  ==========
``hpf_lane``    174.96 x 93.96      54%                      3
``hpf_filter``  166.32 x 204.12     53%                      10
``hpf_top``     668.30 x 334.26     about 54%                4 + 5
==============  ==================  =======================  ==========

The lane is as tall as it may be (94 um) and as wide as its area needs. Its
two header stacks stand on the south edge, the even one in the south-west
corner (mirrored) and the odd one against the extract-action macro in the
south-east corner, so that their pin edges face each other across a gap of
89 um, which carries their 1,024 data signals north. Only a pocket of 19 um
above the extract actions is left east of the odd stack, because cells there
would reach the gap across the stack. The header bus enters on the west edge
and the field vector leaves on the east edge, each only where no macro stands
behind the pins (a pin beside a macro has no way out on M2 to M4), with its
control bits at mid-range, so that a lane placed mirrored (MX) keeps them
there. Clock, reset, config, BIST and scan pins are on the north edge, which
in the mirrored north row faces the channel between the rows.

The filter stands its eight way macros in two columns of four, the west
column mirrored, so that both pin edges face the logic column between them.
A strip of 24 um west of the west column holds the port registers, the
queues, arbitration and key select (F0 and F1). In a strip of 10 um the
queues' 2,120 registers did not fit, and the field vectors then crossed the
west column. At 20 um the strip's vertical tracks ran short where the four
field vectors meet the key, and global routing detoured the nets into the
field-vector register until they missed setup by 455 ps. At 28 um the west
column stood under the first config pins. The strip's M3 to M5 also get a
global-routing allowance of 15% in place of 25%. The two action macros stand side by side on the south edge of
the logic column, pins facing each other, so that the column above them stays
open from side to side. Each lane's field vector enters on its own quarter of
the west edge, lane 0 at the south, and the verdict leaves on the east edge
above the east column.

The top has, from west to east, an ingress strip of 16.2 um, the 2 x 2 lane
array (lanes 0 and 1 south in R0, lanes 2 and 3 north in MX), the filter and
the packet buffer in two columns of two whose pins face the release logic
between them. The east column stands 1.08 um inside the core, so that the
egress pins keep 3 um of routing space in front of them. Plain channels are
10.8 um wide. The width follows from these
sizes and the height is half the width, as the specification derives under
Outline. The blocks stand centred on the core height, with rows for the top's
own logic north and south of them.

Pins are placed by script and fixed, so that the pin placer of the
placement stage leaves them. Macros are found by master name and placed fixed
on the site grid. Rows are
cut 2 um around every SRAM, and removed from any channel between two SRAMs
that is narrower than the tap distance (25 um), because such a channel is
better left to routing. Channels between partitions keep their rows for the
top's stations and repeaters.

The payload station is held in the rows south of the filter, about halfway
from the dispatcher to the packet buffer, by a region whose group holds the
station's registers, since the placer reads a region's members from its
group only. In the channel between the lane array and the filter
(hpf_top-r14), the station took the rows that the field vectors need to reach
the filter's west-edge pins, and global routing overflowed there. South of
the filter, the payload bus runs under the partitions in rows that can hold
its repeaters. Region boxes lie on the site and row grid, because detailed
placement leaves members outside a box that is off it.

Both header stations are placed freely. With one station for all four
lanes (hpf_top-r18), each station register drove the header pins of both
columns, and the bus to lane 1 crossed lane 0 and missed setup by 202.6 ps
after repair at global route. ``HPF_EAST_STATION`` can hold the east copy,
which serves lanes 1 and 3, in a region of the same kind; each choice was
judged at global route (``runs/hpf_top-r19.rst``, ``runs/hpf_top-r21.rst``).
Held in the column channel (r19) or at the junction of the channels (r20),
it left global routing over capacity there after 25 and 15 extra
iterations; held in the row channel's west part (r21), its outputs crossed
lanes 0 and 2 on M6 and overflowed over them. Placed freely (r22), it
settled in and beside the column channel and global routing converged after
23 iterations. The west copy settles beside the west lanes' header pins.
Held in the column channel 30 um each side of the row channel
(``centre``, hpf_top-xb), where each bit's two pins are centred, it left six
times the overflow of the free placement after five extra iterations
(4,638 against 775), most of it horizontal over the lanes' edges beside the
channel, where the pins of lanes 1 and 3 and of lanes 0 and 2 enter on M4
(``runs/hpf_top-xa.rst``).

After global routing, ``flow/grt_probe.tcl`` writes ``grt_probe.rpt``: each
partition's inputs over the 320 ps slew limit on the global route's
parasitics, and the header buses' global routes against their pins'
half-perimeter, for each lane column.

The rest of the top's logic is placed freely. Held in the ingress strip
(hpf_top-r15b to r17), the ingress logic, the dispatcher and the header
station took the strip's tracks from the header bus. That bus is broadcast
to the four lanes, and each bit runs along the strip from its pin on one
west lane to its mirror image on the other, so global routing overflowed at
the strip. A region that held the release logic and the packet buffer's
logic east of the filter (hpf_top-r15) drew them against its west edge,
into the channel beside the filter, where detailed placement had not ended
after 13 minutes. The groups are released ahead
of the clock tree (``flow/pre_cts.tcl``), because the tree's buffers could
not be legalized around a region that covers a channel from the south edge
of the core to the north edge.
Holding the packet buffer's March engine south of its macros (hpf_top-r23)
moved the egress keep logic into the channel west of the filter, 230 um from
its registers (setup -221 ps at placement), and holding the release
registers east as well (r25) failed as r15 did, so both stay free.

Power grid
----------

The partitions have M1 and M2 rails and M5 straps (0.12 um every 5.4 um),
and the M5 straps are their supply pins. The macros' M4 supply pins join the
M5 straps that cross them. The top adds M6 straps (5.4 um pitch), M7 straps
(10.8 um pitch) and an M8 and M9 mesh (1.6 um straps every 25 um). The M6
straps reach the partitions' M5 pins through vias, and the M9 straps are the
top's supply pins. Rows stop 2 um short of a macro, so a core strap
that falls in that margin reaches no rail. The lane adds a strap pair over
its extract-action macro (``flow/hpf_lane/pdn.tcl``), and the filter a pair
4.6 um west of each way column (``flow/hpf_filter/pdn.tcl``), where its
core VDD straps at 22.57 and 130.57 um miss the rows. The V6 and V8 cuts are spaced by ``-cut_pitch`` because
the default arrays break the cut spacing rules.

``HPF_DENSE_GRID = 1`` builds the top's M8 from 2.0 um straps every
6.25 um and its M9 from 2.0 um straps every 12.5 um, and it adds the row-end
M5 pairs beside the packet buffer macros too. The floorplan builds the
sparse grid, and the top's third ECO round builds the dense grid on the
routed database. With the dense grid, pdngen extends the core's M7 straps
that stop at the filter's edge onto M8 straps that they overlap by 28 to 108
nm, with two via arrays 1 nm apart in each overlap.
``flow/hpf_top/pdn_post.tcl`` (``POST_PDN_TCL``, and after the rebuild in the
ECO) removes every M7 to M8 via narrower than 0.2 um (``FLW-0939``, 64 on
hpf_top-r28c's database). The bump sources (``make bumps``) follow the M9
straps, which move by 0.4 um.

On hpf_top-r28c's database, the sparse grid drops 1.65% on VDD and 1.90% on
VSS. Half of the drop at the worst point lies in the M1 and M2 rails of the
release strip, whose row ends east of ``u_ram0`` and ``u_ram1`` had no M5
strap within 5 um, and a third lies in M8 and M9. The same analysis with the
dense grid built in memory (PSM on the sign-off's drop scripts and
r28c's per-cell power) gives these estimates:

==================================  =======  =======
grid on hpf_top-r28c's database     VDD      VSS
==================================  =======  =======
sparse, as built                    1.65%    1.90%
dense, M8 every 12.5 um             1.15%    1.37%
dense, M8 every 6.25 um             0.90%    1.14%
==================================  =======  =======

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

In the partitions, ``flow/scan_after_tree.tcl`` runs after the clock tree.
It puts a buffer behind every scan port that meets a flop directly, and
``flow/scan_enable.tcl`` rebuilds the scan enable tree by location, with at
most ``HPF_SCAN_ENABLE_FANOUT`` pins on a leaf buffer and eight buffers on
each level above. New nets take the name of their buffer with ``_net``
appended, and before the final report ``flow/net_names.tcl`` renames any
net that still shares an instance's name, since Yosys refuses such a
netlist.

The top stitches its chains after global placement, after the floorplan's
SDC was written, so that SDC refers every scan port to ``core_clk``.
``flow/hpf_top/pre_resize.tcl`` reads the SDC again before the placement
repair, so that a chain of ``pclk`` flops gets its ``pclk`` budget there.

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

===========================  ==================================================
option                       effect
===========================  ==================================================
``-m MODE``, ``-c CORNER``   modes (``func``, ``mbist``, ``shift``,
                             ``capture``) and corners (``slow``, ``fast``) to
                             run, each may be repeated, all by default
``-j JOBS``                  sessions run at once (1 by default)
``-o DIR``                   report folder (``build/flat``)
``--top``, ``--lane``,       result folders of the levels, by default those
``--filter DIR``             of the run ``HPF_RUN`` (``main``)
``--constraints DIR``        folder of ``MODE.sdc`` (``constraints/hpf_top``)
``--spef INSTANCE=FILE``     another SPEF for one instance
===========================  ==================================================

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

===========================  ==================================================
option                       effect
===========================  ==================================================
``-c CORNER``                ``slow`` or ``fast``, may be repeated, both by
                             default
``-m MODE``                  constraint mode (``func``)
``-l LIMIT``                 largest difference in ps (47)
``-o DIR``                   report folder (``build/port_clock``)
``--parasitics``             ``spef`` reads each level's ``6_final.spef``,
                             ``placement`` estimates from placement
``--db NAME``                database of each level (``6_final.odb``)
``--top``, ``--lane``,       result folders of the levels, by default those
``--filter DIR``             of the run ``HPF_RUN`` (``main``)
``--constraints DIR``        folder of ``LEVEL/MODE.sdc`` (``constraints``)
===========================  ==================================================

Each partition's session prints one row per instance in ps, for example
for the test case's hierarchy at the slow corner:

===========  ======  =====  =====  =====  ======  ========  ==========
instance     at pin  mean   min    max    spread  top mean  difference
===========  ======  =====  =====  =====  ======  ========  ==========
``u_lane0``  62.6    49.0   49.0   49.1   0.1     106.9     +4.7
===========  ======  =====  =====  =====  ======  ========  ==========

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
