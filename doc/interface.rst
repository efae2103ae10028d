Arauca-HPF interface
====================

Arauca-HPF sits between the MAC and the capture engine of one 400GbE port.
Every packet that you send into the ingress stream leaves on the egress
stream, in arrival order, unchanged, with a two-bit verdict and a 16-bit tag.
The verdict comes from parsing the first 256 bytes of the packet against a
state table and looking the resulting key up in a hashed rule table. You load
both tables, and run the memory BIST, over APB.

All times below are in cycles of ``core_clk`` unless ``pclk`` is named.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ======================================================
port                 dir    function
===================  =====  ======================================================
``core_clk``         in     core clock, 941 ps
``core_rst_n``       in     core reset, active low, any phase
``pclk``             in     APB clock, 10 ns, asynchronous to ``core_clk``
``presetn``          in     APB reset, active low, any phase
``test_mode``        in     1 in the scan modes, else 0
``scan_en``          in     scan shift enable, 0 outside shift
``scan_in[111:0]``   in     scan chain inputs
``scan_out[111:0]``  out    scan chain outputs
===================  =====  ======================================================

Ingress
~~~~~~~

The ingress port is an AXI4-Stream slave. Byte ``i`` of a beat is
``ing_tdata[8i+7:8i]`` and is qualified by ``ing_tkeep[i]``. Byte 0 of the
first beat is the first byte of the packet on the wire.

=====================  =====  ==================================================
port                   dir    function
=====================  =====  ==================================================
``ing_tvalid``         in     beat offered
``ing_tready``         out    beat accepted at the edge where both are high
``ing_tdata[511:0]``   in     64 bytes
``ing_tkeep[63:0]``    in     byte qualifiers
``ing_tlast``          in     last beat of a packet
=====================  =====  ==================================================

Every beat other than the last must have all ``tkeep`` bits set. The slice
takes the length of a packet from its beat count and from the last beat's
``tkeep``: the last beat holds ``n`` bytes, where ``n`` is one more than the
index of its highest set ``tkeep`` bit (0 when no bit is set). A non-last
beat counts as 64 bytes whatever its ``tkeep``. The slice forwards the data
of every beat unchanged and presents a normalized ``tkeep`` on egress (see
below), so ``tkeep`` gaps are not carried through.

``ing_tready`` is high unless one of these holds:

* the core domain is in reset (after it, beats up to the next ``tlast`` are
  accepted and discarded, see Resets);
* the ingress enable bit is clear and the previous accepted beat had
  ``tlast`` set (the port closes only at a packet boundary);
* the next beat would be the first of a packet and no packet ID is free, or
  no lane has a free header-stack slot;
* the packet buffer has fewer than two free rows.

While the ingress enable bit is clear in the middle of a packet,
``ing_tready`` is high only in every other cycle, so the rest of the packet
enters at half rate and the port closes right after its ``tlast``. The rest
of a packet that the slice discards after a core reset is taken the same way.
A core reset does not change whether the port is inside a packet: after a
reset that cut a packet, the port stays open at half rate for the rest of
that packet even when the enable bit is cleared before the rest arrives.
After power-up the port does not know whether the MAC is inside a packet
until it has accepted a beat, so an enable bit cleared before the first
accepted beat can leave the port open at half rate until it has accepted a
beat with ``tlast``.

``ing_tready`` is a register output and does not depend on ``ing_tvalid``
in the same cycle. It therefore reacts to the last two conditions one
cycle late, and up to two accepted beats can wait in the ingress stage until
an ID, a slot or buffer rows are free. With egress stalled, for example, the
slice holds 64 packets and accepts the first beats of at most two more.

Egress
~~~~~~

The egress port is an AXI4-Stream master.

======================  =====  =================================================
port                    dir    function
======================  =====  =================================================
``egr_tvalid``          out    beat offered
``egr_tready``          in     beat taken at the edge where both are high
``egr_tdata[511:0]``    out    64 bytes, as received on ingress
``egr_tkeep[63:0]``     out    all ones on non-last beats, ``n`` low ones on
                               the last beat
``egr_tlast``           out    last beat of a packet
``egr_verdict[1:0]``    out    0 drop, 1 forward, 2 copy to capture; 3, if
                               written in a table, is passed through
                               unchanged
``egr_tag[15:0]``       out    tag of the rule that matched, or the default
======================  =====  =================================================

Packets leave in the order in which their first beats were accepted.
``egr_verdict`` and ``egr_tag`` are valid with the first beat and hold the
same value on every beat of the packet. A dropped packet leaves too: the
capture engine acts on the verdict. Once ``egr_tvalid`` is high it stays high,
with the same beat, until the beat is taken. ``egr_tvalid`` can fall between
beats of one packet when the next beat is not yet in the slice.

Statistics bus
~~~~~~~~~~~~~~

===================  =====  ====================================================
port                 dir    function
===================  =====  ====================================================
``stat_in[263:0]``   in     neighbouring slice's statistics and timestamp bus
``stat_out[263:0]``  out    the same bus, two cycles later
===================  =====  ====================================================

``stat_out`` in cycle ``t + 2`` equals ``stat_in`` in cycle ``t``, in every
cycle, whatever the state of either reset. The two register stages have no
reset, so after power-up ``stat_out`` is unknown for two cycles.

APB
~~~

The APB port is an AMBA 3 APB slave on ``pclk``.

=======================  =====  ================================================
port                     dir    function
=======================  =====  ================================================
``apb_psel``             in     select
``apb_penable``          in     access phase
``apb_pwrite``           in     write
``apb_paddr[15:0]``      in     byte address, bits 1:0 ignored
``apb_pwdata[31:0]``     in     write data
``apb_prdata[31:0]``     out    read data, valid with ``apb_pready``
``apb_pready``           out    access complete
``apb_pslverr``          out    access refused, valid with ``apb_pready``
=======================  =====  ================================================

Every register lives in the core domain. An access crosses to ``core_clk``
and back, so it takes 4 to 8 wait states (``pclk`` edges of the access phase
at which ``apb_pready`` is low) when the core is idle. A write to a lane or
filter table waits for the table's port. The access completes only after the
write has taken effect, so every packet whose first beat is accepted after
``apb_pready`` sees it. Under full traffic every access, read or write, takes
at most 16 wait states. ``pclk`` may stop between accesses; traffic is not
affected.

An access that overlaps a core reset, from ``core_rst_n`` falling until 8
``core_clk`` cycles and 3 ``pclk`` cycles after it rises, can complete with
``apb_pslverr`` set and read zero, within 16 ``pclk`` cycles of its access
phase. It has no effect, except that a write in flight when ``core_rst_n``
fell may still have written a macro table, as a write cut by ``presetn`` can.
Every other access completes normally, and no other access sets
``apb_pslverr``.

Address map
-----------

==================  ===========================================================
byte address        contents
==================  ===========================================================
0x0000 to 0x00FF    slice registers
0x4000 to 0x4FFF    lane tables, written to all four lanes at once
0x8000 to 0xFFFF    filter tables
==================  ===========================================================

Table words are write-only and read as zero. Unmapped addresses read as
zero and ignore writes. Bits outside the fields listed are ignored on write.

Slice registers
~~~~~~~~~~~~~~~

=========  ===============  ======  ============================================
address    name             access  contents
=========  ===============  ======  ============================================
0x0000     ``ID``           RO      0x48504631
0x0004     ``CONTROL``      RW      bit 0 ``ING_ENABLE`` (reset 1), bit 1
                                    ``BIST_START`` (write 1 to start, reads 0)
0x0008     ``STATUS``       RO      bit 0 ``IDLE``, bit 1 ``BIST_BUSY``,
                                    bit 2 ``BIST_DONE``, bit 3 ``BIST_FAIL``
0x000C     ``BIST_FAIL``    RO      one fail bit per macro (see Memory BIST)
0x0010     ``BIST_CYCLES``  RO      core cycles of the BIST, from the start
                                    of the test after the drain to
                                    ``BIST_DONE``; counts up from zero while
                                    the test runs, and holds the last result
                                    otherwise
=========  ===============  ======  ============================================

``IDLE`` is 1 when the packet buffer, the lanes, the filter and the verdict
table hold no packet and ingress is at a packet boundary. While the slice
discards beats after a core reset it holds no packet, so ``IDLE`` reads 1 and
a BIST started then does not wait for the ``tlast``.

``STATUS.BIST_FAIL`` is the OR of the ``BIST_FAIL`` register. Writing 1 to
``BIST_START`` clears ``ING_ENABLE``, sets ``BIST_BUSY`` and clears
``BIST_DONE``, whatever the same write gives for ``ING_ENABLE``. While ``BIST_BUSY`` is set, writes of 1 to
``ING_ENABLE`` are ignored, and so is a second ``BIST_START``.

Lane tables
~~~~~~~~~~~

Word ``w`` of the lane space is at byte address ``0x4000 + 4 * w``.

==================  ===========================================================
word                contents
==================  ===========================================================
``e * 8 + 0``       transition entry ``e`` (0 to 31): bit 31 valid, bits 5:0
                    state, bits 13:8 next state
``e * 8 + 1``       entry ``e`` key value, bits 31:16 for key field 0 and
                    15:0 for key field 1
``e * 8 + 2``       entry ``e`` key mask, same layout
``e * 8 + 3``       entry ``e`` next key offsets: bits 4:0 field 0, 12:8
                    field 1
``e * 8 + 4``       entry ``e`` next length rule: bits 7:0 base, 12:8 byte,
                    18:16 shift, 21:20 scale, 31:24 mask
``e * 8 + 5..7``    unused
``0x100 + s``       extract action of state ``s`` (0 to 63), bits 27:0
``0x140``           start key offsets, layout as word 3
``0x141``           start length rule, layout as word 4
==================  ===========================================================

An extract action holds two commands, command 0 in bits 13:0 and command 1
in bits 27:14. A command has bit 13 enable, bits 12:8 source byte within the
header, bits 7:3 destination byte within the field vector and bits 2:0 the
length minus one (1 to 8 bytes).

Filter tables
~~~~~~~~~~~~~

Word ``w`` of the filter space is at byte address ``0x8000 + 4 * w``.

==================  ===========================================================
word                contents
==================  ===========================================================
0x000 to 0x003      rule staging, value bits ``32i+31:32i`` in word ``i``
0x004 to 0x007      rule staging, mask bits ``32i+31:32i`` in word ``4+i``
0x008               rule commit: bits 5:0 bucket, bits 11:8 way
0x010 to 0x013      key byte select: word ``i`` holds the selects of key
                    bytes ``4i`` to ``4i+3`` in bits 4:0, 12:8, 20:16, 28:24
0x014 to 0x017      hash mask bits ``32i+31:32i`` in word ``0x14+i``
0x018               default action: bits 17:16 verdict, bits 15:0 tag
0x040 + ``b``       rule valid bits of bucket ``b``, bit ``w`` for way ``w``
0x400 + ``a``       action ``a = b * RULE_WAYS + w``: bit 18 valid, bits
                    17:16 verdict, bits 15:0 tag
==================  ===========================================================

A write to the commit word copies the 256 staged bits into way ``w`` at
row ``b``. A commit to a way at or above ``RULE_WAYS`` has no effect.
Action ``a`` is held in action macro ``a / 256`` at row ``a mod 256``.
``RULE_WAYS`` is 8.

Parsing
-------

Each packet is parsed by one lane. The walk keeps a state, a header offset
``o`` and a step count, all starting at zero, and a 32-byte field vector
that starts all zero. The key offsets and length rule of the first header
come from the start words; those of every later header come from the
transition entry that led to it.

In each step the lane forms the header ``H``, the 32 bytes of the packet from
offset ``o``. A byte at a packet offset of 256 or more, or at or beyond the
packet's length ``L``, reads as zero. Then, in the same step:

1. The key is ``{H[k0], H[k0+1], H[k1], H[k1+1]}``, where ``k0`` and ``k1``
   are the current key offsets. A key byte past ``H[31]`` reads as zero and
   is not a used byte.
2. The first valid entry (lowest index) whose state equals the current state
   and whose value equals the key on every mask bit gives the next state,
   key offsets and length rule.
3. The header's length is ``base + (((H[byte] >> shift) & mask) << scale)``
   under the current length rule, and the next offset is ``o`` plus that
   length.
4. Each enabled command of the current state's extract action copies
   ``H[source + i]`` to field-vector byte ``destination + i`` for ``i`` from 0
   to length minus one, skipping bytes where either index exceeds 31.
   Command 1 is applied after command 0.

A byte is *used* when it is one of the four key bytes, the length byte of a
rule whose mask is not zero, or a copied extract byte. A used byte at a
packet offset of 256 or more sets the truncated flag; one below 256 but at
or beyond ``L`` sets the short flag. ``L`` counts only when the packet ends
within its first four beats.

After the step the walk ends, with the first status that applies:

======  =====================================================  =============
order   condition                                              status
======  =====================================================  =============
1       truncated flag set                                     2 truncated
2       short flag set                                         4 short
3       next state is 62                                       0 accepted
4       next state is 63, or no entry matched                  1 rejected
5       this was the eighth step                               3 too deep
6       next offset at or above 256                            2 truncated
7       next offset at or above ``L``                          4 short
======  =====================================================  =============

If no row applies, the walk moves to the next state and offset and takes
another step. A step whose window reaches a row of the packet that has not
arrived waits for it. If the packet then ends with the next offset at or
above ``L``, the walk ends with status short and takes no further step.

A new packet takes the lowest-numbered free slot of its lane, and slots are
walked in the order in which their first beats arrived. A lane sends its
field vectors in the order in which walks finish, which can differ from the
arrival order. Release restores the arrival order.

Filtering
---------

The filter takes each field vector ``F`` with its status.

1. Key byte ``j`` (0 to 15) is ``F[select_j]``. The 128-bit key holds byte
   ``j`` in bits ``8j+7:8j``.
2. The bucket is bits 5:0 of the CRC-16 (polynomial 0x1021, initial value
   0xFFFF, no reflection, no final XOR) of the key ANDed with the hash mask,
   fed key byte 0 first, each byte most significant bit first.
3. Way ``w`` matches when its valid bit in the bucket is set and
   ``((key ^ value) & mask) == 0`` for the rule stored at row ``bucket``.
4. The lowest matching way selects action ``bucket * RULE_WAYS + w``. If the
   action's valid bit is set, its verdict and tag are the packet's.

The default verdict and tag apply when no way matches, when the selected
action is not valid, and whenever the status is not accepted.

Where requests meet
-------------------

=================================================  ===========================================
requests                                           outcome
=================================================  ===========================================
header write and context read in one lane cycle    the write goes first; a context whose
                                                    window reaches a row of its packet that is
                                                    not yet written waits until it is, or until
                                                    the packet has ended
transition entry or start word written while a     the step sees the old or the new word;
walk reads it                                      the order is free, so clear an entry's
                                                    valid bit before you change it
extract action written while a walk reads it       the write waits for a cycle in which the
                                                    action memory is not read, at most 16
                                                    cycles; a step sees the old or new action
filter rule commit, valid bits, action, key        ordered with lookups at the filter's
select, hash mask or default written during        arbiter: a lookup arbitrated before the
lookups                                            write sees the old contents, one arbitrated
                                                    after it the new; the write waits at most
                                                    16 cycles for a free slot
two writes to one table word                       applied in APB order
table write while ``BIST_BUSY`` is set             completes, but can wait until the engines
                                                    finish; macro words it writes are undefined
                                                    after the BIST, valid bits written before
                                                    the test starts are cleared with the
                                                    others, and other flop table words keep
                                                    the written value
BIST start during traffic                          ingress closes after the next ``tlast``;
                                                    the BIST starts once the slice is idle
reads of ``STATUS`` during a BIST                  allowed, ``BIST_BUSY`` reads 1
APB access while the core is in reset              ``apb_pslverr``, see APB
=================================================  ===========================================

Memory BIST
-----------

A BIST run tests every one of the 26 macros with March C- (ten operations
per word with solid backgrounds) and records a sticky fail bit for each.

1. Software writes ``BIST_START``. ``ING_ENABLE`` clears, and ingress closes
   after the beat with ``tlast`` of the packet in progress, if any.
2. The slice waits until every packet has left on egress.
3. Every lane clears the valid bits of its transition entries, the filter
   clears every rule valid bit, and all engines run at once.
4. ``BIST_DONE`` sets, ``BIST_BUSY`` clears, and ``BIST_FAIL`` holds the
   result. Ingress stays closed until software has reloaded the tables and
   writes 1 to ``ING_ENABLE``.

Macro contents after a BIST are undefined. A BIST changes no flop table
other than the valid bits, so the start words, key selects, hash mask and
default action keep their values. ``BIST_FAIL`` bit assignment:

=======  ============================================================
bits     macros
=======  ============================================================
3:0      packet buffer, macro 0 to 3 (buffer bits 256m+255:256m)
6:4      lane 0: even header bank, odd header bank, extract actions
9:7      lane 1, same order
12:10    lane 2, same order
15:13    lane 3, same order
23:16    filter rule ways 0 to 7
25:24    filter action macros 0 and 1
=======  ============================================================

Resets
------

``core_rst_n`` and ``presetn`` can be asserted at any phase of either clock.
Each is synchronized on both edges, so the domain enters and leaves reset
only at its own clock edges, and ``ing_tready`` and ``egr_tvalid`` fall at a
``core_clk`` edge.

=================  =========================================================
reset              minimum low time, both clocks running
=================  =========================================================
``core_rst_n``     48 ``core_clk`` cycles and 4 ``pclk`` cycles
``presetn``        4 ``pclk`` cycles and 8 ``core_clk`` cycles
=================  =========================================================

A core reset alone:

* Ingress closes within 6 cycles of ``core_rst_n`` falling, at a clock edge.
  A beat accepted before that edge belongs to a packet that is lost.
* Egress stops within 6 cycles. A packet cut on egress ends without
  ``tlast``; the capture engine must discard it.
* Every packet in the slice is lost. The valid bits of the transition
  entries and of the rules clear, and the start words, key selects, hash
  mask and default action return to zero. The other words of the transition
  entries and the rule staging words are not reset, so write every word of
  an entry before you set its valid bit, and all eight staging words before
  a commit. The BIST results clear. The
  contents of the macros (extract actions, rule values and masks, actions)
  are kept but must be reloaded after power-up, when they are undefined.
* ``ing_tready`` rises at most 8 cycles after ``core_rst_n`` rises. After
  every core reset, the power-up reset included, the first packet accepted
  is the one after the next beat with ``tlast``: the slice
  accepts and discards beats up to and including that beat, so a packet cut
  by the reset never enters as a new one.
* APB accesses complete with ``apb_pslverr`` (see APB).
* The statistics bus keeps flowing.

Both resets can be asserted together and released in either order; each
domain then behaves as when it is reset alone.

An APB reset alone ends the access in progress. A write cut by ``presetn``
may or may not take effect. The first access after ``presetn`` rises may
start in the next ``pclk`` cycle; ``apb_pready`` stays low until the slice
has left reset and completed it. Traffic is not affected.
