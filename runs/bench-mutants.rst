Bench against the mutant draws
==============================

The bench gained test lane tables that use all 32 transition entries (each
entry both dispatches and ends a walk over the two polarities), probes of
used bytes just inside, at and past byte 256 and the packet end with the
last beat held 0 to 15 cycles, a sweep of every way and bucket's valid bit
through traffic (the table words are write-only), writes to unmapped words
beside the staging words, and a check that ``STATUS.IDLE`` reads 1 once the
last packet has left. The twelve runs and their names are unchanged.

Figures (``signoff run ... --only mutants -j 2``, one run each):

=========  ===================  ===================  ==========
level      all (bar 26 of 30)   control (bar 14)     before
=========  ===================  ===================  ==========
lane       24 of 30 (missed)    16 of 20             21, 14
filter     26 of 30             18 of 20             25, 13
top        26 of 30             19 of 20             26, 19
=========  ===================  ===================  ==========

The twelve runs took 21.6 s together (``--only bench``), 28 s on a loaded
machine.

Survivors and why they survive, as read from each mutant's change:

* Lane 7, 14, 18 and 19 change the truncated flag or zero a header byte of a
  walk that already ends short. A used byte at or past byte 256 is always
  past the room that the packet length gives, so the short flag is raised
  too, and both give the default verdict. The new probes reach exactly these
  conditions and still see no difference at the slice's ports.
* Lane 21, 28 and 96 sit in lane 0's March C- engine and change its result
  only with a fault in a lane-0 macro; the fault runs plant faults in
  ``u_lane2``, ``g_way[5]`` and ``u_ram2``.
* Lane 102 (a header-stack slot returned twice) shows only once lane 0 holds
  all 16 slots, which the packet IDs run out before; a fill-up burst did not
  catch it. Lane 104 only adds idle reads of the action macro; 107 is as 14.
* Filter 4 and 13 are in the action macros' BIST logic and need a fault in
  an action macro. Filter 21 lets a config write in one cycle early, which
  the specification allows; 98 starves config writes only under lookups on
  every cycle, which the lanes' credits never give. Filter 23 is equivalent
  under the config bus protocol (no new write while a token is in flight,
  asserted in the RTL). Filter 108 ends a March element whose stuck fault is
  found earlier.

The new checks were seen to fail only under mutants (the idle check under
mutant 23 of the lane in run ``resets``), not on a case of their own.
