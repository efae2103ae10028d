hpf_filter-r18: the filter from an empty build folder
=====================================================

Verdict: not finished. The run is ``make partition-hpf_filter`` at 7 threads
(``SIGNOFF_CORES``, the ``make signoff`` default) on a new machine, the
build folder empty, with the filter's RTL and scripts as they were for
hpf_filter-r17 (the mends of commit 0ac44b5 do not reach the filter). It
routed clean through its first ECO round in the fourth run of that round,
with keep-out strips on M2 and M3 beside the macros, and its setup was then
closed by threshold-voltage swaps; hold misses by 4.2 ps at FF on one
endpoint.

Route
-----

.. code-block:: text

   5_1_grt: no overflow (37.8% of the resources used), 9 minutes 32 s
   5_2_route: 0 violations after 1 hour 17 minutes at 7 threads (beside the lane's routing)
   eco (threshold-voltage swaps): setup WNS -24.4 ps TNS -646.1 ps (slow) before,
                                  +1.1 ps after 156 cells swapped to SLVT; hold WNS -4.0 ps (fast)
   reroute: 1 net without wires, 1 keep-out
   eco route after repair:        setup WNS 11.9 ps (slow), hold WNS 3.0 ps (fast);
                                  228 cells new or resized, no slew violation

The routed ECO then routed the 418 touched nets incrementally. DRT-1231 (a
pin without an access point) stopped it three times, each time on another
rule register's input in ``g_way[2].u_rule``, and each time the stage
destroyed that net's wires and routed again. The third route stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 337.      (iterations 30 to 64)
   [ERROR FLW-0989] eco route: detailed routing left 337 violations

The 337 violations (172 metal spacing, 74 shorts, 58 end-of-line keep-outs)
are spread over the filter, 117 of them against VDD and VSS. r17 had
passed this stage, since its layout came from other thread counts and
earlier flows; this run shows that the incremental route is not robust.

Fix
---

``flow/hpf_filter/config.mk`` sets ``HPF_ECO_ROUTE_ALL = 1``, so the round
destroys every signal wire after its edits and routes every net again along
its guides, as the lane and the top already do. The make target resumed
from the routed database. Because the failed round had not marked the
earlier ECO stages as applied, the swap ECO ran again (0 cells swapped,
setup +0.7 ps) and the reroute stage too, before the round:

.. code-block:: text

   eco route before:              setup WNS 0.2 ps (slow), hold WNS -4.0 ps (fast); 90 slew violations
   eco route after setup repair:  setup WNS 11.4 ps (slow); no slew violation
   eco route: wires of 38,992 more signal nets destroyed, every net routed again along its guides

Routed whole, the round came within one violation of clean and stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.        (iterations 30 to 64, stubborn tiles)
   [ERROR FLW-0989] eco route: detailed routing left 1 violations
   violation type: Metal Spacing
     srcs: inst:g_way\[1\].u_way.u_macro net:net14770
     bbox = (24.5030, 70.6860) - (24.5160, 70.7040) on Layer M2

Mends
-----

Three more runs of the round, each from the same routed database at 7
threads:

1. With the mend of commit a6a1aa7, which destroys the wires of the nets
   that the routing report names and routes again: the first route ended
   at one M2 spacing again, as before. After the nets it named were routed
   again, the report named ``g_way[0].macro_rdata[45]`` at (24.503, 67.536)
   um, 3 um south of the first violation. The second try, which also destroys the
   wires of standard cells within 2 um, found no cell there. The run was
   stopped.
2. With keep-outs made for the mend (commit 7809bec), a routing obstruction
   on M2 over the violation's box: the first route of this run ended at
   (24.503, 67.536) on ``g_way[0].macro_rdata[45]`` itself, and the mend's
   route left it there, unchanged, as if the obstruction were not there.
   A probe on the flow's asap7 gcd example, run by hand, then showed that
   detailed routing reads obstructions only at its first call in a
   session. The run was stopped.
3. With strips of obstruction 0.02 um wide on M2 beside every macro's edge,
   made before the first route (commit 8543fe0, ``HPF_ECO_MACRO_KEEPOUT``):
   the route ended at 2 violations on the same net, at (24.503, 71.316) um:
   the M2 spacing to way macro 1 and a short with the strip. The search
   put the via's pad on the last M3 track beside the macro through the
   strip rather than anywhere else.

Cause, as far as it was read: the west way column (ways 0 to 3, x 24.5 to
57.8 um, pins on their east edges) can be crossed below M5 only through the
13 um gap between ways 1 and 2 (y 94.3 to 107.5 um), since ways 0 and 1,
and ways 2 and 3, stand 0.14 to 0.19 um apart, and M5 is the partition's
top layer. ``g_way[0].macro_rdata[45]`` runs from way 0's ``rd_out[45]`` at
(57.73, 2.78) um to ``g_way[0].u_rule.rule[45]`` at (21.29, 17.39) um, west of the
column. Its global route crosses in the gap and runs south on M3 along the
column's west edge (``5_2_route_pre_eco_route.odb``). Of way 0's 326 rule
cells, 30 stand west of the column (x 19.1 um and up), away from its pins,
and 30 read-data nets of ways 0 and 1 have a pin west of the column; the
other ways' rule cells stand in the centre column, at most 2 of them west
(``5_2_route_pre_eco_route.odb``, read by a script run by hand). Those nets
share the few M3 tracks between the column and the logic strip.

4. With the strips on M2 and M3 (commit ae8caf4), which take the last M3
   track beside every macro out of use: detailed routing ended with no
   violation (3,889 after the second iteration, 16 after the tenth, 0 at
   the end), in about 30 minutes of detailed routing.

.. code-block:: text

   eco route: 221 cells placed, every net routed again along its guides, 80 keep-out strips
   eco route after: setup WNS -8.0 ps TNS -44.3 ps (slow), hold WNS -4.2 ps (fast), no slew violation
   eco final (threshold-voltage swaps, commit 1c0bbb0):
     before: setup WNS -4.2 ps TNS -7.9 ps (slow), hold WNS -4.2 ps (fast)
     18 endpoints under 10 ps, 69 cells swapped to SLVT
     after:  setup WNS +17.6 ps (slow), hold WNS -4.2 ps (fast)

The two "before" figures differ because the round's own summary and the
swap stage extract the database in different sessions. The hold miss is one
endpoint: ``u_action_stage.macro_wdata[7]`` into action macro 0's
``wd_in[7]`` (flop, INVx1 RVT, BUFx5 LVT, then the macro's 50 ps hold),
-4.2 ps at FF. A hold mode of the swap stage, which slows the cells on such
paths by one flavour, stopped twice while reading the hold paths (signal 11,
then signal 6 in ``sta::Path::prevArc``), and is left off.

Sign-off
--------

``signoff run signoff/hpf_filter.toml -j 6 --out build/so/hpf_filter-r18``
(signoff 1.6d, without ``--record``):

.. code-block:: text

   SIGNOFF FAIL hpf_filter (not signed off): 26 passed; failed: slack, record
   fail hold/func/FF: -0.004152 ns, u_action_stage.macro_wdata[7]$_DFF_P_/QN to
        g_action[0].u_action.u_macro/wd_in[7]; 1 of 14872 endpoints miss (the same in mbist, shift, capture)
   fail wire_length_um: 5.5409e+05, recorded as 5.431e+05 (within 1.09e+04)
   setup_slack_ns=0.018907 hold_slack_ns=-0.004152 timed_endpoints=59707

The hold miss is the one that the flow's own timing read. The wire length
is that of this route, 2.0% over hpf_filter-r17's recorded figure; it is to
be recorded with the run that passes.

Picture: ``doc/images/hpf_filter_routed.png`` (``scripts/layout_picture.py``
on this run's ``6_final.def``, after the final swaps). The band across the
west way column is the gap between ways 1 and 2 through which the column is
crossed below M5.

Open
----

* Hold: -4.2 ps at FF at action macro 0's ``wd_in[7]``. It needs a delay
  cell there in a routed round, or a way to read the hold paths in the
  swap stage.
* The three views are written (one session a corner, from ``6_final``),
  from the database with the hold miss; a mend of it changes a path inside
  the filter, so they are to be written again with it.
* Each routed round that routes every net again loses its repair's gain
  (+11.4 to -8.0 ps here), as on the lane.
