hpf_filter-r18: the filter from an empty build folder
=====================================================

Verdict: not finished. The run is ``make partition-hpf_filter`` at 7 threads
(``SIGNOFF_CORES``, the ``make signoff`` default) on a new machine, the
build folder empty, with the filter's RTL and scripts as they were for
hpf_filter-r17 (the mends of commit 0ac44b5 do not reach the filter). It
stopped in the first round of the routed ECO, one violation short of a
clean route with every net routed again.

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

Open
----

The one M2 spacing violation lies between ``net14770`` and the M2
obstruction of way macro 1. At the same thread count ``make`` gives the same
route, so the stage needs a mend before it can pass. The next step is to
destroy the wires of the nets that a few leftover violations name and to
route again on the routed database, as the stage already does for DRT-1231.
Fill, GDS, the three views and the sign-off run follow, in the same build
folder.
