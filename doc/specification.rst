Arauca-HPF specification
========================

Arauca-HPF is the header parse and filter slice of the network tap chip.
One slice serves one 400GbE port. It takes packets from the MAC as a 512-bit
AXI4-Stream at one beat per cycle, parses the first 256 bytes of each packet
in one of four parser lanes, looks the resulting key up in a hashed rule
table, and releases every packet to egress in arrival order with a verdict
and a 16-bit tag. What is seen at the ports and registers is given in the
Arauca-HPF interface document. This document gives the structure that
produces it: units, pipelines, memories, clocks and resets, test, floorplan
and budgets.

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
MBIST              all        one March C- engine for each partition instance
                              and one for the packet buffer
=================  =========  ================================================

Packet buffer rows
~~~~~~~~~~~~~~~~~~

A row holds two beats: the first half is the beat that reached the writer
in the odd cycle before the write, the second half the beat that reached it
in the even cycle of the write. Either half can be empty, and each half has
a valid bit and a ``tlast`` bit in flops beside the buffer. The writer writes
a row in every even cycle in which at least one half is filled, so a beat
never waits for a partner and the last packet before a gap or a BIST start
always reaches the buffer. Release reads rows in order, each once, and skips
empty halves. The buffer therefore holds between 256 and 512 beats. The last
beat's byte count is kept per packet ID.

Release
~~~~~~~

Release reads a row on an odd cycle only when the three-row queue ahead of
the egress register has a free row for it, counting reads in flight, so a
row is never read before there is space for it. The queue is filled without
waiting for verdicts, so the head packet's first beat is waiting when its
verdict arrives. A beat moves to the egress register when the register is
empty or being emptied and its packet's verdict is in the verdict table or
in the release's input register in that cycle. The 64-entry verdict table is
indexed by packet ID; an entry, and the packet's ID, are freed when the
packet's last beat is taken by egress. Two beats per two cycles leave at the
full rate, so the release sustains one beat per cycle.

Lane
----

Each lane has a header stack of 16 slots in two ``fakeram7_64x256`` (even
and odd 32-byte word banks), so that slot ``s`` holds packet bytes
``64b + 0..31`` at even-bank row ``4s + b`` and ``64b + 32..63`` at odd-bank
row ``4s + b``. A header window at offset ``32k`` reads even-bank row
``4s + ceil(k/2)`` and odd-bank row ``4s + floor(k/2)``.

Both banks share one port schedule. In each cycle the port does one of:
a header write (first priority), a read for context A or B, a write of the
extract-action macro (``fakeram7_64x28``, in a cycle where it is not read,
or first after waiting 16 cycles), or a BIST access. A header step takes two
cycles for its context: the read cycle, in which the window and the extract
action are read and the window is aligned by ``o mod 32`` into the
aligned-header register, and the match cycle, in which the transition table
is searched, the length and next offset are computed, and the next row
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
``scan_in[11:0]``         in     scan chains
``scan_out[11:0]``        out    scan chains
``hdr_valid``             in     header beat
``hdr_first``             in     first beat of a packet
``hdr_tlast``             in     the packet ends in this beat
``hdr_bytes[6:0]``        in     bytes of the packet in this beat, 1 to 64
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

Clocks, resets and modes
------------------------

``core_clk`` enters on the north edge and drives the top's registers and
macros and the clock pins of the five partition instances. Each partition
builds its own tree. ``pclk`` drives only the APB bridge.

Each reset is synchronized on both edges by two flops of its own clock, so
assertion as well as release happens at a clock edge. The core reset then
passes two more top-level stages; the second drives every partition's
``core_rst_n`` port, and each partition registers it once more before use.
The top's own core logic takes its reset from a stage at the same depth, so
the whole core domain enters and leaves reset on one edge, five cycles after
``core_rst_n`` is sampled low. ``ing_tready`` and ``egr_tvalid`` are gated by
that stage's output, a register, so they change only at clock edges. No flop
has an asynchronous reset. In ``shift`` and ``capture`` modes ``test_mode``
selects the raw reset pins in place of the synchronizer outputs.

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
