Bench against the mutant draws
==============================

Fault runs in lane 0 and the filter action macros
-------------------------------------------------

With the bench below, the lane stood at 24 of 30 in the all draw. Two of its
six survivors sit in lane 0's March C- engine (the bench tests lane 0 in
place), and the filter had two more in the action macros' BIST logic. All
four change the BIST result only when one of the macros that they test is
faulty, and the three fault runs planted their stuck bit in ``u_lane2``,
``g_way[5]`` and ``u_ram2`` alone.

The macro models now take a comma-separated list in ``+sram_fault``, and an
entry that ends in ``:0`` plants a stuck-at-0 on bit 0 instead of a
stuck-at-1. The fault test reads the same list, expects ``BIST_FAIL`` to
hold exactly the bits of the named macros, and names every macro whose bit
differs. Each fault run now adds a lane-0 macro, and two add a filter action
macro:

=========================================================================  ========================
``+sram_fault``                                                            ``BIST_FAIL`` bits
=========================================================================  ========================
``u_lane2.u_actions,u_lane0.u_stack_even,u_filter.g_action[0]``            12, 4 and 24 stuck at 1
``u_filter.g_way[5].u_way,u_lane0.u_actions:0,u_filter.g_action[1]:0``     21 at 1, 6 and 25 at 0
``u_buffer.u_ram2,u_lane0.u_stack_odd:0``                                  2 at 1, 5 at 0
=========================================================================  ========================

Lane mutant 28 drops every read but those of the final r0 element. That
element still finds a stuck-at-1, so the mutant shows only with a
stuck-at-0, which only the r1 reads find. Lane 0's even bank is faulty
without its odd bank in the first run, because mutant 21 shortens the drain
after the even-bank pass and files the last two even-bank compares under
the odd bank. The run then fails with:

.. code-block:: text

   BENCH FAIL BIST_FAIL reads 01001030, expected 01001010 (cycle 3175, 2987737)
     lane 0 odd header bank (bit 5): fail, expected pass

Filter mutants 4 and 13 each stop an action macro's fail bit from setting,
so both fail on a fault run that has an action macro.

Figures
~~~~~~~

Each level was measured with ``signoff run signoff/NAME.toml --only mutants
-j 2 --out build/so/FOLDER``, one level after another, on the RTL of commit
32ec1d1 with the bench changes above. The filter and top figures came before
a last bench fix that only changes how an unnamed list entry is reported,
so no run of the list takes another path. The before figures are those of
the previous bench, measured on commit 749a2c9 with the two-entry egress
pair in the release stage.

======  ==================  ================  ======================  ================  =========================
level   all (bar 26 of 30)  control (bar 14)  before (all, control)   folder            folder before
======  ==================  ================  ======================  ================  =========================
lane    26 of 30            16 of 20          24, 16                  ``h-mut-lane``    ``h-mut-lane-before``
filter  28 of 30            18 of 20          26, 18                  ``h-mut-filter``  ``h-mut-filter-before``
top     26 of 30            20 of 20          26, 19                  ``h-mut-top``     earlier record
======  ==================  ================  ======================  ================  =========================

The twelve runs took 19.6 s together (``rtl_simulation_s`` of ``signoff
run signoff/hpf_top.toml --only lock,design,bench --out
build/so/h-bench-top``), and 28.7 to 30.3 s in earlier runs of the same
command while two partitions were being routed. A fault run takes 1.0 to
2.6 s. Every ``FIGURE`` line is still printed by one run only, because the
fault test prints none.

The lane's row in the pending list was removed, because its all draw now
meets the bar.

Survivors
~~~~~~~~~

* Lane 7, 14, 18 and 19 change the truncated flag or zero a header byte of a
  walk that already ends short. A used byte at or past byte 256 is always
  past the room that the packet length gives, so the short flag is raised
  too, and both give the default verdict.
* Lane 96 (control) skips words in the descending March elements. The
  skipped words keep the background of the ascending elements, so a stuck
  bit is still found. Only a coupling fault whose aggressor lies above its
  victim shows the skip, and the macro models plant stuck-at faults alone.
* Lane 102 (a header-stack slot returned twice) shows only once lane 0 holds
  all 16 slots, which the packet IDs run out before. Lane 104 only adds idle
  reads of the action macro, and 107 is as 14.
* Top 3 keeps the filter's ``cfg_done`` high for as long as its input
  registers hold a key-select write, so that write and the next filter
  write are acknowledged before their token has reached its stage. The
  token still takes its slot at F0 in the same cycle, so every table sees
  the same writes in the same order, and only ``apb_pready`` comes earlier,
  by at most the 16-cycle wait and nine stages. The write then completes as
  early as a staging write does, which the interface allows. No packet can
  show it either: the acknowledge needs at least two ``pclk`` cycles to
  reach ``apb_pready``, and a packet accepted after that needs about ten
  more cycles to reach F0, while the write takes its slot at most 17 cycles
  after it reaches the filter. The next write comes only after the
  four-phase handshake, long after the token has left.
* Top 9 gives a header beat without ``tlast`` a byte count of 68 instead of
  64. The lanes keep ``hdr_bytes`` only with ``hdr_tlast`` (as the slot
  length), and the release keeps only the last beat's count, so no output
  changes under any input. The proof did not finish on the flattened top.
* Top 19 lets lane 2's queue in the filter report empty while only its
  second entry is filled. The empty flags feed only the filter's ``idle``,
  which the top uses only together with ``ids_empty``. A field vector in a
  filter queue belongs to a packet that holds its ID until its last beat has
  left egress, so neither ``STATUS.IDLE`` nor the BIST drain can see it.
* A copy of the RTL in which each of top 3, 9 and 19 is switched on by a
  plusarg, with a monitor that hashes every top output each cycle, ran the
  twelve bench runs (``build/so/h-mut3-evidence``, not committed). With 9
  or 19 on, every output matched the design's cycle for cycle in all twelve.
  Lane 2's queue held only its second entry in 3,426 cycles, in 41 of them
  every other filter idle term was true as well, and ``ids_empty`` masked
  all 41. With 3
  on, only ``random seed=2`` differed: one write sequence ended about one
  ``pclk`` cycle early and moved the random schedule, and every check
  passed (slot wait at most 7 cycles, no token met by the next write).
  Mutant 3 would be caught only by an exact-cycle rule for ``apb_pready``,
  which the interface does not give, or by a check on the filter's
  ``cfg_done`` inside the design, which the top bench does not make.
* Filter 21 lets a config write in one cycle early, which the specification
  allows, and 98 starves config writes only under lookups on every cycle,
  which the lanes' credits never give. Filter 23 is equivalent under the
  config bus protocol (no new write while a token is in flight, asserted in
  the RTL). Filter 108 ends a March element whose stuck fault is found
  earlier.

Top 7 is caught now. It lets a filter table write take the slot at F0
while a lookup from lane 1 waits there alone, so that lookup, and any
queued behind it, leaves a cycle late. A write takes the slot only when no
lookup waits, or after 16 cycles, so a write beside a short burst must not
move any packet of it. The ``latency`` run now times a burst of eight
five-step packets alone (30 cycles for the first four and 31 for the rest),
then 24 times beside a write of the default action with its own value,
the burst sent 0 to 23 cycles after the write begins. Every packet must
keep its latency alone. The mutant, applied by hand to a copy of the RTL
under ``build/hand``, fails at offsets 11 to 14 and 16 before the run stops
at its fifth error, and its run in the draw gives the same lines:

.. code-block:: text

   BENCH FAIL packet 7 of a burst sent 11 cycles into a filter write took 32 cycles, 31 alone (cycle 18223, 17147737)
   BENCH FAIL packet 3 of a burst sent 16 cycles into a filter write took 31 cycles, 30 alone (cycle 18861, 17747737)

The mutant is the only input that the new check was seen to fail on, and
it has no case of its own under ``tests/cases``.

With this bench, ``signoff run signoff/hpf_top.toml --only mutants -j 2
--out build/so/mut-top-new`` catches 27 of 30 in the all draw and 20 of 20
in control logic, against 26 and 20 from the same command on the bench
before it (``build/so/mut-top``). The draw is the same, because the RTL
did not change. The twelve runs took 22.8 s together (``rtl_simulation_s``
of ``--only design,bench --out build/so/bench-top``) on a loaded machine,
and the ``latency`` run grew by about 3,100 cycles. The partitions' draws
were run again with the same command (``--out build/so/mut-filter-new`` and
``build/so/mut-lane-new``) and stay at 28 of 30 and 18 of 20 for the
filter and 26 of 30 and 16 of 20 for the lane, with the survivors listed
above.

``--only design,bench`` and ``--only coverage`` pass at all three levels
(folders ``bench-LEVEL`` and ``cov-LEVEL``), with 100% of lines at every
level and 100% of branches in the lane and the filter. The top has 534 of
536 branches, and the two missed are the ``test_mode`` arms of the reset
selects in ``hpf_reset``.

The extended BIST check was seen to fail under lane mutants 21 and 28 and
filter mutants 4 and 13 (``mutants/runs/NUMBER.log`` of each folder). A
list with an entry that names no macro
(``+sram_fault=u_lane0.u_stack_even,u_lane0.u_nothing``) was run once by
hand and fails with ``+sram_fault is missing or names no macro``. Neither
has a case of its own under ``tests/cases``.

Earlier bench changes
---------------------

The bench gained test lane tables that use all 32 transition entries (each
entry both dispatches and ends a walk over the two polarities), probes of
used bytes just inside, at and past byte 256 and the packet end with the
last beat held 0 to 15 cycles, a sweep of every way and bucket's valid bit
through traffic (the table words are write-only), writes to unmapped words
beside the staging words, and a check that ``STATUS.IDLE`` reads 1 once the
last packet has left. The twelve runs and their names were unchanged. The
lane went from 21 to 24 of 30 (14 to 16 of 20), the filter from 25 to 26
(13 to 18) and the top stayed at 26 of 30 and 19 of 20. The twelve runs
took 21.6 s together, 28 s on a loaded machine. The idle check was seen to
fail only under lane mutant 23, in run ``resets``.
