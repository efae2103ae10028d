hpf_top-r31: a fourth ECO round against the corrected partition views
=====================================================================

Verdict: not signed off; stopped after the round's detailed routing, which
lost 248 ps of setup and left 268 pins over the slew limit.

r31 is a copy of hpf_top-r30 from its routed database (after the third ECO
round), with ``flow/eco_route.tcl`` of commit 39d2f57 run on it as a fourth
round (``HPF_ECO_ROUND = 4``, log ``5_2_eco_route_r4.log``) at 12 threads,
against the views of hpf_lane-r10e and hpf_filter-r17 written a third time
(tabled input checks, the clock port at the top's slew, every pin limited to
320 ps; see those runs' records).

Cause
-----

Flat timing of r30 failed hold at FF by 2.0 ps from
``u_vector_station0.data_out[73]`` into the filter, where the top had read
+5.9 ps through the filter's view. A probe on the filter alone
(``fv_data[73]``, FF, the view session's own constraints) timed the input's
hold check at every pair of data transition (5 to 37 ps) and clock
transition (0 to 20 ps):

================================  ===========  ==========
check at ``fv_data[73]``, fall    transitions  hold (ps)
================================  ===========  ==========
the scalar view (model)           37 / 0       156.4
what the top gives                9.5 / 12.7   165.0
================================  ===========  ==========

write_timing_model writes scalars at the session's slews, so the view was
8.6 ps optimistic for an input that the top drives fast, which is the 7.9 ps
between the top and flat timing. The views' input checks are now tables
over the input transition, and the clock port is timed at the top's slew.

The tabled views showed a second fault. write_timing_model gives pins no
slew limit, so neither the top's repair nor its sign-off had judged the
slew at a partition input. With each input limited to the kit's 320 ps, r30
read 208 pins over the limit at SS (``eco route before``), 206 of them
partition inputs, the worst ``u_lane3/hdr_data[9]`` at 933 ps; 580 inputs
were over 256 ps. Most are the header buses to the upper lanes
(``u_lane3`` 108 pins, ``u_lane2`` 19), whose routes climb the channels
beside the lower lanes and detour: the wire from ``u_east_header_station``
to ``u_lane3/hdr_data[165]`` runs about 395 um, south and then north over
the west lanes on M7, for 80 um between its pins (``6_final.def``), and its
SPEF gives 7,250 ohm and 74.9 fF.

Round
-----

.. code-block:: text

   eco route before:               setup WNS 6.3 ps (slow), hold WNS -3.0 ps (fast); 208 slew violations, worst slack -612.6 ps
   repair_design:                  458 buffers in 386 nets, 29 resized; 28 slew violations left (worst -533.3 ps)
   eco route: 51 partition inputs over 256 ps split, 0 left (FLW-0967; 28 over the limit)
   eco route after setup repair:   setup WNS 25.0 ps; hold WNS -17.0 ps (fast)
   eco route: 26 delay cells in front of 75 pins under the hold margin, 24 of them mended
   eco route after balancing:      setup WNS 23.0 ps, hold WNS 11.8 ps (slow), 3.6 ps (fast); 0 slew violations
   eco route: 974 cells placed, every net routed again along its guides
   DRT: 28,216 violations after the first pass, 0 at the end
   eco route after:                setup WNS -241.6 ps TNS -2,057.5 ps (slow), hold WNS -3.7 ps (fast); 268 slew and 3 capacitance violations, worst slew slack -849.5 ps

The round's own timing after the repairs is on Steiner trees for the new
nets (``HPF_ECO_R4_ESTIMATE = placement``). Routed, the new nets detoured as
the old ones had: of the 268 pins over the limit, 190 are on nets driven by
``repair_design``'s new buffers (``wire*``, ``load_slew*``), which it had
placed near the drivers, and 17 on the split repeaters' nets; 122 are
``u_lane3`` inputs and 68 ``u_lane2`` inputs. The worst setup path runs from
``u_west_header_station.data_out[332]`` (an INVx1 at (16, 185) um) into
``u_lane2`` at 1,035 ps of slew. The round was not finished, and r30 stays
the main run.

Open
----

The detours are measured on r30's routed layout: the routed length of each
of the 1,025 header nets (its segments in ``6_final.def``) against the
half-perimeter of its pins' bounding box (from the database):

=============  ======  ========  ========  =========  =========
column         nets    routed    HPWL      over 1.5x  over 2x
=============  ======  ========  ========  =========  =========
east (1, 3)    513     65.3 mm   35.4 mm   170        109
west (0, 2)    512     46.1 mm   35.2 mm   82         25
=============  ======  ========  ========  =========  =========

Each header net drives the same bit into the lower and the upper lane of a
column, whose pins stand about 70 um apart on the column channel's edge; the
east station, placed freely, stands at the south end (about y 90 to 126
um), so every bit to ``u_lane3`` climbs the 10.8 um column channel past
``u_lane1``'s pins. The ad hoc scripts that made this table and the probes
above were run by hand and are not in the repository.

The header buses to the upper lanes need room, not repair on the routed
database: every round that routes them again in the same channels detours
them again. The next step is judged at global route on a new top run: the
views' limits seen from placement on (so that the repair before global
routing buffers these nets on their estimated routes), repeaters for the
upper lanes' header bits placed in the channel at half height, or header
stations beside the upper lanes. The probe of r30 against the corrected
views is in ``build/so/r30-newviews`` (``signoff run --only
slack,electrical``).

The flow's fourth round stays in ``flow/hpf_top/config.mk`` with
``HPF_ECO_ROUNDS`` set back to 3, so ``make`` does not run it.
