Arauca-HPF specification
========================

Arauca-HPF is the header parse and filter slice of the network tap chip.
One slice serves one 400GbE port. It takes packets from the MAC as a 512-bit
AXI4-Stream at one beat per cycle, parses the first 256 bytes of each packet
in one of four parser lanes, looks the resulting key up in a hashed rule
table, and releases every packet to egress in arrival order with a verdict
and a 16-bit tag. What is seen at the ports and registers is given in the
Arauca-HPF interface document, and this document describes the structure
that produces it.

The slice is built in ASAP7 as a top level, ``hpf_top``, with two hardened
partitions: the parser lane ``hpf_lane``, placed four times, and the filter
``hpf_filter``. The core clock ``core_clk`` runs at 1.0625 GHz (941 ps).

Data flow
---------

=================  =========  ================================================
unit               level      function
=================  =========  ================================================
ingress            top        registers each beat, discards beats after a
                              core reset up to the first ``tlast``, closes
                              at a packet boundary when disabled
dispatcher         top        gives each packet a 6-bit ID from a pool of 64,
                              picks a lane with a free slot (round robin),
                              sends the first four beats to it and every beat
                              to the packet buffer
packet buffer      top        four ``fakeram7_256x256`` as 256 rows of 1,024
                              bits, written on even cycles, read on odd ones
parser lane        lane       header stack, two-context parse loop, transition
                              table, extraction into a 32-byte field vector
filter             filter     key build, hash, rule compare, action lookup
release            top        verdict table, in-order release through a
                              three-row queue and the egress register
statistics         top        two register stages between ``stat_in`` and
                              ``stat_out``, without reset
APB bridge         top        APB slave on ``pclk``, four-phase request and
                              acknowledge to the core domain, config bus
MBIST              all        March C- engines in every partition instance
                              and one for the packet buffer
=================  =========  ================================================

Packet buffer rows
~~~~~~~~~~~~~~~~~~

A row holds two beats. The first half is the beat that reached the writer
in the odd cycle before the write, and the second half is the beat that
reached it in the even cycle of the write. Either half can be empty, and
each half has a valid bit and a ``tlast`` bit in flops beside the buffer.
The writer writes a row in every even cycle in which at least one half is
filled, so a beat never waits for a partner and the last packet before a gap
or a BIST start always reaches the buffer. Release reads rows in order, each
once, and skips empty halves. The buffer therefore holds between 256 and 512
beats. The last beat's byte count is kept per packet ID.

Release
~~~~~~~

Release reads a row on an odd cycle only when the three-row queue ahead of
the egress register has a free row for it, counting reads in flight, so a
row is never read before there is space for it. The queue is filled without
waiting for verdicts, so the head packet's first beat is waiting when its
verdict arrives. The egress register is a pair of entries that are written
in turn and read in turn. A beat moves into the pair when an entry is free
at the start of the cycle and its packet's verdict is in the verdict table
or in the release's input register in that cycle. ``egr_tready`` moves only
the read pointer and the entry count, and not the load of 600 data bits, so
the port's late arrival does not limit the cycle. With ``egr_tready`` held
high one entry is in use and a beat moves every cycle. The 64-entry verdict table is
indexed by packet ID. An entry, and the packet's ID, are freed when the
packet's last beat is taken by egress.

Lane
----

Each lane has a header stack of 16 slots in two ``fakeram7_64x256`` (even
and odd 32-byte word banks), so that slot ``s`` holds packet bytes
``64b + 0..31`` at even-bank row ``4s + b`` and ``64b + 32..63`` at odd-bank
row ``4s + b``. A header window at offset ``32k`` reads even-bank row
``4s + ceil(k/2)`` and odd-bank row ``4s + floor(k/2)``.

Both banks share one port schedule. In each cycle the port does one of
these:

* a header write, which has first priority
* a read for context A or B
* a write of the extract-action macro (``fakeram7_64x28``), in a cycle where
  it is not read, or first after waiting 16 cycles
* a BIST access

A header step takes two cycles for its context. In the read cycle the window
and the extract action are read, and the window is aligned by ``o mod 32``
into the aligned-header register. In the match cycle the transition table is
searched, the length and next offset are computed, and the next row
addresses go through the port mux to the macro address pins. The two
contexts alternate, so each lane starts a packet every six cycles with
five-step minimum-size packets.

A finished context holds its field vector until the lane has a credit for
the filter's queue. Each lane has two credits, returned by the filter one at
a time as its queue entries are taken.

Filter
------

======  ===================================================================
stage   work
======  ===================================================================
F0      one queue of two field vectors per lane, round-robin arbitration
        between the four lanes and the config writer
F1      key select, key register
F2      hash, bucket register copied beside each way macro
F3, F4  rule macro read, read data captured beside each macro
F5      masked compare of each way beside its macro, match bits registered
F6      priority, action index register
F7, F8  action macro read and capture, verdict and tag to the top
======  ===================================================================

A configuration write takes a slot at F0 when no lookup is waiting, or
first after waiting 16 cycles, and travels down the pipeline so that it
meets each table in the stage that reads it.

Partition interfaces
--------------------

Every partition port is in the ``core_clk`` domain and is registered inside
the partition on both inputs and outputs, apart from the scan ports and
``scan_en``.

``hpf_lane``
~~~~~~~~~~~~

========================  =====  ===============================================
port                      dir    function
========================  =====  ===============================================
``core_clk``              in     clock
``core_rst_n``            in     synchronous reset from the top's pipeline
``scan_en``               in     scan enable, test enable of clock gates
``scan_in[15:0]``         in     scan chains
``scan_out[15:0]``        out    scan chains
``hdr_valid``             in     header beat
``hdr_first``             in     first beat of a packet
``hdr_tlast``             in     the packet ends in this beat
``hdr_bytes[6:0]``        in     bytes of the packet in this beat, 0 to 64
``hdr_id[5:0]``           in     packet ID, with the first beat
``hdr_data[511:0]``       in     beat data
``slot_free``             out    one slot freed, a pulse each
``fv_valid``              out    field vector, a pulse each
``fv_id[5:0]``            out    packet ID
``fv_status[2:0]``        out    status
``fv_data[255:0]``        out    field vector, byte ``i`` in bits ``8i+7:8i``
``fv_credit``             in     one filter queue entry freed, a pulse each
``cfg_valid``             in     config write, a pulse each
``cfg_addr[9:0]``         in     lane word address
``cfg_wdata[31:0]``       in     write data
``cfg_done``              out    the write has taken effect, a pulse each
``bist_run``              in     high for the whole BIST run
``bist_done``             out    engine finished, high until ``bist_run`` falls
``bist_fail[2:0]``        out    even bank, odd bank, extract actions
``idle``                  out    no packet in the lane
========================  =====  ===============================================

The top sends at most four header beats per packet, and stops after the beat
with ``hdr_tlast``. It sends the first beat of a packet only to a lane for
which it holds a slot credit (16 after reset, one returned by each
``slot_free``).

``hpf_filter``
~~~~~~~~~~~~~~

=========================  =====  ============================================
port                       dir    function
=========================  =====  ============================================
``core_clk``               in     clock
``core_rst_n``             in     synchronous reset from the top's pipeline
``scan_en``                in     scan enable, test enable of clock gates
``scan_in[15:0]``          in     scan chains
``scan_out[15:0]``         out    scan chains
``fv_valid[3:0]``          in     field vector from lane ``l`` in bit ``l``
``fv_id[23:0]``            in     IDs, lane ``l`` in bits ``6l+5:6l``
``fv_status[11:0]``        in     statuses, lane ``l`` in bits ``3l+2:3l``
``fv_data[1023:0]``        in     vectors, lane ``l`` in bits ``256l+255:256l``
``fv_credit[3:0]``         out    queue entry of lane ``l`` freed
``vd_valid``               out    verdict, a pulse each
``vd_id[5:0]``             out    packet ID
``vd_verdict[1:0]``        out    verdict
``vd_tag[15:0]``           out    tag
``cfg_valid``              in     config write, a pulse each
``cfg_addr[12:0]``         in     filter word address
``cfg_wdata[31:0]``        in     write data
``cfg_done``               out    the write has taken effect, a pulse each
``bist_run``               in     high for the whole BIST run
``bist_done``              out    engine finished, high until ``bist_run`` falls
``bist_fail[9:0]``         out    ways 0 to 7, then action macros 0 and 1
``idle``                   out    no lookup in the filter
=========================  =====  ============================================

Memories and BIST
-----------------

The slice contains 26 SRAM macros. Each sits behind a wrapper in the common
RTL, and each has one bit in the ``BIST_FAIL`` register.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - level
     - use
     - instances
     - ``BIST_FAIL`` bits
   * - ``fakeram7_256x256``
     - 4
     - top
     - packet buffer
     - ``u_buffer.u_ram0`` to ``u_buffer.u_ram3``
     - 3:0
   * - ``fakeram7_64x256``
     - 4
     - lane
     - header stack, even bank
     - ``u_laneN.u_stack_even``
     - 4, 7, 10, 13
   * - ``fakeram7_64x256``
     - 4
     - lane
     - header stack, odd bank
     - ``u_laneN.u_stack_odd``
     - 5, 8, 11, 14
   * - ``fakeram7_64x28``
     - 4
     - lane
     - extract actions of 64 parse states
     - ``u_laneN.u_actions``
     - 6, 9, 12, 15
   * - ``fakeram7_64x256``
     - 8
     - filter
     - rule value and mask of one way
     - ``u_filter.g_way[w].u_way``
     - 16 + ``w``
   * - ``fakeram7_256x32``
     - 2
     - filter
     - actions of 512 rules
     - ``u_filter.g_action[a].u_action``
     - 24 + ``a``

``N`` is the lane number (0 to 3), ``w`` the way and ``a`` the action macro.
The lane bits are listed for lanes 0, 1, 2 and 3 in that order.

Collars
~~~~~~~

Every macro input is driven from a register beside the macro, or in the lane
from the port mux, which is functional logic. The BIST collar adds its input
ahead of those registers, so no test gate sits between a register and a
macro pin. Every read data bus goes straight into its first functional
register, and the BIST compares the output of that register. In the lane
the two banks share the aligned-header register, so the BIST forces the
alignment to zero and tests one bank at a time through it. The extract-action
macro has its own capture register, but it shares the lane's one engine and
is tested in a third pass after the two banks.

Test time
~~~~~~~~~

March C- makes ten operations on each word: w0 ascending, r0 w1 ascending,
r1 w0 ascending, r0 w1 descending, r1 w0 descending and r0 in either order.
An engine makes one operation per cycle, so a pass over ``N`` words takes
``10N`` cycles. Each engine spends one cycle leaving idle, and each pass
ends with three cycles in which the last reads reach the compare. A
partition registers ``bist_run`` on its way in and ``bist_done`` on its way
out, which adds two cycles. The table counts from the first cycle in which
``bist_run`` is high to the first cycle in which ``bist_done`` is high.

=======  ==========================================  =====  ======  ==========================  ======
level    macros tested by one engine                 words  passes  arithmetic                  cycles
=======  ==========================================  =====  ======  ==========================  ======
top      four packet-buffer macros together          256    1       1 + (2,560 + 3)             2,564
lane     even bank, then odd bank, then actions      64     3       2 + 1 + 3 x (640 + 3)       1,932
filter   eight rule ways together                    64     1       2 + 1 + (640 + 3)           646
filter   two action macros together                  256    1       2 + 1 + (2,560 + 3)         2,566
=======  ==========================================  =====  ======  ==========================  ======

All engines start in the same cycle. The filter raises ``bist_done`` when
both of its engines have finished, at cycle 2,566. The BIST controller sees
the last ``bist_done`` one cycle later and counts every cycle in which
``bist_run`` is high, so ``BIST_CYCLES`` reads exactly 2,567 after every BIST,
against the specification's limit of 20,000 core cycles. The count does
not include the drain ahead of the test. The lanes are not on this path, so
the order of their passes shows only in the lane's own count of 1,932. Had
the extract actions been tested beside the even bank, the lane would finish
after 1,289 cycles.

Drain and ingress
~~~~~~~~~~~~~~~~~

Writing ``BIST_START`` clears ``ING_ENABLE``. The enable bit closes ingress
only after the beat with ``tlast``, so a packet in progress enters whole and
leaves normally. Writes of 1 to ``ING_ENABLE`` are ignored while a BIST is
pending or running. The slice then waits in hardware until the packet
buffer, the lanes, the filter and the verdict table are empty, clears every
transition entry's valid bit and every rule valid bit, and only then hands
the macros to the engines. With egress taking a beat in every cycle the
drain takes at most the buffer's 512 beats plus two cycles for each
remaining beat of the packet in progress on ingress. With egress stalled it lasts until egress resumes, so
the limit applies to a BIST started in an idle slice. Ingress stays closed
after the BIST until you have reloaded the tables and set ``ING_ENABLE``.

BIST simulation
~~~~~~~~~~~~~~~

``tb/hpf_bist_tb.sv`` starts one BIST over APB in an idle slice, polls
``STATUS`` until ``BIST_DONE`` sets, and reads ``BIST_FAIL`` and
``BIST_CYCLES``. It checks every macro's bit and requires the exact counts
of the table above, both in ``BIST_CYCLES`` and at the ``bist_run`` and
``bist_done`` ports of each partition instance. Those ports exist in the
RTL and in the netlists, so the same bench runs on both. Every flop and
memory starts at a random value. ``scripts/bist_sim.sh`` builds it with
Verilator and runs it twice, once clean and once with a stuck-at-1 bit in
the extract actions of lane 2 (``+sram_fault=u_lane2.u_actions``, which the
macro models in ``tb/models`` read). The second run must fail bit 12 of
``BIST_FAIL`` and no other, and exactly one macro model must report the
fault.

=================  ======================================================
command            design
=================  ======================================================
``make bist-rtl``  RTL, then the wrong-length cases in ``tests/cases/bist``
``make bist-sim``  final netlists of the main runs: the top with the lane
                   and filter netlists inside, and cell models built from
                   the slow-corner Liberty files
=================  ======================================================

The cases apply a patch to a copy of the RTL. In ``actions_with_even_bank``
the lane tests its extract actions beside the even bank, as an earlier
revision of this section described, and the bench must refuse the four
lane counts of 1,289 cycles while ``BIST_CYCLES`` still reads 2,567. In
``count_from_one`` ``BIST_CYCLES`` starts at 1, and the top-level
testbench's ``mbist`` run must fail on the count of 2,568.

Both views give the same result. The netlist run reads the final netlists
of hpf_top-r22, hpf_lane-r9 and hpf_filter-r16. Its Verilator build takes
about 7 minutes and 3.5 GB, and each run about a second.

=========================  ======================  ===========  ======  ======
run                        ``BIST_FAIL``           BIST_CYCLES  lanes   filter
=========================  ======================  ===========  ======  ======
RTL, clean                 0                       2,567        1,932   2,566
RTL, lane 2 actions        bit 12 alone            2,567        1,932   2,566
netlists, clean            0                       2,567        1,932   2,566
netlists, lane 2 actions   bit 12 alone            2,567        1,932   2,566
=========================  ======================  ===========  ======  ======

Clocks, resets and modes
------------------------

``core_clk`` enters on the north edge and drives the top's registers and
macros and the clock pins of the five partition instances. Each partition
builds its own tree. ``pclk`` drives only the APB bridge.

Each reset is synchronized on both edges by two flops of its own clock, so
assertion as well as release happens at a clock edge. The core reset then
passes two more top-level stages. The second drives every partition's
``core_rst_n`` port, and each partition registers it once more before use.
The top's own core logic takes its reset from a stage at the same depth, so
the whole core domain enters and leaves reset on one edge, five cycles after
``core_rst_n`` is sampled low. ``ing_tready`` and ``egr_tvalid`` are gated by
that stage's output, a register, so they change only at clock edges. No flop
has an asynchronous reset. In ``shift`` and ``capture`` modes ``test_mode``
selects the raw reset pins in place of the synchronizer outputs.

Reset of each domain
~~~~~~~~~~~~~~~~~~~~

The cycle counts seen at the ports are given in the Arauca-HPF interface
document, section Resets.

======================  ============================  ============================  ===============================
reset                   core domain                   APB bridge                    ports
======================  ============================  ============================  ===============================
``core_rst_n`` alone    every packet is lost, tables  keeps running and ends every  ingress and egress close at a
                        and BIST results return to    access with                   clock edge, ingress discards
                        their reset values            ``apb_pslverr``               up to the first ``tlast`` after
                                                                                    release, statistics bus flows
``presetn`` alone       runs on, and drops or         ends the access in progress,  traffic and statistics bus
                        finishes the access that      a cut write may or may not    are not affected
                        was in flight                 take effect
both                    as for ``core_rst_n`` alone   ends the access in progress,  as for ``core_rst_n`` alone
                                                      then ends accesses with
                                                      ``apb_pslverr`` as under a
                                                      core reset
======================  ============================  ============================  ===============================

The two resets can be asserted and released in either order. Each must meet
its own minimum length.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The core reset must reach the APB bridge on ``pclk`` so that a transfer in
flight is ended with ``apb_pslverr``, and the bridge must see it for at least
one cycle after its two-flop synchronizer: four ``pclk`` cycles. In core
cycles it must cover the synchronizer (2), the reset pipeline (3), the
credit and slot counters, which reload in one cycle, and a four-phase
handshake with the bridge (up to 40 cycles at the ``pclk`` to ``core_clk``
ratio of 10.6). The minimum of 48 core cycles and 4 ``pclk`` cycles covers
both. The APB reset must cover its own synchronizer and the core side's
synchronizer of the request (two core cycles), which four ``pclk`` cycles do.

Modes
~~~~~

==========  =============  ===========  =======================================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  =======================================
func        0              0            ``core_clk`` 941 ps, ``pclk`` 10 ns
mbist       0              0            as func, BIST collars selected
shift       1              1            both clocks 10 ns
capture     1              0            both clocks 10 ns
==========  =============  ===========  =======================================

Test
----

Scan flops (``SDFH``) are swapped in for the plain flops after synthesis by
the project's scan script, which also stitches the chains. A chain holds at most 450 flops, never mixes the two clock domains, and never
ends on a synchronizer's first stage, because that flop must drive nothing
but the second stage. Every clock gate takes its test enable from
``scan_en``, and in the scan modes ``test_mode`` selects the raw reset pins.

The chain counts are fixed in the common package, so the ports are known
before synthesis.

===============  ======  ===============  ======================
level            chains  flop capacity    top ``scan_in`` bits
===============  ======  ===============  ======================
lane 0           16      7,200            15:0
lane 1           16      7,200            31:16
lane 2           16      7,200            47:32
lane 3           16      7,200            63:48
filter           16      7,200            79:64
top (own flops)  32      14,400           111:80
total            112     50,400           111:0
===============  ======  ===============  ======================

``scan_out`` uses the same bit assignment. The counts were set from the first synthesis of each level (lane 6,109
flops, filter 6,337, top 12,166; see the run records), because the first
estimate of about 36,000 flops for the slice left the lane and the top short
of chains. The ``pclk`` flops of the APB bridge form a chain of their own
among the top's chains.

Budgets
-------

Verdict latency
~~~~~~~~~~~~~~~

The latency is counted in ``core_clk`` edges, from the edge at which
ingress accepts a packet's first beat to the edge at which egress takes that
beat with ``egr_tready`` high, for a packet sent into an idle slice. The
worst case that bench run ``latency`` measures by this count is 39 cycles,
for eight-step packets of 193 and 256 bytes, against the specification's
limit of 40 cycles.

================================================  ===========  ============
part                                              64 bytes,    256 bytes,
                                                  five steps   eight steps
================================================  ===========  ============
ingress, dispatch and top station                 3            3
header writes ahead of the first read             1            4
header steps, two cycles each                     10           16
field vector out and transport (one top station)  2            2
filter, queue register to verdict register        10           10
release input register and egress register        2            2
register stages                                   28           37
================================================  ===========  ============

The table counts the register stages on the path. They come to two cycles
fewer than the count above, by which bench run ``latency`` measures 30 and
39 cycles for these two packets.

Throughput
~~~~~~~~~~

A lane spends one port cycle on the header write of a minimum-size packet
and one on each header step, and at full load its port is busy in every
cycle.

=============  =====================  ======================  ==========
header steps   port cycles a packet   packets a cycle (x4)    Mpps
=============  =====================  ======================  ==========
five           6                      0.667                   708
six            7                      0.571                   607
=============  =====================  ======================  ==========

Minimum-size 400GbE traffic is 595 Mpps (64 bytes plus 20 bytes of preamble
and gap), or 0.56 packets a cycle at 1.0625 GHz. The specification's targets
are at least 666 packets per 1,000 cycles with five steps and at least 560
with six. Frames with seven or more steps are parsed at a lower rate under
backpressure. The rates are sustained averages over a long run with the
lanes busy; a single window of 1,000 cycles can hold a few packets fewer.

Release rate
~~~~~~~~~~~~

Release reads one row of two beats every two cycles, which matches egress
at one beat a cycle. A read decided in cycle ``t`` loads the address
register beside the macros at the next edge, the macros sample it one edge
later, and the row is captured at edge ``t + 3``. Its two beats move to the
egress register at edges ``t + 4`` and ``t + 5``, so a row is held for five
cycles from its reservation. With a read every two cycles, three rows keep
egress busy, where two would carry only four beats in six cycles.

Field vector credits
~~~~~~~~~~~~~~~~~~~~

A field vector travels from the lane output register through a top station
to the filter queue, and its credit returns from the filter's credit
register through a top station to the lane input register, five cycles in
all when the entry is taken at once. An entry waits at most four cycles at F0 (three other lanes and one
configuration slot), so a credit returns within nine cycles. Two entries per
lane carry two vectors in nine cycles, against one vector per six cycles on
average from a lane and at most two in close succession. A third vector
that follows closely waits in its context for a credit.

Packet IDs and buffer
~~~~~~~~~~~~~~~~~~~~~

A packet holds its ID from its first beat until egress takes its last beat.
Without egress backpressure, and when packets arrive no faster than the
lanes parse them, at most 0.667 x 36 = 24 packets hold an ID. The
buffer takes at most one row every two cycles, so at most 18 rows are
written during the longest walk, and the release queue holds three more.
Under egress backpressure the rest of both fills up, and ingress closes when
no ID is free or fewer than two rows are free. The IDs run out first for
packets shorter than eight beats (64 x 8 = 512 beats), and the buffer for
longer ones, which it absorbs for at least 460 cycles at the full ingress
rate.

SRAM timing
~~~~~~~~~~~

The fakeram views are characterized at the typical corner only (218 ps
clock to read data, 50 ps setup). Every macro is timed with a 10% cell
derate at the slow corner, which gives 240 ps and 55 ps, and slack on SRAM
paths is an estimate.

==================  ==========================================  ========
cycle               arithmetic                                  budget
==================  ==========================================  ========
lane read cycle     941 - 28 uncertainty - 240 read data        673 ps
lane match cycle    (941 - 28 - 55 setup) x 0.95 OCV            815 ps
==================  ==========================================  ========

The read-cycle budget runs from the macro's read data to the aligned-header
register and covers the bank swap, the alignment by ``o mod 32`` and the
register's setup. The match-cycle budget runs from the aligned-header
register to the macro address pins and covers the key select, the 32-entry
compare and priority, the length adder and the port mux. It is the lane's
critical path. In the filter the bucket register copies
beside each way macro leave only wire between a register and the macro
pins, and the read data is captured beside the macro.

Floorplan
---------

The floorplan follows the data from west to east. Ingress pins are on the
west edge, egress pins on the east edge, ``stat_in`` on the south edge and
``stat_out`` on the north edge, with the APB, clock, reset and test pins on
the north edge. The die is about twice as wide as it is tall.

Placement
~~~~~~~~~

A thin top-level strip along the west edge holds the ingress registers and
the dispatcher. The four lanes stand in a 2 x 2 array east of it. Each lane
is at least 112 um wide and at most 94 um tall, so the array with its
channels is about 236 x 200 um. Every lane is placed in R0 or MX, so that
one pin order and one constraint set serve all four. The header bus enters
each lane on its west edge and the field vector leaves on its east edge.
The west pair's field vectors cross the east pair on M6.
The header bus station has one copy for each lane, which the placer puts
near that lane's header pins. No station register drives the pins of two
lanes. The four copies register the dispatch register on the
same edge, so every lane sees the bus one station from the dispatcher.

Inside the lane the macros sit along the south edge, so nothing blocks the
flow from west to east, which has only M5 above a macro. The two
header-stack macros face each other with their pins towards the logic
between them. That gap must be at least 45 um wide, because their 1,040
signals can leave it only northward on M3 and M5, so the pair takes
2 x 33.25 + 45 = 111.5 um of the lane's width. The extract-action macro
stays outside the gap, in the south-east corner, with the odd stack beside
it. The header and field-vector pins stand only where no macro is behind
them.

The filter follows the lanes. Its eight way macros stand in two columns of
four with their pin edges facing a central logic column, which also holds
the two action macros. The field-vector pins are on the filter's west edge.
F0 and F1 (port registers, queues, arbitration and key select) sit in a
strip of 24 um west of the west macro column, because that column blocks M1
to M4 and only M5 crosses it. A 10 um strip could not hold the queues'
2,120 registers. Only the key and its tags (about
140 signals) pass round the ends of the column to the centre. The two action
macros stand side by side on the south edge of the logic column. The verdict
leaves on the east edge. Above eight ways two columns grow too tall for the
die (six macros stand 6 x 46.8 = 281 um at twelve ways), so the filter then
uses four columns of three macros around two logic columns, with the key
fed to both.

A top-level strip east of the filter holds the release logic, the two
statistics stations (one in the southern third, one in the northern third)
and the four packet-buffer macros, whose pins face the release logic beside
the egress pins. The 512-bit payload bus from the dispatcher to the packet
buffer runs on M6 over the partitions, with repeater banks and one pipeline
station in the channels. Plain channels between partitions are at most
12 um wide.

Macro areas
~~~~~~~~~~~

======================  ==============  ==========  ================
macro                   size (um)       area (um2)  per level
======================  ==============  ==========  ================
``fakeram7_64x256``     33.25 x 46.8    1,556       lane 2, filter 8
``fakeram7_64x28``      14.63 x 6.0     88          lane 1
``fakeram7_256x256``    33.25 x 84.0    2,793       top 4
``fakeram7_256x32``     8.36 x 42.0     351         filter 2
======================  ==============  ==========  ================

The macros take 3,200 um2 in each lane, 13,150 um2 in the filter and
11,170 um2 in the top.

Outline
~~~~~~~

Utilization counts standard cells, tap cells and macros over the core area.
It starts at 54% in the lane and 52% in the filter. Each partition core is
derived from the area that its first synthesis measured, with the scan flops
swapped in and the taps of the floorplan added::

    core area = (cell area + macro area) / utilization

The lane is as tall as the floorplan allows (94 um), so its width follows from
its area. The filter's height is set by its two columns of four way macros
(4 x 46.8 = 187.2 um and the rows around them), so its width follows from its
area. Every outline is on the site grid (0.054 um by 0.27 um), and each core
keeps 0.54 um (2.16 um at the top) from the die edge.

=========  ==========  ===============  ===========  ============  ================
level      cells       cells + taps +   utilization  core area     die (um)
                       macros (um2)                  (um2)
=========  ==========  ===============  ===========  ============  ================
lane       39,844      8,675            54%          16,150        174.96 x 93.96
filter     30,504      17,743           52%          33,749        166.32 x 204.12
=========  ==========  ===============  ===========  ============  ================

The cell counts and areas are from the synthesis and floorplan of runs
hpf_lane-r5 and hpf_filter-r4 (runs/runs.csv). The filter's floorplan gives
53% because its queue entries became plain enable registers after the
outline was set; the difference is within the row grid.

The top's width is the row of blocks from west to east, with plain channels
of 10.8 um (the limit is 12 um)::

    width = 2.16 + 16.2 + 174.96 + 10.8 + 174.96 + 10.8 + 166.32 + 10.8
            + 33.25 + 32.64 + 33.25 + 2.16 = 668.30 um

These terms are the core margin, the ingress strip, two lanes and the
channel between them, the channel to the filter, the filter, the channel to
the packet buffer, and the packet buffer's two macro columns with the
release strip between them. The die is twice as wide as it is tall, so::

    height = 668.30 / 2 = 334.15 um, or 334.26 um on the row grid

The die is 668.30 x 334.26 um (223,387 um2). The lane array (360.7 x
198.7 um) and the filter (204.1 um tall) stand centred on the core height,
and the rows north and south of them hold the top's own logic, the
statistics stations and the repeaters of the buses that cross the slice.
The partitions and the packet buffer take 99,709 + 11,172 = 110,881 um2
of the 219,074 um2 core, so the top's own cells start at about 3% of the
core and the core as a whole at about 54%.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===============  ====================================================
level      signal layers    power grid
=========  ===============  ====================================================
lane       M1 to M5         M1 and M2 rails, M5 straps, supply pins on M5
filter     M1 to M5         M1 and M2 rails, M5 straps, supply pins on M5
top        M1 to M7         M1 and M2 rails, M6 and M7 straps, M8 and M9 mesh
                            reaching the partitions' M5 pins through via stacks
=========  ===============  ====================================================

Supply enters from the chip's bump array, which is modelled as sources under
16 um pads. In die coordinates the VDD bumps are centred at x = 33.16 + 50i um
and y = 8.16 + 50j um, and the VSS bumps at x = 8.16 + 50i um and
y = 33.16 + 50j um, for any integers i and j. Each rail's bumps are thus 50 um
apart, the two arrays form a checkerboard, and every bump sits on a crossing
of an M8 and an M9 strap pair. A pad that crosses the die edge is cut there.
Each pad feeds its own rail at the points of that rail's M9 straps under it,
at most 2 um apart.

IR drop
~~~~~~~

The static drop limit of 2% on each rail is shared as 0.6% inside a
partition and 1.4% on the top grid, because the drops of the two levels
add.
Macros are taken at 3.0 mW (64x256), 6.0 mW (256x256), 1.0 mW (256x32) and
0.5 mW (64x28). The packet-buffer column is the densest area, at about
1.7 W/mm2 from its four 6 mW macros alone, which is close to what the top's
share allows with this bump pattern, so the top grid is analysed there
first.
