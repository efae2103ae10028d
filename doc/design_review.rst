Arauca-HPF design review
========================

The architecture of the slice was reviewed against the requirements before
design work started, by working concrete cases through it and recomputing
its budgets. Rows R1 to R13 are the findings on its first version. Rows S1
to S5 are the findings of a second review of the revised architecture, and
their fixes brought in the credit interface, the three-row release queue,
the reset synchronization on assertion and the ingress enable rule. Every
fix is part of the Arauca-HPF specification and interface documents.

A bench run is a run of the top-level testbench. Every bench run named
below passes on the current RTL in ``signoff run signoff/hpf_top.toml
--only bench``. Flow runs are named by level and run number, and their
records are in ``runs/``. A row that no test or run covers says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 256-byte packet with eight header steps, sent into an idle slice,
       reaches egress with its verdict after 41 cycles, and after 42 to 43
       once the filter's ninth stage is counted, against the limit of 40.
     - high
     - Release reads rows ahead of the verdict and holds the head packet's
       first beat, so the verdict passes only the release input register and
       the egress register. The filter is counted at nine stages. The worst
       case is now 36 cycles.
     - bench run latency (worst 39 cycles), with 62-, 193- and 256-byte
       packets of eight steps
   * - R2
     - Two 64-byte packets share a buffer row. The row is read again for
       the second packet, so egress carries one packet every two cycles
       (531 Mpps), below 595 Mpps.
     - high
     - Each row is read once, and each beat is released when its own
       packet's verdict is present.
     - bench run workload (666 packets per 1,000 cycles), bench run review
       with the second packet's verdict arriving first
   * - R3
     - A 64-byte frame with seven headers needs eight port cycles, so four
       lanes give 0.5 packets a cycle, below line rate.
     - medium
     - Line rate for minimum-size frames is specified for at most six header
       steps (0.571 packets a cycle). Deeper frames are parsed at a lower
       rate under ingress backpressure.
     - bench run workload (666 per 1,000 cycles), bench run six_step (571)
   * - R4
     - With every lane port busy in every cycle, an extract-action write
       ranked below the context reads never gets a cycle, and
       ``apb_pready`` stays low. Filter rule writes meet the same case at
       one lookup a cycle.
     - medium
     - A table write uses a cycle in which its memory is free, and takes
       priority after waiting 16 cycles.
     - bench run review, with table loads under saturating
       traffic and a bound on APB completion time
   * - R5
     - A header at offset 240 in slot ``s`` reads the first row of slot
       ``s + 1`` (slot 0 after slot 15), so a key at packet bytes 256 to 259
       comes from another packet and the status is accepted.
     - high
     - Bytes at offset 256 and above read as zero, and a used byte there
       gives the truncated status.
     - bench run review, with IPv4 at offset 240 in slots 3
       and 15 and the neighbouring packet varied
   * - R6
     - Egress is held off until the buffer fills just after a packet's first
       beat. The walk reads header rows that still hold the slot's previous
       packet, and a TCP SYN rule misses. A ``tvalid`` gap inside the first
       four beats does the same.
     - high
     - Each slot keeps a count of its written rows and a ``tlast`` flag. A
       context whose window reaches an unwritten row before ``tlast`` waits
       and gives its port cycle to the other context.
     - bench run review with egress stalled after a first
       beat and with ``tvalid`` gaps in the
       first four beats
   * - R7
     - ``core_rst_n`` falls 300 ps into a cycle in which beat 3 of a 10-beat
       packet is offered with ``ing_tready`` high. The MAC counts the beat
       as taken while the ingress register is reset, and beat 4 is parsed as
       a new packet.
     - high
     - After a core reset ingress discards beats up to and including the
       first ``tlast``. A packet cut on egress ends without ``tlast``, as the
       integration notes state. The handshake gating first chosen here was
       replaced under S2.
     - bench run resets
   * - R8
     - The BIST is started with egress stalled and 20 packets buffered. The
       packets leave with test patterns, and afterwards every bucket with a
       valid way 0 matches every key until the tables are reloaded.
     - medium
     - The BIST start clears ``ING_ENABLE`` and waits in hardware until the
       slice is empty (``IDLE`` can be read over APB). It clears the
       transition entries and the rule valid bits, and ingress stays closed
       until software sets ``ING_ENABLE``.
     - bench run mbist, with egress stalled at the start and
       traffic offered right after the BIST; ``make bist-sim`` on the final
       netlists of hpf_top-r22, hpf_lane-r9 and hpf_filter-r16 (all 26
       macros pass, ``BIST_CYCLES`` 2,567)
   * - R9
     - The field-vector pins (about 1,064 signals) enter the filter's west
       edge behind the west way column, which blocks M1 to M4 over 187 um.
       Passing the column ends needs 74% of the M4 tracks there.
     - high
     - F0 and F1 (queues, arbiter, field-vector and key registers) are
       held in a strip of 24 um west of the west column, and the column is
       split into two pairs with an 11 um gap where the key crosses. At
       10 um the queues did not fit and the field vectors crossed the column.
     - global route of hpf_filter-r7 to r11: overflow 34,316, then 6,096,
       448 and 27; hpf_filter-r16 (24 um strip, the main run): no overflow,
       routed and signed off with routing, DRC and LVS passing and setup
       +1.1 ps at SS
   * - R10
     - At 12 ways two columns of six way macros stand 281 um, taller than a
       die of about 248 um. Ten ways fail in the same way.
     - medium
     - Above eight ways the filter uses four columns of three macros around
       two logic columns. The outline follows the way count chosen after
       trial synthesis.
     - Not covered. ``RULE_WAYS`` is settled at 8, so no filter above
       eight ways was built, and ``flow/hpf_filter/macros.tcl`` places two
       columns only. Six ways would move the slice's cell total by about 1%
       (221,678 against 223,829 cells at the first synthesis) and drop it
       to 24 macros and 384 rules, so the way count was not changed.
   * - R11
     - A lane of 10,500 um2 in a die about 232 um tall is about 95 um wide.
       The facing header-stack macros are then 29 um apart (14 um with the
       64x28 between them), and their 1,040 signals need 98% of the
       northward M3 and M5 tracks.
     - high
     - The lane is at least 112 um wide and at most 94 um tall, with a gap
       of at least 45 um and the 64x28 outside it.
     - global route of hpf_lane-r6: no overflow once the header pins stood
       clear of the west stack and the odd stack moved beside the extract
       actions (gap 89 um; overflow 19,927 in hpf_lane-r5); hpf_lane-r9 (the
       main run): detailed route ended with 0 violations, and routing, DRC
       and LVS pass at sign-off
   * - R12
     - The four 6 mW packet-buffer macros give about 1.7 W/mm2 over their
       column, about what the top's 1.4% share allows with 16 um pads 50 um
       apart. The planned 0.12 um2 a cell is below a single ``SDFHx1``
       (0.36 um2).
     - low
     - The top grid is analysed at the packet buffer first, and every
       outline is derived from the areas measured at the first synthesis.
     - first synthesis area report (runs/first-synthesis.rst); ``ir``
       check of hpf_top-r22: 0.68 to 0.71% on both rails at the four
       packet-buffer macros, an estimate because SRAM power rests on the
       fakeram Liberty. The top's worst drop then (2.56% on VDD, 2.66% on
       VSS, at the filter's outline) missed its 1.4% share. ``ir`` check of
       hpf_top-r30, on the denser M8 and M9 grid: 0.90% on VDD and 1.14% on
       VSS, which meets it.
   * - R13
     - At 400GbE, 65-byte frames arrive at 588 Mpps as two beats each, or
       1.18 billion beats a second against 1.0625 billion on the ingress
       bus.
     - note
     - None, because this is a property of the MAC interface. Ingress
       applies backpressure, and the integration notes state the bus rate.
     - none needed
   * - S1
     - The BIST is started in the middle of an ingress packet. Clearing the
       enable bit closes ``ing_tready`` mid-packet, so the packet never
       completes and the drain never ends.
     - high
     - The enable bit closes ingress only after the beat with ``tlast``.
       Writes of 1 to ``ING_ENABLE`` are ignored while a BIST is pending or
       running.
     - bench run fault, with the BIST started at every
       beat of a packet
   * - S2
     - An asynchronous assertion of ``core_rst_n`` reaches the MAC and the
       capture engine through ``ing_tready`` and ``egr_tvalid`` at an
       arbitrary phase.
     - high
     - Both resets are synchronized on assertion as well as release. The
       handshake outputs are gated by a reset register, and the logic behind
       them is reset from the same stage on the same edge. The added cycles
       are counted in the minimum reset length.
     - bench run resets, with the core reset asserted
       mid-cycle and ``ing_tvalid`` high
   * - S3
     - Nothing holds a lane back while the filter is busy, so a field vector
       can be overwritten when lanes finish together.
     - high
     - A credit interface with a two-entry queue per lane in the filter's F0
       strip. A finished context holds its vector until it has a credit.
     - bench runs workload, six_step and random, with four lanes finishing
       together,
       and an assertion in the filter that no queue overflows
   * - S4
     - The two-beat holding register cannot keep up with egress at one row
       every two cycles (500 rows per 1,000 cycles) without losing beats.
     - high
     - A three-row queue ahead of the egress register. A row is read only
       when space is reserved for it, counting reads in flight.
     - bench runs workload and review with egress measured, bench run errors
       with random
       egress backpressure
   * - S5
     - No rule covers a beat that has no partner for its packet-buffer row,
       such as the last beat before a gap, so that beat can wait in the
       writer indefinitely.
     - medium
     - A row is written in every even cycle in which at least one half is
       filled. Each half has a valid bit, and release skips empty halves.
     - bench run latency with single packets into an idle slice, bench runs
       review and random
       with gaps between packets
