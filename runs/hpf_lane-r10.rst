hpf_lane-r10: sizing ECO after routing
======================================

r10 is a copy of hpf_lane-r9 from its routed database on (after r9's
threshold-voltage swaps), with the new sizing ECO, ``flow/eco_route.tcl``,
run on it and fill, final report, GDS and the three timing views written
again. The clock tree is not touched.

Causes
------

r9 signed off OPEN on two checks:

.. code-block:: text

   fail output_setup/func/SS: -0.010745 ns (at least 0), fv_data[114]$_DFFE_PP_/QN to fv_data[114]; 3 of 289 endpoints miss
   fail setup/func/SS: -0.009782 ns (at least 0), read_walk[53]$_DFF_P_/QN to key_q[27]$_SDFF_PN0_/D; 9 of 12870 endpoints miss
   fail slew/func/SS: 102 pins over; worst u_table.g_entry[6].entry_rule[1]$_DFF_P_/D 0.3856 ns (at most 0.32)

* Slew: the transition table's entry registers take their data from nets
  that the lane repaired at global route only. Extracted, the flow counted
  141 pins over 320 ps at its two corners (sign-off 102 at SS), with the
  same worst pin and slew as sign-off.
* Internal setup: the ``read_walk`` to ``key_q`` paths were all SLVT after
  r9's swaps, so only sizing or buffering could mend them.
* Output setup: ``fv_data[114]`` is driven by its port buffer ``output612``
  at the east edge, and that buffer by ``place10243`` (BUFx6f, SLVT) 82 um
  to the west. The wire between them takes most of the path, and no cell on
  it can be swapped or sized enough to mend it.

Fix
---

``flow/eco_route.tcl`` (4 threads) reads r9's routed database with its own
extraction, the SPEF ahead of the SDC, and repairs in this order:

.. code-block:: text

   [INFO FLW-0982] eco route before: setup WNS -9.8 TNS -59.2 ps, hold WNS 12.3 TNS 0.0 ps (slow)
   [INFO FLW-0983] eco route before: 141 slew and 0 capacitance violations, worst slew slack -65.6 ps
   [INFO RSZ-0038] Inserted 43 buffers in 35 nets.
   [INFO RSZ-0051] Resized 21 instances: 13 up, 0 up match, 0 down, 8 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0982] eco route after setup repair: setup WNS -10.5 TNS -10.5 ps, hold WNS 12.3 TNS 0.0 ps (slow)
   [INFO FLW-0992] eco route: net10242 split at (132.0, 47.0) um, 83.0 um of wire in front of fv_data[114] (setup -10.5 ps)
   [INFO FLW-0982] eco route after 5 wires split: setup WNS 9.8 TNS 0.0 ps, hold WNS 12.3 TNS 0.0 ps (slow)
   [INFO FLW-0982] eco route after hold repair: setup WNS 52.9 TNS 0.0 ps, hold WNS 4.4 TNS 0.0 ps (fast)
   [INFO FLW-0984] eco route: 86 cells new or resized, 18 masters changed in all

The stage stopped twice on r10 before this run. The incremental global
route after the repair ended with congestion (GRT-0116), so it now leaves
the overflow to detailed routing, which must end clean anyway. Then
``insert_buffer`` did not keep the name that it was given, and the lookup
of the new buffer failed, so it is now found by pattern.

repair_design, aiming 15% under the limit, buffered 35 nets. Setup repair
mended every internal endpoint but left ``fv_data[114]`` at
-10.5 ps, so the stage now splits the longest wire in front of each output
that stays under the margin. Five outputs got a BUFx6f halfway along
83 to 98 um of wire (``fv_data[48]``, ``[53]``, ``[54]``, ``[113]``,
``[114]``), and setup then read +9.8 ps before routing.

Detailed routing of the 240 nets without wires took 1 hour 8 minutes at
4 threads (peak 18.6 GB) and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3804.
   [INFO DRT-0199]   Number of violations = 1166.
   [INFO DRT-0199]   Number of violations = 1072.
   [INFO DRT-0199]   Number of violations = 29.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0982] eco route after: setup WNS -15.2 TNS -115.2 ps, hold WNS 12.1 TNS 0.0 ps (slow)
   [INFO FLW-0982] eco route after: setup WNS 53.8 TNS 0.0 ps, hold WNS 4.3 TNS 0.0 ps (fast)
   [INFO FLW-0983] eco route after: 0 slew and 0 capacitance violations, worst slew slack 43.7 ps

Slew and hold held after routing, setup did not. The field-vector outputs
met (worst ``fv_data[113]`` +5.0 ps), but 15 endpoints of the
``read_walk`` to ``key_q`` and ``length_q`` paths fell from +9.8 ps to as
low as -15.2 ps (``key_q[20]``). Before the ECO, the worst path to that
register came from ``read_walk[53]`` at -7.3 ps. It now comes from
``read_walk[54]`` through ``_39158_`` (OAI21x1), which drives 13.7 fF at a
150 ps slew. The repair timed the nets that it changed on their global
routes, and after routing these paths came out at least 25 ps slower than
that estimate, against a 10 ps margin. This run does not tell apart the
changed nets' own routes from the neighbours that detailed routing moved
to clear its 3,804 violations. The clock arrival at ``key_q[20]`` moved by
0.8 ps.

Sign-off
--------

Fill, the final report, GDS and the three timing views followed on r10.
``signoff run signoff/hpf_lane.toml -D run=r10 --out build/so/hpf_lane-r10
-j 3`` (whole, not recorded): **FAIL**, 26 checks pass, open ``slack``, and
``electrical`` fails only on its own row in ``signoff/pending``, under which
nothing fails any more:

.. code-block:: text

   fail pending/*: nothing fails under the pending row hpf_lane:electrical: remove the row
   fail setup/func/SS: -0.015228 ns (at least 0), read_walk[54]$_DFF_P_/QN to key_q[20]$_SDFF_PP0_/D; 15 of 12870 endpoints miss, by 0.1152 ns in all

Sign-off's setup matches the ECO's own reading after routing to 0.03 ps.
With the pending row of ``electrical`` removed, the run would be OPEN on
``slack`` alone.

==================================  =================  =================
figure (sign-off)                   hpf_lane-r9        hpf_lane-r10
==================================  =================  =================
setup at SS, internal               -9.8 ps (9)        -15.2 ps (15)
setup at SS, field-vector outputs   -10.7 ps (3)       met
hold                                +1.9 ps            +4.3 ps
slew over 320 ps at SS              102 pins (386 ps)  0 (worst 276 ps)
slew over 320 ps at TT, FF          64, 97 pins        0, 0
mean clock arrival SS / TT / FF     232.1 / 172.6 /    232.9 / 173.2 /
                                    141.4 ps           141.9 ps
clock skew                          45.9 ps            45.4 ps
port skew at FF                     20.7 ps            20.3 ps
placed cells                        46,665             46,727
cell area                           6,410.8 um2        6,424.9 um2
utilization                         59.8%              59.9%
static drop VDD                     0.38%              0.38%
DRC, LVS, routing                   pass               pass
==================================  =================  =================

Clock insertion
---------------

The clock tree was not rebuilt, and detailed routing left it within 1 ps.
``scripts/port_clock.sh`` (func, with hpf_top-r22 and its pin slews) gave
the insertion from the lane's clock pin to its 868 port registers, here for
``u_lane1``:

===========  ==========================  ==========================
corner       r9 mean / min / max (ps)    r10 mean / min / max (ps)
===========  ==========================  ==========================
slow         202.8 / 189.2 / 224.7       203.1 / 189.4 / 224.5
fast         137.2 / 125.5 / 156.2       137.4 / 125.7 / 156.1
===========  ==========================  ==========================

The other three copies moved by the same 0.2 to 0.3 ps. The script fails
at the fast corner on both runs, as it did on r9 alone: ``u_lane0`` and
``u_lane2`` are clocked 56.7 and 55.8 ps (r9) and 57.5 and 56.7 ps (r10)
after the top's registers, against 47 ps. The cause is on the top's side
(those two pins see 420 to 430 ps of slew), and the lane's views moved it
by under 1 ps.

Second round (r10b)
-------------------

The next attempt was a second round of the same stage on r10's routed
database, in ``build/flow/hpf_lane/r10b`` (a copy of r10 without the
stage's stamp, 6 threads). Every net but the few that the round changes is
then timed on its extracted routes:

.. code-block:: text

   [INFO FLW-0982] eco route before: setup WNS -15.2 TNS -115.2 ps, hold WNS 12.1 TNS 0.0 ps (slow)
   [INFO RSZ-0059] Removed 4 buffers.
   [INFO RSZ-0051] Resized 12 instances: 6 up, 0 up match, 0 down, 6 VT
   [INFO FLW-0982] eco route after setup repair: setup WNS 1.2 TNS 0.0 ps, hold WNS 12.1 TNS 0.0 ps (slow)
   [INFO FLW-0992] eco route: net10239 split at (127.0, 52.0) um, 94.0 um of wire in front of fv_data[117] (setup 1.2 ps)
   [INFO FLW-0982] eco route after hold repair: setup WNS 10.1 TNS 0.0 ps, hold WNS 12.1 TNS 0.0 ps (slow)
   [INFO FLW-0984] eco route: 10 cells new or resized, 11 masters changed in all

Its first start stopped at the split with FLW-0993, because r10's own
``eco_split_1`` matched the new buffer's name; the lookup now takes only
cells that the stage added. The second start reached detailed routing of
96 nets and stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_table.g_entry\[2\].entry_mask\[29\]$_DFF_P_/SE does not have access point
   [INFO FLW-0988] eco route: DRT-1231 on attempt 1, wires of 0 more nets destroyed

The stage's retry looked the instance up without the escaped brackets that
the log and the database keep, found nothing and destroyed no wire (the pin
is on ``scan_enable_0_220_net``). The lookup now takes the name as logged.

A third start (6 threads) found the instance, destroyed that net's wires
and routed again, but detailed routing stalled:

.. code-block:: text

   [ERROR DRT-1231] Pin u_table.g_entry\[2\].entry_mask\[29\]$_DFF_P_/SE does not have access point
   [INFO FLW-0988] eco route: DRT-1231 on attempt 1, wires of 1 more nets destroyed
   [INFO DRT-0199]   Number of violations = 2601.
   [INFO DRT-0199]   Number of violations = 1787.
   [INFO DRT-0199]   Number of violations = 1156.
   [INFO DRT-0199]   Number of violations = 1135.
   ...                                          (64 iterations, 40 minutes)
   [ERROR FLW-0989] eco route: detailed routing left 1135 violations

The violations (551 metal spacing, 260 shorts, 251 end-of-line keep-outs)
lie in a band from y = 30 to 90 um across the whole width, 275 of them
against VDD and VSS; whether the band follows the scan enable net was not
looked at. The stage stopped
before writing its database, so r10b's routed database is still r10's.

Full reroute (r10c)
-------------------

``HPF_ECO_ROUTE_ALL = 1`` makes the stage destroy the wires of every signal
net after its edits and route them all again along their guides.
hpf_lane-r10c is a copy of r10 that runs the second round this way
(5 threads). The edits were r10b's (10 cells, setup +10.1 ps estimated),
and detailed routing of all 47,426 nets ended clean after 1 hour 35
minutes (23,186 violations in the first iteration, 0 at the end), but
setup came back to where it was:

.. code-block:: text

   [INFO FLW-0982] eco route after: setup WNS -14.5 TNS -76.0 ps, hold WNS 12.8 TNS 0.0 ps (slow)
   [INFO FLW-0982] eco route after: setup WNS 48.0 TNS 0.0 ps, hold WNS 2.9 TNS 0.0 ps (fast)
   [INFO FLW-0983] eco route after: 0 slew and 0 capacitance violations, worst slew slack 39.5 ps

The worst path after it, from a session on r10c's routed database with the
stage's own extraction (SS):

.. code-block:: text

   Startpoint: read_walk[53]$_DFF_P_          clock network delay 249.0
   Endpoint: key_q[16]$_SDFF_PP0_             clock network delay 208.0
   ... 19 cells, among them
     7   15.2   75.8   57.8 1025.2 v _58935_/Y (AO221x2_ASAP7_75t_SL)
                86.5   15.5 1040.7 v _59556_/C (OA211x2_ASAP7_75t_SL)
     1    9.6   57.4   76.9 1117.6 v _59556_/Y (OA211x2_ASAP7_75t_SL)
                65.6   11.9 1129.5 v key_q[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                             -14.5   slack (VIOLATED)

Cause, as far as these runs show it: the path has 19 cells, all but two
SLVT, three nets of 10 to 16 fF that each add 12 to 21 ps of wire, and
``key_q`` is clocked 41 ps before ``read_walk``. Repairs after routing
gain about 25 ps on global-route estimates, and detailed routing, whether
of the touched nets alone (r10) or of every net (r10c), takes that back.
What is left to try needs the lane's tree or placement again: clocking the
``key_q`` and ``length_q`` leaves later (useful skew, after the tree) or
holding the key path's cells together. r10c is not signed off and r10
stays the lane's run; r10c's hold at FF is 2.9 ps, against r10's 4.3.

Open
----

Setup is open at -15.2 ps on 15 endpoints (r10, signed off; r10c -14.5 ps
on its own reading). Three rounds after routing (r10, r10b, r10c) have not
closed it.

r10 ran the stage before later edits that change only its last log line,
a comment and the two lookups above, which it did not reach, and its
stamps were renewed so that make does not run the stage again. Not run on
r10: flat timing, and a top built on r10's views.

Picture: ``doc/images/hpf_lane_routed.png`` (``scripts/layout_picture.py`` on this
run's ``6_final.def``).
