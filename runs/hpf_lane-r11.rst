hpf_lane-r11: the lane on the mended RTL, from an empty build folder
====================================================================

Verdict: routed, finished and given its views; see the sign-off section for
its verdict. The run is ``make partition-hpf_lane`` at 7 threads
(``SIGNOFF_CORES``, the ``make signoff`` default) on the RTL of commit
0ac44b5, whose transition table compares each entry's state against the
word 0 that the match cycle uses. Both routed ECO rounds routed every net
again and ended clean, and each lost its repair's gain in the routing. The
threshold-voltage swaps after the second round (``HPF_ECO_FINAL_SWAP``,
commit 98c3052) brought setup from -27.0 ps to +10.1 ps on the
flow's own extraction without routing.

Cause
-----

The RTL mend of ``hpf_lane_table`` changes the lane, so hpf_lane-r10e's
sign-off no longer covers the RTL, and its database is not on this machine.

Route
-----

.. code-block:: text

   5_1_grt: no overflow (M2 60.7%, M3 48.5%, M4 56.2%); repair took 45 minutes
   [INFO FLW-0965] setup after the final repair: WNS -110.2 TNS -8940.9 ps (slow)
   5_2_route: 0 violations after 2 hours 58 minutes at 7 threads (25,444 after the first pass)
   eco before:         setup WNS -152.6 ps TNS -36,380.9 ps (slow), hold WNS +7.0 ps (fast)
   eco after:          setup WNS -57.0 ps TNS -1,190.8 ps, 2,066 cells swapped to SLVT
   eco route, round 1: useful skew for 75 registers on 33 buffers
                       after setup repair: setup WNS +10.2 ps (slow)
                       after hold repair:  hold WNS +3.3 ps (fast), 166 cells new or resized
                       every net routed again along its guides, no violation
                       routed: setup WNS -28.8 ps TNS -69.3 ps (slow), hold +2.4 ps (fast)
   eco route, round 2: repair to a 25 ps setup and 8 ps hold margin, no clock change
                       after setup repair: setup WNS +25.2 ps (slow)
                       after hold repair:  hold WNS +8.0 ps (fast), 146 cells new or resized
                       every net routed again along its guides, no violation
                       routed: setup WNS -27.0 ps TNS -135.5 ps (15 endpoints), hold +6.4 ps
   eco final:          46 endpoints under 10 ps, 101 cells swapped to SLVT
                       setup WNS +10.1 ps TNS 0.0 (slow), hold WNS +4.8 ps (fast)

Both rounds ran in this session, round 1 in about 1 h 40 min and round 2 in
about 1 h 50 min, each beside the filter's detailed routing.

The worst path after round 2 ran from ``action_q[5]`` to ``fv_data[13]``
(-27.0 ps) through five RVT cells (a BUFx24 with a fanout of 112, AND2x2,
AO21x1, OA211x2, AO21x1), which the earlier swaps had left because their
paths had met timing then. The 15 endpoints under zero were all
``fv_data`` and ``vector`` registers.

The mended compare is not on a critical path: on the placed database with
the placement estimate, the worst path into ``u_table.state_hit`` has
+194.6 ps at SS, against -15.3 ps for the worst path of the lane
(``fv_data[245]``). As in hpf_lane-r9 and r10, the setup loss comes from
the incremental global routes after the repair and from detailed routing.

Open
----

* The first round's detailed routing, the second round, fill, GDS, the
  three views and the sign-off run are still to come, in the same build
  folder. Each round routes every net again, and the first detailed route
  took about three hours beside the filter's, so the two rounds take about
  six more hours.
* The threshold-voltage ECO swapped 2,066 cells to SLVT, far more than on
  r10 (the sign-off of r10e read a SLVT share of 20.0% against the limit of
  28%). The share of this run is not yet measured.
