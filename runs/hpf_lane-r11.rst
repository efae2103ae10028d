hpf_lane-r11: the lane on the mended RTL, from an empty build folder
====================================================================

Verdict: **SIGNOFF PASS** (27 checks), setup +10.1 ps, hold +4.8 ps. The run is ``make partition-hpf_lane`` at 7 threads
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

Sign-off
--------

``signoff run signoff/hpf_lane.toml --record -j 6 --out build/so/hpf_lane-r11``
(signoff 1.6d, 1,322 s, beside the filter's routing and a CI rehearsal):

.. code-block:: text

   SIGNOFF PASS hpf_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.010144 hold_slack_ns=0.004844 timed_endpoints=52623
   electrical: 0 pins over; worst slew _69803_/C 0.2924 ns (at most 0.32)
   ir: 0.38% (2.68 mV); utilisation 60.0%; coverage 100% of lines and branches
   mutants: 26 of 30 caught, 16 of 20 in control

SLVT share (``scripts/slvt_share.py`` on ``6_final.v``): 11,050 of 46,788
cells, 23.62% against the limit of 28%.

Picture: ``doc/images/hpf_lane_routed.png`` (``scripts/layout_picture.py`` on
this run's ``6_final.def``).

Open
----

* Each routed ECO round loses its repair's gain once every net is routed
  again (39 and 52 ps here). The final swaps closed this run without
  routing, but a round that needs sizing or buffers after them would meet
  the same loss.
* The views were written from ``6_final`` one session a corner; the top has
  not yet been built on them.
