hpf_filter-r17: sizing ECO after routing, without sign-off swaps
================================================================

r17 is a copy of hpf_filter-r16 from its routed database on. r16 signed off
OPEN on ``electrical`` alone (44 pins over the 320 ps slew limit at SS) and
met setup and hold only through two swaps that were picked from a sign-off
report (``flow/hpf_filter/eco_fixed_swaps.tcl``). r17 takes those two swaps
back out of the routed database (``_38541_`` to AO21x1 RVT, ``input78`` to
BUFx2 LVT, their masters before r16's sign-off ECO) and runs the new sizing
ECO, ``flow/eco_route.tcl``, on it.

Flow against sign-off timing
----------------------------

The flow's ECO had read r16's worst setup path at +11.7 ps where sign-off
read -2.4 ps. Both were measured again on r16's final database, with the
flow's extraction and OpenSTA at both corners (build folder
``build/flow/hpf_filter/r17/gap``), and compared endpoint by endpoint with
the recorded sign-off run's ``sta.tsv``.

The flow's SPEF is the sign-off's SPEF: the two files differ only in their
date line. The gap is in the order in which the constraints and the
parasitics are read. The port delays refer to the register nearest the mean
clock arrival, and the SDC chooses that register when it is read. Read
before the SPEF, as ``flow/eco.tcl`` does, it chose a register whose
arrival with wires is away from the mean, and every port path moved by the
difference:

==========================  =======================  =======================
flow minus sign-off (ps)    setup at SS              hold at FF
==========================  =======================  =======================
endpoints compared          127 (under 60 ps)        8,451 (under 30 ps)
SDC read before the SPEF    -24.9 to +24.9           -18.4 to 0.0
SPEF read before the SDC    -0.8 to +0.8             -0.5 to 0.0
worst slack, SDC first      +11.7 (sign-off +1.1)    -17.8 (sign-off +0.6)
worst slack, SPEF first     +0.3 (sign-off +1.1)     0.0 (sign-off +0.6)
==========================  =======================  =======================

At SS, the 309 endpoints whose worst path starts at a register agreed to
0.01 ps in both readings. The sizing ECO reads the SPEF first, then the
SDC, then the SPEF once more for the SDC's loads. Its margins (10 ps for setup, 3 ps for hold) are above the 0.8 and
0.5 ps left, and the rest of the setup margin covers the new nets, which are
timed on their global routes until they are extracted.

Sizing ECO
----------

``flow/eco_route.tcl`` ran on r17 at 4 threads. Without the two swaps, the
routed database read -3.2 ps of setup at SS (``cfg_valid`` into
``u_config``) and -1.2 ps of hold at FF (``fv_data`` into the lane queues),
close to what sign-off had found on r16 before the swaps:

.. code-block:: text

   [INFO FLW-0982] eco route before: setup WNS -3.2 TNS -3.2 ps, hold WNS 22.7 TNS 0.0 ps (slow)
   [INFO FLW-0982] eco route before: setup WNS 104.5 TNS 0.0 ps, hold WNS -1.2 TNS -2.1 ps (fast)
   [INFO FLW-0983] eco route before: 44 slew and 0 capacitance violations, worst slew slack -85.4 ps
   [INFO RSZ-0038] Inserted 91 buffers in 65 nets.
   [INFO RSZ-0051] Resized 17 instances: 8 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0982] eco route after hold repair: setup WNS 13.5 TNS 0.0 ps, hold WNS 28.2 TNS 0.0 ps (slow)
   [INFO FLW-0982] eco route after hold repair: setup WNS 110.7 TNS 0.0 ps, hold WNS 3.0 TNS 0.0 ps (fast)
   [INFO FLW-0984] eco route: 122 cells new or resized, 12 masters changed in all

The flow's count of 44 slew violations and its worst slew (405 ps) are
exactly sign-off's. With scan_en free and the 15% margin, repair_design
buffered 65 nets. No output stayed under the setup margin, so no wire was
split.

Detailed routing of the 228 nets without wires took 29 minutes at
4 threads and peaked at 20.8 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2529.
   [INFO DRT-0199]   Number of violations = 142.
   [INFO DRT-0199]   Number of violations = 110.
   [INFO DRT-0199]   Number of violations = 27.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0982] eco route after: setup WNS 16.0 TNS 0.0 ps, hold WNS 27.1 TNS 0.0 ps (slow)
   [INFO FLW-0982] eco route after: setup WNS 109.5 TNS 0.0 ps, hold WNS 1.6 TNS 0.0 ps (fast)
   [INFO FLW-0983] eco route after: 0 slew and 0 capacitance violations, worst slew slack 18.2 ps

Routing took 1.4 ps of the 3 ps hold margin and none of the setup margin.
The worst slew after routing is 302 ps, against 270 ps when the repair
ended.

Clock insertion
---------------

The clock tree was not rebuilt and the stage changed no clock net.
``scripts/port_clock.sh`` (func, with hpf_top-r22 and its pin slew) gave
the insertion from the filter's clock pin to its 2,243 port registers:

===========  ==========================  ==========================
corner       r16 mean / min / max (ps)   r17 mean / min / max (ps)
===========  ==========================  ==========================
slow         282.2 / 258.2 / 309.8       279.7 / 258.0 / 309.5
fast         202.9 / 178.5 / 220.2       200.8 / 178.4 / 220.0
===========  ==========================  ==========================

2,139 of them, the lane queues in the front strip, are clocked 2.1 to 3.2 ps
earlier than on r16, most likely because detailed routing moved a wire of
the strip's tree while it cleared its violations. Against the top's own
registers the filter now stands at -18.2 ps (slow) and +29.9 ps (fast),
against -15.7 and +32.1 ps, within the 47 ps of the check at both corners.

Sign-off
--------

Fill, the final report, GDS and the three timing views followed on r17.
``signoff run signoff/hpf_filter.toml -D run=r17 --out
build/so/hpf_filter-r17 -j 4`` (whole, not recorded): **FAIL**, 27 checks
pass, and ``electrical`` fails only on its own row in ``signoff/pending``,
under which nothing fails any more:

.. code-block:: text

   fail pending/*: nothing fails under the pending row hpf_filter:electrical: remove the row

With that row removed, nothing in the run fails. Sign-off's worst setup
path (``cfg_valid`` into ``u_config.address[0]``, +14.0 ps) is 2.0 ps
below the ECO's reading after routing. The SDC's reference register was
chosen on the parasitics from before the ECO, and the strip's registers
then moved by up to 3 ps (above), so a port path can shift by that much.
Hold matched to 0.1 ps.

==================================  =================  =================
figure (sign-off)                   hpf_filter-r16     hpf_filter-r17
==================================  =================  =================
sign-off swaps                      2                  none
setup at SS                         +1.1 ps            +14.0 ps
hold at FF                          +0.6 ps            +1.6 ps
slew over 320 ps at SS              44 pins (405 ps)   0 (worst 302 ps)
mean clock arrival SS / TT / FF     315.6 / 243.1 /    314.4 / 242.1 /
                                    204.9 ps           203.9 ps
clock skew                          63.9 ps            63.8 ps
port skew                           33.4 ps            34.2 ps
placed cells                        36,559             36,675
cell area                           5,292.8 um2        5,315.3 um2
utilization                         55.3%              55.3%
static drop VDD / VSS               0.44% / 0.40%      0.44% / 0.40%
power                               74.4 mW            74.4 mW
DRC, LVS, routing                   pass               pass
==================================  =================  =================

``flow/hpf_filter/eco_fixed_swaps.tcl`` is removed, and
``flow/eco_apply.tcl`` no longer reads a level's list of swaps.

Failed or not run
-----------------

The first run of the stage on r17 was killed by the kernel for memory
during detailed routing (18.8 GB, beside the lane's stage and other runs),
and the lane's stage took over the route lock that it left. The second run
repeated the same repair exactly and routed alone. Its last log line
failed (``invalid command name``) because the script's final line was
edited while the session still read it. The database and the stage's
stamp had been written before that line, and fill, the final report, GDS
and the views were then run by hand with the same ORFS targets. The edits
made to the script after r17's run change only that log line, a comment,
and two lookups that r17 did not reach (a split buffer's name and the
DRT-1231 retry), and the stamps of r17 were renewed so that make does not
run the stage again.

The bad-input test of ``flow/eco_apply.tcl`` (FLW-0946 on a missing
instance) was not run, since the level's swap list is gone. Detailed
routing met no DRT-1231 on r17. Flat timing and a top built on r17's views
were not run.

Picture: ``doc/images/hpf_filter_routed.png`` (``scripts/layout_picture.py`` on this
run's ``6_final.def``).

Views written again
-------------------

r17's three timing views were written again with ``flow/abstract.tcl`` of
commit f7215d0, which gives the data inputs the driving cell's slew without
its delay and puts the 5% derate into the input checks
(``scripts/derate_view.py``). All 4,512 input checks of each view were
timed without the derate to the model's own values within 0.5 ps. The hold
checks rose by 10.7 to 14.9 ps at FF and 15.9 to 23.1 ps at SS, and the
setup checks by 10.6 to 18.8 ps at FF and 15.7 to 27.2 ps at SS.
hpf_top-r30 was repaired and signed off against these views. The LEF did
not change.

Views written a third time
--------------------------

r17's views were written again with ``flow/abstract.tcl`` of commit
8c01138, one session a corner. The derated input checks are now tables over
the input transition (5, 20, 40, 80, 160 and 320 ps), the clock port is
timed at 30 ps (slow), 18 ps (fast) and 22 ps (typical), and every pin
carries the kit's 320 ps slew limit. All 4,512 checks of each view timed
without the derate gave back the model's own values within 0.5 ps. Against
the model's scalars, the tabled hold checks moved by -19.0 to +23.7 ps at FF
and -30.5 to +34.3 ps at SS over the six transitions, and the setup checks
by +1.8 to +48.4 ps at FF and +4.8 to +75.3 ps at SS. At ``fv_data[73]``,
which hpf_top-r30 drove at 9.5 ps, the fast view's hold check (fall) reads
about 165.6 ps, where flat timing required 165.0 ps and the scalar view
156.4 ps. hpf_top-r31 was repaired against these views. The LEF did not
change.
