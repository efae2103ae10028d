hpf_lane-r12: the lane from an empty build folder
=================================================

Verdict: not judged yet. At the end of this record the run is in its
second routed ECO round.

r12 is ``make partition-hpf_lane`` at 7 threads (``SIGNOFF_CORES``), run by
``make signoff`` from an empty build folder on a new build machine, beside
the filter's run (hpf_filter-r20). The lane's RTL is that of commit
``0ac44b5``, as in hpf_lane-r11, whose database was lost with the earlier
build machine. The flow is that of commit ``ce79d4a`` with comment-only
changes to its scripts.

Stages
------

Times are the stages' own, at 7 threads beside the filter's run, the
filter's sign-off and a CI rehearsal on one thread.

=================  ============  ===================================================
stage              time          result
=================  ============  ===================================================
synthesis          about 2 min
placement          about 5 min
clock tree         6 min 54 s
global route       36 min 48 s   no overflow; setup after the final repair WNS
                                 -110.2 ps, TNS -8,940.9 ps
detailed route     2 h 11 min    0 violations (25,444 after the first pass)
swap ECO                         setup -152.6 to -57.0 ps, 2,066 cells to SLVT;
                                 hold +3.5 ps at FF
ECO round 1        about 2 h     useful skew for 75 registers on 33 buffers;
                                 setup +10.2 ps and hold +3.3 ps on the repair's
                                 estimate, 166 cells new or resized, every net
                                 routed again, 0 violations; routed: setup
                                 -28.8 ps (TNS -69.3 ps), hold +2.4 ps at FF
=================  ============  ===================================================

Every figure above equals hpf_lane-r11's, so at the same thread count the
rebuild has so far repeated r11 exactly. Detailed routing took 2 h 11 min
against r11's 2 h 58 min, beside lighter loads.

State at the end of this record
-------------------------------

The second routed ECO round had started on the first round's database.
The final swaps, finish, the views and the sign-off have not run. The
session's stop ends the run, and ``make signoff`` resumes it from the first
round's stamp.
