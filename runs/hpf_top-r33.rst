hpf_top-r33: the top of the current RTL, with repeaters on the long clock wires
================================================================================

Verdict: not signed off; the run has not reached its final database. r33 is
``make finish LEVEL=hpf_top RUN=main NUM_CORES=14`` (the ``make signoff``
thread count) from an empty build folder (``build/flow/hpf_top/main``), on
the RTL of commit 2cd59b8 (``stream_open`` kept through a core reset) and
the flow of commit c3174d7 (repeaters on the long clock wires ahead of the
first round's clock balance), against the views of hpf_lane-r11 and
hpf_filter-r19. hpf_top-r32's build folder was kept aside as
``build/flow/hpf_top/r32`` for the probes named below.

Stages
------

Times are the stages' own, at 14 threads beside one CI rehearsal thread.

==============================  ===========  ==========================================
stage                           time         result
==============================  ===========  ==========================================
synthesis                       about 1 min  48,681 cells (``synth_stat.txt``)
placement                       about 6 min  2,430 buffers on 616 nets for slew
clock tree                      10 min 18 s  3 balance passes (mean 935.0 ps at SS,
                                             915.8 to 971.3 ps after the trim); hold
                                             repair: 247 buffers, stopped within
                                             margin (RSZ-0064)
global route                    20 min 55 s  no overflow after 17 extra iterations,
                                             1,477,846 um; repair: 424 buffers on
                                             345 nets for slew, setup left at
                                             -83.2 ps (RSZ-0062)
detailed route                  38 min 43 s  0 violations, 1,324,445 um, 22.9 GB
swap ECO                                     setup -59.9 to -5.5 ps, 1,167 cells to
                                             SLVT; hold -50.0 ps at FF
==============================  ===========  ==========================================

Global route (``grt_probe.rpt``, after the stage's repair):

.. code-block:: text

   slew u_filter    0 inputs over 320 ps, worst scan_en at 244.4 ps
   slew u_lane0..3  0 inputs over 320 ps, worst hdr_data[325] of u_lane3 at 232.7 ps
   header west: 1024 nets, global routes 9.5 mm, half-perimeter 7.9 mm, 1 over 2x
   header east: 1024 nets, global routes 17.6 mm, half-perimeter 13.1 mm, 25 over 2x
   setup: 333 endpoints under 0 among the 1298 worst, worst -83.2 ps
          (most of them egr_tdata and egr_tag outputs)

First attempt at ECO round 1 (flow of c3174d7; log kept as
``build/flow/hpf_top/r33a_round1/5_2_eco_route.log``), with the repeaters on
the long clock wires (``HPF_ECO_CLOCK_REPEAT_SLEW = 50``) ahead of the
balance, on every branch of the tree:

.. code-block:: text

   eco route before: setup WNS -5.5 ps (slow), hold WNS -50.0 ps (fast); 83 slew violations, worst slack -158.2 ps
   clock balance before: register mean 889.8 ps at SS, 1223 groups from -71.9 to 115.3 ps about it
   clock balance: repeat pass 1, 67 repeaters for pins over 50.0 ps of slew (worst 275.4 ps)
   clock balance: repeat pass 2, 36 repeaters (worst 209.4 ps)
   clock balance: repeat pass 3, 9 repeaters (worst 94.6 ps)
   clock balance: repeat pass 4, 0 repeaters
   clock balance after the repeaters: register mean 916.7 ps at SS, 1228 groups from -62.2 to 94.4 ps about it
   clock balance: target 976.7 ps at SS, 774 delay buffers of 17.6 ps added, 113 repeaters for slew
   clock balance after the repair's estimate: 1228 groups from -28.4 to 29.2 ps about the target
   eco route after repair_design: 2 slew violations, worst slack -15.9 ps
   eco route after setup repair: setup WNS -32.3 ps (slow)
   eco route after hold repair:  setup WNS -32.3 ps, hold WNS -2.1 ps (fast)
   eco route: 1626 cells new or resized; every net routed again along its guides
   DRT: 0 violations at the end
   eco route after: setup WNS -64.7 ps TNS -1,914.2 ps (slow), hold WNS -59.6 ps TNS -45,731.4 ps (fast);
                    2 slew violations, worst slack -33.3 ps

The same point of hpf_top-r32's first round, before routing, read hold
-31.6 ps at FF and setup +3.4 ps.

Routed, the first round's result misses hold at the partition inputs. A
timing session run by hand at FF on it (``probe_h1.log``, one corner
loaded, the round's SPEF) read 1,679 hold paths under 0: 510 from
``u_lane1_header_station`` into ``u_lane1/hdr_data`` and about 1,000 from
the four vector stations into ``u_filter/fv_data``; the worst,
``u_vector_station1.control_out[1]`` into ``u_lane1``, at -59.6 ps, with
the lane's clock pin behind nine of the new repeaters (one of them 69.5 ps
at FF). The repeaters' nets were timed on estimated wires in the balance,
which placed the partitions' pins on the target at SS.

Port register clock arrivals on the same database, by hand at FF and at SS
(``probe_ps_fast.log``, ``probe_ps_slow.log``; 1,109 core_clk registers on
paths from the data inputs and to the outputs that the session's path
search found, not the sign-off's set of 2,328):

.. code-block:: text

   FF  core_clk: mean 641.2 ps, from -18.9 to +27.0 ps about it; u_ingress.port_data +8.5 ps on average, +27.0 ps at most
   SS  core_clk: mean 964.9 ps, from -29.3 to +34.1 ps about it; u_ingress.port_data +11.3 ps on average, +34.1 ps at most
   FF  pclk:     83 registers from 85.7 to 89.6 ps

hpf_top-r32's sign-off read the ingress port registers up to 53.3 ps after
the mean at FF and 42.9 ps at SS.

The second round (``r33a_round1/5_2_eco_route_r2.log``) repaired setup to
-1.1 ps on its estimate and put 108 delay cells and the resizer's hold
buffers in for the partition inputs, 4,056 cells new or resized in all,
with hold +10.0 ps at FF on the estimate. Its incremental global route
(``global_route -end_incremental``) then ran on one thread in the maze
router for 85 minutes without a message, and the run was stopped there.

The repeaters on the branches to the partition clock pins were the cause
of the partition hold misses, so the step now leaves every net that leads
to a partition clock pin as it is (commit 7578184). By hand on r33's routed
database (``probe_rep3.log``) it then put 58 repeaters in one pass. That
session called the step with odb edits in place of the stage's
``insert_buffer``, so the new nets carried no parasitics and the later
passes saw no slew on them; its "one pass" and its arrivals do not hold for
the stage, which found 31 and 8 more in its second and third passes (below). The routed database before the
first round (``5_2_route_pre_eco_route.odb``) was put back as
``5_2_route.odb``, the swap ECO's stamp kept newer than it, and ``make
finish`` started again from the first round.

ECO round 1 again (flow of 7578184, ``5_2_eco_route.log``):

.. code-block:: text

   clock balance before: register mean 889.8 ps at SS, 1223 groups from -71.9 to 115.3 ps about it
   clock balance: repeat pass 1, 58 repeaters for pins over 50.0 ps of slew (worst 275.4 ps)
   clock balance: repeat pass 2, 31 repeaters (worst 209.4 ps)
   clock balance: repeat pass 3, 8 repeaters (worst 88.6 ps)
   clock balance: repeat pass 4, 0 repeaters
   clock balance after the repeaters: register mean 903.0 ps at SS, 1228 groups from -48.5 to 108.2 ps about it
   clock balance: target 963.0 ps at SS, 741 delay buffers of 17.6 ps added, 98 repeaters for slew
   clock balance planned: 1228 groups from -8.8 to 48.2 ps about the target
   clock balance after the repair's estimate: 1228 groups from -30.1 to 46.7 ps about the target
   eco route after setup repair: setup WNS -27.3 ps (slow); 5 slew violations, worst slack -239.5 ps
   eco route after hold repair:  hold WNS 3.1 ps (slow), -17.1 ps (fast)
   eco route: 1758 cells new or resized; every net routed again along its guides
   DRT: 24,091 violations after the first pass, 0 at the end
   eco route after: setup WNS -15.0 ps TNS -135.5 ps (slow), hold WNS -33.9 ps (slow), -53.2 ps TNS -16,357.4 ps (fast);
                    10 slew violations, worst slack -125.1 ps

A timing session run by hand at FF on that database (``probe_h2.log``, one
corner loaded, the round's SPEF) read 959 hold paths under 0, none of them
into a partition: the worst, ``u_buffer.u_march.check_pipe[2]`` into
``u_buffer.write_first[507]``, at -53.2 ps, the rest mostly the release
strip's row registers into its egress registers and a few ingress inputs.
Port register clock arrivals at FF, as above (``probe_ps2_fast.log``, the
same 1,109 registers):

.. code-block:: text

   FF  core_clk: mean 632.6 ps, from -19.2 to +30.8 ps about it; u_ingress.port_data +8.3 ps on average, +30.8 ps at most
   FF  pclk:     83 registers from 85.7 to 89.6 ps

ECO round 2 (``5_2_eco_route_r2.log``), on its estimate before routing:

.. code-block:: text

   eco route after balancing: setup WNS 19.9 ps (slow), hold WNS 9.7 ps (fast); 3 slew violations, worst slack -85.3 ps
   eco route: hold margin 15 ps at 578 registers reached from 578 inputs
   eco route: 175 delay cells in front of 189 pins under the hold margin, 180 of them mended
   eco route: 2956 cells new or resized; every net routed again along its guides
   DRT: 0 violations at the end
   eco route after: setup WNS -37.1 ps TNS -100.1 ps (slow), hold WNS 5.1 ps (slow), -6.6 ps TNS -20.7 ps (fast);
                    4 slew violations, worst slack -88.5 ps

The same point of hpf_top-r32 read setup -18.0 ps (TNS -48.5 ps) and hold
-15.0 ps at FF (TNS -1,119.0 ps). Its incremental global route ended
normally.

State at the end of this record
-------------------------------

The third round had started on the second round's routed database when the
run was stopped. The window stage, the final swaps, finish and every
sign-off check of r33 have not run. The build machine was then replaced,
and r33's build folder, with every database and log named above, was lost
with it, so r33 cannot be resumed. The top of the current RTL is built again
from an empty build folder as hpf_top-r34. The figures above are the
flow's and the own sessions', not the sign-off's.
