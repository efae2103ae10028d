hpf_top-r32: the top of the current RTL on the partitions' signed-off views
==========================================================================

Verdict: not signed off. On the final database, ``slack`` misses hold by
4.3 ps at FF on one ingress input, ``clocks`` fails on the ingress port
registers' skew at FF, and the other checks have not run. r32 is ``make finish LEVEL=hpf_top RUN=main
NUM_CORES=14`` (the ``make signoff`` thread count) from an empty build
folder (``build/flow/hpf_top/main``), on the RTL of commit 19edbb8 (a
header station for each lane) and the flow of commit 17979d0, against the
views of hpf_lane-r11 and hpf_filter-r18. The filter's views were written
again from hpf_filter-r19 while the top was in detailed routing, so its
ECO rounds read r19's; r19 changed six cell masters inside the filter, and
its LEF came out the same.

Stages
------

Times are the stages' own, at 14 threads beside the filter's last stages
and sign-off.

==============================  ===========  ==========================================
stage                           time         result
==============================  ===========  ==========================================
synthesis                       about 1 min  48,633 cells
placement                       5 min 5 s    2,416 buffers on 625 nets for slew
clock tree                      9 min 35 s   3 balance passes (mean 977.4 ps at SS,
                                             953.1 to 1,069.6 ps); hold repair: 265
                                             buffers, stopped within margin (RSZ-0064)
global route                    24 min 14 s  no overflow after 19 extra iterations,
                                             1,494,969 um; repair: 564 buffers for
                                             slew, setup left at -77.6 ps (RSZ-0062)
detailed route                  38 min 27 s  0 violations after 8 iterations,
                                             1,336,142 um, 24.3 GB
swap ECO                                     setup -51.2 to +0.1 ps, 293 cells to SLVT;
                                             hold -67.1 ps at FF
==============================  ===========  ==========================================

Global route (``grt_probe.rpt``, after the stage's repair):

.. code-block:: text

   slew u_filter    2 inputs over 320 ps, worst fv_data[608] at 372.5 ps
   slew u_lane0..3  0 inputs over 320 ps, worst 254.1 ps (cfg_wdata[31] of lanes 0 and 2)
   header west: 1024 nets, global routes 9.7 mm, half-perimeter 8.0 mm, 2 over 2x
   header east: 1024 nets, global routes 19.0 mm, half-perimeter 14.3 mm, 22 over 2x
   setup: 228 endpoints under 0 among the 1298 worst, worst -33.4 ps
          (198 of them egr_tdata outputs, 15 egr_tag)
   hold:  1000 endpoints under 0 among the 1212 worst, worst -84.8 ps
          (u_ingress 580, u_buffer 201, u_stat_south 151)

The header inputs of every lane are under the slew limit at global route,
where hpf_top-r30's routed top had 208 partition inputs over it.

ECO round 1 (``5_2_eco_route.log``):

.. code-block:: text

   eco route before: setup WNS 0.1 ps (slow), hold WNS -67.1 ps (fast); 117 slew violations, worst slack -440.4 ps
   clock balance before: register mean 938.2 ps at SS, 1236 groups from -80.2 to 123.6 ps about it
   clock balance: target 998.2 ps at SS, 597 delay buffers of 19.7 ps added, 3 repeaters for slew
   eco route after repair_design: 0 slew and 0 capacitance violations
   eco route after setup repair:  setup WNS 3.4 ps (slow)
   eco route after hold repair:   setup WNS 3.4 ps, hold WNS -31.6 ps (fast); 25 hold buffers (RSZ-0064)
   eco route: 1174 cells new or resized; every net routed again along its guides
   DRT: 24,514 violations after the first pass, 0 at the end
   eco route after: setup WNS -23.9 ps (slow), hold WNS -39.5 ps (fast); 6 slew violations, worst slack -173.9 ps

As on hpf_top-r28b, the first round's repair on estimated wires for its new
clock buffers does not hold once routed. The second round times every
clock on its routed wires and repairs to wider margins.

ECO round 2 (``5_2_eco_route_r2.log``):

.. code-block:: text

   eco route before:             setup WNS -23.9 ps (slow), hold WNS -40.0 ps (fast); 6 slew violations
   eco route after setup repair: setup WNS 20.5 ps (slow)
   eco route: hold margin 15 ps at 578 registers reached from 578 inputs
   RSZ-0064 Unable to repair all hold checks within margin; 10 hold buffers
   eco route: 772 delay cells in front of 771 pins under the hold margin, 407 of them mended
   eco route after hold repair:  setup WNS -3.2 ps (slow), hold WNS -17.9 ps (fast)
   eco route: 1530 cells new or resized; every net routed again along its guides
   DRT: 0 violations at the end
   eco route after:              setup WNS -18.0 ps TNS -48.5 ps (slow), hold WNS -15.0 ps TNS -1,119.0 ps (fast);
                                 1 slew violation, worst slack -5.4 ps

The hold left at FF is at the ingress port registers: 20 of them were left
at -21 to -22 ps with 42 to 47 ps of setup slack, such as
``u_ingress.port_data[188]``. Read on round 1's routed database by a
timing session run by hand (``probe_ing.log``), that input's reference pin
is ``u_vector_station0.data_out[229]``, clocked at 582 ps at FF, and the
port register at 713 ps; at SS the two are at 985 and 907 ps. The input
delays refer to the reference pin, so no clock path is common to launch and
capture, and the early and late derates (0.95 and 1.05) apply to the whole
clock latency of both. The delay cells that mend hold there cost about
three times their FF delay at SS (HB4xp67 RVT: 35.7 ps at FF, 108.7 ps at
SS), where a clock buffer costs 1.7 times (BUFx24 SLVT: 13.0 and 21.5 ps).

At FF the port register's clock is 66 ps after the reference pin's on the
nominal delays (679 against 613 ps, the derates taken out), and at SS only
17 ps (955 against 938 ps). The clock balance of round 1 brings the groups
together at SS; the ingress port registers' branch, at the west edge of the
die, carries more wire delay, which does not scale with the corner, so the
branch is late at FF. Of the SLVT delay cells, HB4xp67 costs 1.75 times its
FF delay at SS in the kit's Liberty (30.1 and 52.5 ps at 15 ps and 1 fF),
and the RVT one 2.1 times (41.5 and 87.1 ps): the hold delay cells of rounds
2 and 3 (``HPF_ECO_R2_HOLD_CELLS``) are RVT.

ECO round 3 (``5_2_eco_route_r3.log``):

.. code-block:: text

   eco route before:             setup WNS -18.0 ps (slow), hold WNS -17.2 ps TNS -1,616.2 ps (fast)
   eco route after repair_design: 29 buffers on 40 nets, no slew violation
   eco route: hold margin 15 ps at 578 registers reached from 578 inputs
   RSZ-0064 Unable to repair all hold checks within margin; 39 hold buffers
   eco route: 156 delay cells in front of 508 pins under the hold margin, 72 of them mended
   eco route after hold repair:  setup WNS 7.4 ps (slow), hold WNS -19.0 ps TNS -1,928.5 ps (fast)
   eco route: 6 of 10 pins under the setup margin balanced
   eco route after balancing:    setup WNS 14.1 ps (slow), hold WNS -19.0 ps (fast)
   pdn: 64 M7 to M8 vias on slivers removed; the grid built again with HPF_DENSE_GRID = 1
   DRT: 28,138 violations after the first pass, 0 at the end
   eco route after:              setup WNS -8.5 ps TNS -19.0 ps (slow), hold WNS -24.0 ps TNS -3,672.9 ps (fast);
                                 no slew or capacitance violation

Fill, the final report and the GDS followed (``6_final``).

Sign-off of the three rounds' result
------------------------------------

``signoff run signoff/hpf_top.toml -j 6 --only slack,electrical,clocks,routing
--out build/so/hpf_top-r32a`` (signoff 1.6d):

.. code-block:: text

   FAIL  electrical   25 of 26 items passed
         fail pending/*: nothing fails under the pending row hpf_top:electrical: remove the row
   OPEN  slack        66 of 72 items passed
         fail setup/func/SS: -0.008543 ns, u_dispatcher.hdr_data[368]$_DFF_P_/QN to
              u_payload_station.data_out[368]$_DFF_P_/D; 4 of 34321 endpoints miss
         fail hold/func/FF: -0.018358 ns, ing_tdata[184] to u_ingress.port_data[184]$_DFF_P_/D;
              267 of 34314 endpoints miss (the same in mbist, shift and capture)
   PASS  routing      6 of 6 items passed

Every partition input and every other pin is within its slew and
capacitance limits: the header stations took the slew misses of hpf_top-r30
away, and the ``hpf_top:electrical`` row is removed from
``signoff/pending``. The ``clocks`` check fails on two items:

.. code-block:: text

   FAIL  clocks       24 of 32 items passed
         fail port_skew/func/FF/core_clk: 0.053254 ns (at most 0.04705), u_ingress.port_data[184]$_DFF_P_/CLK
              at 0.6784, mean 0.6252; 45 of 2328 port registers over (TT: 0.048699 ns, 31 over)
         fail slew/func/TT: 74.408 ps (at most 60), u_reset.u_apb_sync.sync_out$_DFF_P_/CLK; 2 of 14880 pins over

The first is the cause of the ingress hold misses seen from the clock: the
port registers sit 53 ps after the mean at FF, where the balance, done at
SS, leaves them within the limit. The second is a pclk leaf. Neither is
mended by the stage below; both are listed in ``signoff/pending``.

An own probe of the ingress inputs on ``6_final.odb`` (``probe_ingress.txt``,
a timing session run by hand at both corners) read 278 of the 578 under 0
at FF, worst ``ing_tdata[184]`` at -18.9 ps with 56.3 ps of setup slack at
SS, behind four delay cells (HB4xp67 RVT, HB3xp67 LVT, HB4xp67 RVT,
HB2xp67 SLVT). Setup and hold slack add up to 18 to 59 ps on those paths.

The hold window stage
---------------------

``flow/eco_window.tcl`` (``HPF_ECO_WINDOW = 1`` in ``flow/hpf_top/config.mk``)
runs after the rounds: on each ingress input whose worst hold path is under
10 ps, it swaps the RVT and LVT delay cells that drive the path alone to
SLVT, then puts SLVT delay cells in front of the port register until hold
reaches 10 ps with 15 ps of setup kept, and routes every net again. Its
first run stopped with EST-0104 (inconsistent parasitics state) at the
first ``insert_buffer`` after the swaps; so did a copy with odb swaps in
place of ``replace_cell``. A copy that runs ``repair_design`` first, as
``flow/eco_route.tcl`` does, ran to the end of the edits (the stage run by
hand up to its routing, log ``probe_win_a.log``):

.. code-block:: text

   eco window: 370 endpoints of 578 inputs under the hold margin of 10 ps
   eco window: 1381 delay cells swapped to SLVT
   eco route window after the swaps:       hold WNS -43.3 ps TNS -10,442.3 ps (fast)
   eco window: 699 delay cells in front of 370 endpoints, 370 of them at the hold margin
   eco route window after the delay cells: setup WNS -8.5 ps (slow), hold WNS 7.4 ps (fast)

The setup misses into ``u_payload_station`` are left to threshold-voltage
swaps on the routed database after it (``HPF_ECO_FINAL_SWAP = 1``, 10 ps),
as in the partitions; the top's SLVT share was 9.18% on r32's
``6_final.v`` (``scripts/slvt_share.py``), against 28%.

The stage then ran as the make stage on r32's routed database at 14
threads (log ``5_2_eco_window.log``), with the same edits, and routed every
net again:

.. code-block:: text

   eco window: 703 cells placed, wires of 374 of 1077 touched nets destroyed
   eco window: wires of 77982 more signal nets destroyed, every net routed again along its guides
   DRT: 28,371 violations after the first pass, 0 at the end (48 minutes beside CI)
   eco route window after: setup WNS -5.8 ps TNS -10.3 ps (slow), hold WNS 2.7 ps (slow), 4.1 ps (fast);
                           no slew or capacitance violation

Hold is met on the flow's own extraction, at every corner. The figures are
the flow's, not the sign-off's.

The final threshold-voltage swaps (``5_2_eco_final.log``):

.. code-block:: text

   eco before: setup WNS -5.8 TNS -10.3 ps (slow), hold WNS 4.1 ps (fast)
   eco pass 1: 8 failing endpoints, 65 cells swapped
   eco after:  setup WNS 11.6 TNS 0.0 ps (slow), hold WNS -4.7 TNS -4.7 ps (fast)

One hold endpoint at FF went under 0 with them. The hold swaps of the
filter (``HPF_ECO_FINAL_HOLD_SWAP = 1``, 5 ps) are now set for the top too,
and were not run on r32 in this session.

Fill, the final report and the GDS followed. Sign-off of that database,
``signoff run signoff/hpf_top.toml -j 8 --only slack,electrical --out
build/so/hpf_top-r32b``:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   OPEN  slack        68 of 72 items passed
         fail hold/func/FF: -0.004323 ns, ing_tdata[180] to u_ingress.port_data[180]$_DFF_P_/D;
              1 of 34314 endpoints miss (the same in mbist, shift and capture)
   setup/func/SS: 0.011557 ns, u_buffer.u_march.phase[0]$_SDFFE_PP0P_/QN to u_buffer.write_second[281]$_DFF_P_/D
   hold/func/SS:  0.0027 ns

The layout picture (``doc/images/hpf_top_routed.png``, ``scripts/layout_picture.py``
on this ``6_final.def``) is of this database.

Open
----

* The final hold swaps (set in ``flow/hpf_top/config.mk``), then the whole
  sign-off, flat timing and the own checks.
* The ``clocks`` misses: the ingress port registers' skew at FF and TT, and
  the two pclk pins' slew at TT. They need a clock change; the balance
  works at SS alone.
* The partition views used here: the lane's of hpf_lane-r11, the filter's
  of hpf_filter-r18 up to detailed routing and of r19 from the first ECO
  round on.
