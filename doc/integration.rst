Arauca-HPF integration notes
============================

The chip carries eight Arauca-HPF slices, one for each 400GbE port. Each
slice is delivered as the hardened top level ``hpf_top``, which already
holds its four parser lanes (``hpf_lane``), its filter (``hpf_filter``) and
the four macros of its packet buffer. You place it between the port's MAC
and the capture engine, chain its statistics bus to the neighbouring slice,
and connect it to the APB, test and power networks. Behaviour at every port
is given in the interface document, and this note covers what you need to
place, time and power the slice.

Unless a figure names another run, it comes from the runs
hpf_lane-r10e, hpf_filter-r17 and hpf_top-r30, and from the views that
``make handoff`` built from them. These runs are of the RTL of commit
``7455ee3``. The RTL changes since then (commits ``0ac44b5``, ``19edbb8``
and ``2cd59b8``) change the top's own logic and the lane's transition table
but no port, pin or constraint.

Outline and pins
----------------

The slice is a rectangle of 668.304 x 334.26 um, with the partitions and the
packet buffer placed inside it as follows.

===================  ====================  ======================  ===========
instance             cell                  lower left corner (um)  orientation
===================  ====================  ======================  ===========
``u_lane0``          ``hpf_lane``          (18.384, 67.776)        N
``u_lane1``          ``hpf_lane``          (204.144, 67.776)       N
``u_lane2``          ``hpf_lane``          (18.384, 172.56)        FS
``u_lane3``          ``hpf_lane``          (204.144, 172.56)       FS
``u_filter``         ``hpf_filter``        (389.904, 65.088)       N
``u_buffer.u_ram0``  ``fakeram7_256x256``  (567.0, 82.896)         FN
``u_buffer.u_ram1``  ``fakeram7_256x256``  (567.0, 167.136)        FN
``u_buffer.u_ram2``  ``fakeram7_256x256``  (631.8, 82.896)         N
``u_buffer.u_ram3``  ``fakeram7_256x256``  (631.8, 167.136)        N
===================  ====================  ======================  ===========

The lane is 174.96 x 93.96 um and the filter 166.32 x 204.12 um. Signals of
the partitions use M1 to M5, and those of the top M1 to M7. M8 and M9 carry
only the power grid. The abstract blocks every layer from M1 to M9 over the
whole slice, so the chip's own wires must go round it.

Every signal pin of the slice lies on its outline:

======  =====  ==============================================  ====================
side    layer  ports                                           span along the side
======  =====  ==============================================  ====================
west    M6     ingress (``ing_*``), 579 pins                   y = 4.0 to 330.3 um
east    M6     egress (``egr_*``), 597 pins                    y = 4.0 to 330.3 um
south   M7     ``stat_in[263:0]``                              x = 565.4 to 664.3 um
north   M7     ``stat_out[263:0]``, APB, clocks, resets,       x = 20.2 to 664.3 um
               ``test_mode``, ``scan_en``, ``scan_in``,
               ``scan_out``
======  =====  ==============================================  ====================

The place and order of every pin are in ``doc/handoff/hpf_top_pins.csv``,
with those of the partitions in ``hpf_lane_pins.csv`` and
``hpf_filter_pins.csv``. The statistics pins on the south and north edges
line up, so that the eight slices can be stacked with the bus passing
straight from one slice's ``stat_out`` to the next one's ``stat_in``.

Clocks
------

``core_clk`` (941 ps) and ``pclk`` (10 ns) enter on the north edge, on M7
at x = 20.2 um and x = 23.6 um. The two clocks are asynchronous. The top's
tree drives its own registers, the packet buffer and the clock pins of the
five partitions, and each partition builds its own tree from its pin.

The slice's timing views include its insertion delay, so their arcs run
from the ``core_clk`` pin. For example, ``core_clk`` to ``egr_tvalid`` at
5.76 fF rises in 1,195 ps in ``hpf_top_slow.lib`` and in 792 ps in
``hpf_top_fast.lib``. The partitions' views carry the 5% derate in their
input checks, as tables over the input transition from 5 to 320 ps, are
timed with the clock pin at the slew of the top's clock pin buffers, and
limit every pin to the kit's 320 ps. The slice's own views carry the pin
limit (``max_transition`` on each input, ``default_max_transition`` for the
outputs), but not the rest: the slice's input delays refer to a reference
pin, which OpenSTA can neither replace nor unset, so ``flow/abstract.tcl``
cannot time them from zero (``HPF_VIEW_DERATE = 0``). Their input setup and
hold checks are scalars, timed at the slews of the SDC's driving cells and
about 5% of the slice's clock insertion optimistic. The chip should time
the slice's inputs with that margin or flat. The figures below are for
planning the chip's tree.

=================================  ==============  ==============  =========================
clock insertion of ``core_clk``    SS              FF              run
=================================  ==============  ==============  =========================
``hpf_top``, mean at its           892.2 ps        593.4 ps        hpf_top-r30
registers from the pin
``hpf_lane``, mean at its port     179.2 to        124.1 to        hpf_lane-r10e in hpf_top-r30
registers from its pin             181.2 ps        125.4 ps
``hpf_filter``, mean at its port   265.5 ps        193.0 ps        hpf_filter-r17 in
registers from its pin                                             hpf_top-r30
=================================  ==============  ==============  =========================

The partition figures come from ``scripts/port_clock.sh``, which times each
instance in place, so they spread with the slew at each lane's pin. In its
own sign-off run, the mean insertion over all registers is 232 ps for the
lane and 316 ps for the filter at SS.

Resets
------

Both resets are active low, can be asserted at any phase of either clock,
and are synchronized on both edges inside the slice. Each must stay low for
its minimum length with both clocks running.

=================  ===============================================
reset              minimum low time
=================  ===============================================
``core_rst_n``     48 ``core_clk`` cycles and 4 ``pclk`` cycles
``presetn``        4 ``pclk`` cycles and 8 ``core_clk`` cycles
=================  ===============================================

A core reset loses every packet in the slice and clears the valid bits of
the transition entries and rules, and the start words, key selects, hash
mask and default action, so software must reload the tables. A packet that is on egress when the
core reset arrives ends without ``egr_tlast``, and the capture engine must
discard it. A packet cut on ingress is discarded inside the slice. The
statistics bus keeps flowing through either reset. The effect of each reset
alone is given in the interface document, section Resets.

Modes and test pins
-------------------

===========  =============  ===========  ========================================
mode         ``test_mode``  ``scan_en``  clocks and use
===========  =============  ===========  ========================================
``func``     0              0            ``core_clk`` 941 ps, ``pclk`` 10 ns
``mbist``    0              0            as ``func``, with the BIST collars
                                         selected by their own registers
``shift``    1              1            both clocks at 10 ns
``capture``  1              0            both clocks at 10 ns
===========  =============  ===========  ========================================

``test_mode`` selects the raw reset pins in place of the synchronizers, so in
the scan modes the reset pins act directly on the flops. You must hold
``test_mode`` and ``scan_en`` at 0 in functional and MBIST operation. The
MBIST mode needs no pin, because software starts it over APB.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the slice's
registers, because the slice's SDC refers its input and output delays to a
register at that mean. ``core_clk`` reaches that mean 852.0 ps after the
pin at SS, so the chip's registers that face the slice should be clocked
about that late. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output is loaded with 10 fF.

=======================  ============================  ==================  ===================
ports                    clock                         func and mbist      shift and capture
=======================  ============================  ==================  ===================
ingress (``ing_*``)      ``core_clk``                  425 ps              5 ns
egress (``egr_*``)       ``core_clk``                  470 ps              5 ns
``stat_in``,             ``core_clk``                  380 ps              5 ns
``stat_out``
APB (``apb_*``)          ``pclk``                      5 ns                5 ns
``scan_in``,             ``core_clk``, and ``pclk``    94 ps, and 5 ns on  5 ns
``scan_out``             on chain 86                   chain 86
``core_rst_n``,          ``core_clk`` and ``pclk``     one period from     one period from
``presetn``              (ideal)                       the pin, no hold    the pin, no hold
                                                       check               check
=======================  ============================  ==================  ===================

The budget of every port in every mode, with the bound that sign-off holds
it to, is in ``doc/handoff/hpf_top_budgets.csv``. The partitions' budgets
(``hpf_lane_budgets.csv``, ``hpf_filter_budgets.csv``) are internal to the
slice and are given for a flat analysis of it.

Ingress and egress
------------------

The ingress bus carries at most one 64-byte beat a cycle, or 1.0625 billion
beats a second. At 400GbE, frames of 65 to 74 bytes take two beats each and
arrive faster than that (for 65-byte frames, 588 Mpps or 1.18 billion beats
a second). The slice then holds ``ing_tready`` low, so the MAC must buffer
such a run of frames.

Every packet leaves on egress, dropped ones too, and the capture engine acts
on ``egr_verdict`` and ``egr_tag``, which are valid from the first beat.

Statistics bus
--------------

The neighbouring slice's 264-bit bus crosses this slice from south to north
on ``core_clk`` through two register stages, so ``stat_out`` follows
``stat_in`` by exactly 2 cycles. The stages have no reset, and
``stat_out`` is unknown for two cycles after power-up. Both stations stand
in the release strip at the east end of the slice.

================  ============================  ==========================
station           place (um)                    run
================  ============================  ==========================
``u_stat_south``  x = 565 to 664, y = 3 to 17   hpf_top-r22
``u_stat_north``  x = 565 to 664, y = 314 to    hpf_top-r22
                  331
================  ============================  ==========================

The wires between the two stations cross the full height of the slice in
one cycle. Both stations are on the top's scan chains.

Scan
----

The slice has 112 chains, each between ``scan_in[k]`` and ``scan_out[k]``,
stitched at the top as follows.

===========  ====================================  ===========  ===================
bits         chains                                length       clock
===========  ====================================  ===========  ===================
15:0         lane 0 (``u_lane0``)                  379 or 380   ``core_clk``
31:16        lane 1, same order as lane 0          379 or 380   ``core_clk``
47:32        lane 2, same order                    379 or 380   ``core_clk``
63:48        lane 3, same order                    379 or 380   ``core_clk``
79:64        filter (``u_filter``)                 395 or 396   ``core_clk``
111:80       top's own flops (all but chain 86)    443 or 444   ``core_clk``
86           top's APB bridge                      90           ``pclk``
===========  ====================================  ===========  ===================

These are 44,451 scan flops, and no chain is longer than 444 of the 450
allowed. The chain map ``doc/handoff/chain_map.tsv`` lists every chain with
its ports, length and inversion, and every flop in shift order from
``scan_in``. It is traced from the final netlists of hpf_lane-r10e,
hpf_filter-r17 and hpf_top-r30. Every scan flop is an ``SDFH`` cell that
shifts its inverted output, so a chain inverts the pattern when the
``inversion`` column is 1. Drive both clocks at 10 ns in ``shift`` and
``capture``. The shift simulation (``scripts/scan_shift.sh``) passes
through all 112 chains of these netlists.

Memory BIST status
------------------

The BIST runs March C- on all 26 macros at the core clock. Software starts
it by writing ``BIST_START`` (bit 1 of ``CONTROL``, 0x0004), polls
``BIST_DONE`` (bit 2 of ``STATUS``, 0x0008), and then reads ``BIST_FAIL`` at
APB byte address 0x000C, which holds one sticky fail bit for each macro.
Starting the BIST closes ingress and drains the slice, so egress must keep
taking beats. Software must reload the tables and set ``ING_ENABLE`` again
afterwards.

=======  ============================================  ====================
bits     macros                                        engine
=======  ============================================  ====================
3:0      packet buffer, ``u_buffer.u_ram0`` to 3       ``u_buffer.u_march``
6:4      lane 0: even header bank, odd header bank,    ``u_lane0.u_march``,
         extract actions                               passes 0 to 2
9:7      lane 1, same order                            ``u_lane1.u_march``
12:10    lane 2, same order                            ``u_lane2.u_march``
15:13    lane 3, same order                            ``u_lane3.u_march``
23:16    filter rule ways 0 to 7                       ``u_filter.u_way_march``
25:24    filter action macros 0 and 1                  ``u_filter.u_action_march``
=======  ============================================  ====================

The macro map ``doc/handoff/bist_map.csv`` gives each macro's instance, its
collar engine, its fail bit and the register address. It is generated from
the RTL by ``scripts/bist_map.py``, which also checks it against the
elaborated design. March C- on every macro takes 2,567 cycles (bench run
``mbist``).

Power
-----

The slice's supply pins are the top grid's M9 straps, one pair of VDD and
VSS straps every 25 um across the width of the slice. Each strap is 1.6 um
wide and runs north to south from y = 2.151 to 332.109 um. The chip's bumps
must land on these straps. The specification models the chip's supply as
bumps under 16 um pads, with each rail's bumps 50 um apart. Below M9 the top
grid has an M8 mesh at the same pitch, M6 and M7 straps, and M1 and M2 rails.
It reaches the partitions' M5 straps (0.12 um wide, 5.4 um pitch for each
rail) from M6, and the packet buffer's M4 pins from M5.

The static drop limit of 2% on each rail is shared between the levels,
because their drops add. The top is judged fed at the bump array of the
specification (``signoff/hpf_top.bumps.toml``, written from the routed
database by ``scripts/bump_sources.py``): VDD bumps centred at x = 33.16 +
50i, y = 8.16 + 50j um and VSS bumps 25 um off in both directions, each pad
feeding its rail's M9 strap points under it.

==============  ==========  ======================================  ==============
level           share       measured                                run
==============  ==========  ======================================  ==============
``hpf_lane``    0.6%        0.38%                                   hpf_lane-r10e
``hpf_filter``  0.6%        0.44%                                   hpf_filter-r17
``hpf_top``     1.4%        0.90% VDD, 1.14% VSS                    hpf_top-r30
==============  ==========  ======================================  ==============

The top's grid has M8 straps every 6.25 um and M9 straps every 12.5 um,
both 2.0 um wide, and M5 pairs at the row ends beside the packet buffer
macros. Each
partition's own drop and the top's at its pins sum to at most 1.29%, the
filter's on VSS (``scripts/ir_split.py``). The grid's connection points for
the chip are the M9 straps, which are the slice's supply pins. The slice takes 286.3 mW on the bench's sustained
workload at TT (hpf_top-r30), of which each lane counts 29.39 mW and the
filter 74.41 mW from their own runs.

Estimates
---------

The fakeram7 macros have only typical timing and power views. Sign-off times
them with a 10% derate at every corner and adds the power that the
specification gives for each macro (3.0 mW for a 64x256, 6.0 mW for a
256x256, 1.0 mW for a 256x32 and 0.5 mW for a 64x28). Every slack on a path
that starts or ends at a macro, every power figure and the IR drop are
therefore estimates, and so are the slice's timing views.

Status
------

The design is not signed off. The views delivered today are those of the
runs above, and their RTL has two defects of the top's own logic that the
current RTL mends. A read in flight when ``core_rst_n`` falls can complete
with ``apb_pslverr`` low and zero data. With ``ING_ENABLE`` cleared while
the slice discards the rest of a packet that a core reset cut, the ingress
port can close before that packet's ``tlast``. Views of the current RTL
follow once its top is signed off, and the README's sign-off status gives
how far its layout has come. The verdicts of the delivered runs:

==============  =======  ==================================================  ==============
level           verdict  misses                                              run
==============  =======  ==================================================  ==============
``hpf_lane``    PASS     none                                                hpf_lane-r10e
``hpf_filter``  PASS     none                                                hpf_filter-r17
``hpf_top``     FAIL     hold -3.0 ps; 208 pins over 320 ps                  hpf_top-r30
==============  =======  ==================================================  ==============

At the top, setup is met by 6.3 ps and hold by 4.3 ps, the port skew is
46.1 ps against 47.05 ps, and ``levels`` passes, all timed through the
partitions' earlier views. Those views held every input check at 37 ps of
input slew and gave their pins no slew limit. Through the corrected views
(input checks tabled over the transition, each pin limited to 320 ps), the
same database fails: hold -3.0 ps at FF on 27 endpoints into the filter's
``fv_data`` inputs, and 208 pins over the slew limit at SS, most of them the
header buses to the upper lanes, which detour in the channels beside the
lower lanes (worst ``u_lane3/hdr_data[9]``, 933 ps). Flat timing
(``scripts/flat_timing.sh``) passes every mode at SS and fails hold at FF by
2.0 ps on 26 endpoints at the same filter inputs. Keep this in mind if you
time the slice through its views. The partitions' clock insertion is within
38.7 ps of the top's mean at both corners against 47 ps allowed
(``scripts/port_clock.sh``, earlier views).
