hpf_top-r30: the dense grid and a third ECO round on r28c
==========================================================

Verdict: **SIGNOFF PASS**, 29 checks
(``signoff run signoff/hpf_top.toml -j 6 --record --out
build/so/hpf_top-r30``, 95 minutes beside flat timing and the own checks).

r30 is a copy of hpf_top-r28c from its routed database (after the second
ECO round), with ``flow/eco_route.tcl`` run on it as a third round
(``HPF_ECO_ROUND = 3``, log ``5_2_eco_route_r3.log``) at 12 threads, then
fill, the final report and GDS at 12 threads. The round was repaired
against the partition views of hpf_lane-r10e and hpf_filter-r17 written
again with derated input checks (``scripts/derate_view.py``).

Cause
-----

hpf_top-r28c missed two sign-off items. Setup was -1.4 ps at SS on
``ing_tdata[442]`` into ``u_ingress.port_data[442]``, whose four delay
cells leave about 14 ps between its setup and hold misses. The drop at the
bump array was 1.65% on VDD and 1.90% on VSS, against 1.4%. An own drop
analysis of r28c's layout (the sign-off's drop scripts in PSM, r28c's
per-cell power, each grid built again in memory with ``pdngen -ripup``)
reproduced both figures on the grid as built and gave these estimates:

=================================  =======  =======
grid on hpf_top-r28c's database    VDD      VSS
=================================  =======  =======
as built (sparse)                  1.65%    1.90%
dense, M8 every 12.5 um            1.15%    1.37%
dense, M8 every 6.25 um            0.90%    1.14%
=================================  =======  =======

Flat timing of r28c failed hold by 8.5 ps at FF across the filter's
vector inputs, where the top had read +13.0 ps through the filter's view.
The view counted the input's driving cell (20.6 ps) and left out the 5%
derate on the filter's clock insertion and data path (11.9 ps).

Fix
---

* The partition views take the driving cell's slew without its delay, and
  their input checks are timed again with the derate after the model is
  written. The values timed without it gave back the model's own for every
  check (4,512 in the filter, 2,360 in the lane). The filter's hold checks
  rose by 10.7 to 14.9 ps at FF and 15.9 to 23.1 ps at SS, the lane's by 7.3
  to 11.6 ps at FF.
* The third round repairs to a 25 ps setup margin, then balances setup
  against hold through the delay cells of the pins still under it.
* It then destroys every signal wire, builds the dense grid with
  ``pdngen`` in a session without constraints, removes 64 sliver M7-M8
  vias, and routes every net again. pdngen stopped with ORD-2008 (unknown
  master term type) in the first attempt, whose session had read the SDC;
  a test session with the Liberty files alone built the grid.

.. code-block:: text

   eco route before:             setup WNS 4.1 ps (slow), hold WNS -9.8 ps (fast, new views)
   eco route after setup repair: setup WNS 25.2 ps, hold WNS -25.9 ps (fast); 59 cells resized
   RSZ-0064 Unable to repair all hold checks within margin; 5 hold buffers
   eco route: 24 delay cells in front of 56 pins under the hold margin, 19 of them mended
   eco route after hold repair:  setup WNS 7.4 ps, hold WNS 11.1 ps (slow), 6.3 ps (fast)
   eco route: u_ingress.port_data[457]$_DFF_P_/D balanced over 4 delay cells, setup 7.4 to 28.5 ps, hold 20.3 to 18.1 ps
   eco route: 3 of 3 pins under the setup margin balanced
   pdn: 64 M7 to M8 vias on slivers removed
   DRT: 25,330 violations after the first pass, 0 after the seventh (55 min)
   eco route after:              setup WNS 6.3 ps, hold WNS 9.6 ps (slow), 5.9 ps (fast)

Results
-------

=====================================  ====================  ====================
figure                                 hpf_top-r28c          hpf_top-r30
=====================================  ====================  ====================
setup at SS, sign-off                  -1.4 ps (1 endpoint)  +6.3 ps
hold, sign-off                         +0.4 ps               +4.3 ps
drop at the bump array, VDD / VSS      1.65% / 1.90%         0.90% / 1.14%
IR split, highest sum                  2.21% (filter, VSS)   1.29% (filter, VSS)
flat timing, setup at SS               -8.0 ps (func)        +2.5 ps (mbist)
flat timing, hold at FF                -8.5 ps (31)          -2.0 ps (26)
ORFS final report drop, VDD / VSS      1.81% / 1.91%         1.55% / 1.49%
=====================================  ====================  ====================

The setup, hold and drop figures come from ``signoff run
signoff/hpf_top.toml --only slack,ir --out build/so/r30-pre`` and are the
same in the full run. That run also passes ``clocks`` (port skew 46.1 ps
against 47.05 ps), ``electrical``, ``lvs``, ``macros``, ``levels`` and
``drc``; the DRC deck ran on 456 of the die's 2,278 windows, the
sign-off's own sample, so the sliver vias' removal and the dense grid were
judged there only. Power is 286.3 mW, 72,046 cells and 11,073.5 um2 of cell
area. The IR split comes from
``scripts/ir_split.py`` on that folder with hpf_lane-r10e's and
hpf_filter-r17's, and flat timing from ``scripts/flat_timing.sh -j 2 -o
build/flat-r30``. The bump sources were generated again from r30's grid
(``make bumps RUN=r30``).

Open
----

Flat hold at FF still fails by 2.0 ps on 26 endpoints, from
``u_vector_station0.data_out`` into the filter's lane 0 queue (worst
``u_vector_station0.data_out[73]`` to
``u_filter/g_lane[0].u_queue.g_entry[1].value[73]``). The top's sign-off
reads hold at ``u_filter/fv_data[73]`` as +5.9 ps through the derated view
(``build/so/r30-pre``, func, FF), 7.9 ps above flat timing. At r28c's
``fv_data[442]`` and ``[445]``, the derated view and flat timing were
within 2 ps of each other (path reports with the view's two changes, read
by hand). Why the gap is larger on these lane 0 inputs was not read. The next step is a hold margin
of about 8 ps at the filter's vector inputs in the top's ECO.

Own checks on r30: ``scripts/port_clock.sh`` passes at both corners (worst
+38.7 ps, the filter at FF), ``make scan-sim`` passes 112 of 112 chains and
refuses the broken chain, ``make bist-sim`` passes all 26 macros
(``BIST_DONE`` 2,675 cycles after the start, the stuck bit flags
``u_lane2.u_actions`` alone), ``scripts/slvt_share.py`` reads 9.72% SLVT,
and the bump sources match r30's grid.

Note
----

In r30's flat timing, the top's clock pin buffers gave the partitions'
``core_clk`` pins 30.9 to 31.9 ps of transition at SS and 12.7 to 22.9 ps
at FF. Each 10 ps there moves the filter's input checks by about 1 ps.
