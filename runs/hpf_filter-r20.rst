hpf_filter-r20: the filter from an empty build folder
=====================================================

Verdict: **SIGNOFF PASS**, 28 checks (``signoff run signoff/hpf_filter.toml
-j 4 --out build/so/hpf_filter-r20``, signoff 1.6d, 37 minutes beside the
lane's ECO round), setup +19.2 ps, hold +5.4 ps.

r20 is ``make partition-hpf_filter`` at 7 threads (``SIGNOFF_CORES``), run
by ``make signoff`` from an empty build folder on a new build machine,
beside the lane's run (hpf_lane-r12). The filter's RTL is unchanged since
``d5f560c``, and the flow is that of commit ``ce79d4a`` with comment-only
changes to its scripts. hpf_filter-r19's database was lost with the earlier
build machine.

r19 was hpf_filter-r18 with one more stage, and r18 had come through a
first ECO round routed incrementally, which failed, and three attempts at
the round routed whole, with the flow changed between them (see their
records). r20 runs the committed flow once through, so its ECO round takes
a different database from r18's and its figures differ.

Stages
------

Times are the stages' own, at 7 threads beside the lane's run and a CI
rehearsal on one thread.

========================  ============  ============================================
stage                     time          result
========================  ============  ============================================
synthesis                 about 1 min   30,494 cells
placement and clock tree  about 7 min
global route              7 min 45 s    no overflow, 37.8% of the resources used,
                                        626,167 um
detailed route            59 min 50 s   0 violations (17,580 after the first pass)
swap ECO                                setup -24.4 to +1.1 ps, 156 cells to SLVT;
                                        hold -4.0 ps at FF
routing ECO                             1 net routed again around 1 keep-out
ECO round                 about 1 h     228 cells new or resized, 80 keep-out strips
                                        on M2 and M3, every net routed again,
                                        0 violations (18,512 after the first pass)
final setup swaps                       56 cells to SLVT, setup -1.8 to +17.6 ps
final hold swaps                        8 cells one flavour slower on 5 endpoints,
                                        hold -4.5 to +5.1 ps at FF
finish and views          about 35 min
========================  ============  ============================================

The ECO round, on the flow's own extraction:

.. code-block:: text

   eco route before:              setup WNS 0.7 ps (slow), hold WNS -4.0 ps (fast); 91 slew violations
   eco route after setup repair:  setup WNS 11.9 ps (slow); no slew violation
   eco route after hold repair:   hold WNS 3.0 ps (fast)
   eco route after:               setup WNS -5.3 ps TNS -32.6 ps (slow), hold WNS -4.5 ps (fast);
                                  no slew or capacitance violation

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS hpf_filter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.019192 hold_slack_ns=0.005367 timed_endpoints=59707
   ir_drop_pct=0.458 power_mw=74.39 utilisation_pct=55.3 wire_length_um=553961
   lines_percent=100 branches_percent=100 mutants_percent=93.3 control_mutants_percent=90.0

The ``record`` check compared the run with hpf_filter-r19's recorded
figures and passed. A second run with ``--record``
(``build/so/hpf_filter-r20rec``, SIGNOFF PASS, 27 checks with ``record``
not applicable) wrote r20's figures to ``runs/signoff.csv``.

======================================  ==================  ==================
figure (sign-off)                       hpf_filter-r19      hpf_filter-r20
======================================  ==================  ==================
setup at SS                             +18.9 ps            +19.2 ps
hold at FF                              +3.4 ps             +5.4 ps
wire length                             554,093 um          553,961 um
cell area                               5,307.3 um2         5,307.8 um2
power (workload)                        74.39 mW            74.39 mW
IR drop                                 0.46%               0.46%
utilisation                             55.3%               55.3%
line and branch coverage                100% / 100%         100% / 100%
mutants, control mutants                28 of 30, 18 of 20  28 of 30, 18 of 20
SLVT share (``scripts/slvt_share.py``)  not measured        6.53%
======================================  ==================  ==================

Picture: ``doc/images/hpf_filter_routed.png`` (``scripts/layout_picture.py``
on this run's ``6_final.def``).

``make handoff-level LEVEL=hpf_filter`` built the filter's hand-off views
from r20 (113 minutes on one thread). Its pin and budget tables in
``doc/handoff`` came out the same as the committed ones.

Open
----

* The filter's views for the top are written from this run by the
  ``abstract`` target. Whether the LEF kept r19's content is not known,
  since r19's LEF was lost with the earlier build machine.
* Flat timing across the levels has not run on r20.
