hpf_filter-r19: hold swaps on hpf_filter-r18's routed database
==============================================================

Verdict: **SIGNOFF PASS**, 27 checks
(``signoff run signoff/hpf_filter.toml -j 4 --record --out
build/so/hpf_filter-r19``, signoff 1.6d, 23 minutes beside the top's run).

r19 is hpf_filter-r18 (``build/flow/hpf_filter/main``) with one more stage
on its routed database: ``make partition-hpf_filter`` at 7 threads ran the
hold swap stage (``HPF_ECO_FINAL_HOLD_SWAP = 1``, ``flow/eco.tcl`` with
``HPF_ECO_MODE = hold``, log ``5_2_eco_final_hold.log``), then fill, the
final report, the GDS and the three views, one session a corner. No net
was routed again.

Cause
-----

hpf_filter-r18 missed hold by 4.2 ps at FF on one endpoint, action macro
0's ``wd_in[7]`` (flop, INVx1 RVT, BUFx5 LVT, then the macro's 50 ps hold).
The hold mode of the swap stage had stopped twice while reading the hold
paths (``sta::Path::prevArc``, signals 11 and 6). The stage asked for each
cell's setup slack while it went through the paths, and a slack query
searches again and frees the paths found before it; the next path's points
then read freed memory.

Fix
---

``flow/eco.tcl`` reads the cells of every path first, and asks for the
setup slacks afterwards. On r18's routed database (the stage run by hand
with ``HPF_ECO_HOLD_MARGIN = 5``, log ``probe_holdswap.log``, then as the
make stage):

.. code-block:: text

   eco before: setup WNS 17.6 TNS 0.0 ps (slow), hold WNS -4.2 TNS -4.2 ps (fast)
   eco: 5 endpoints under the hold margin, 6 of 6 cells on their paths made slower
   eco after:  setup WNS 17.6 TNS 0.0 ps (slow), hold WNS 2.0 TNS 0.0 ps (fast)
   eco: 6 swaps applied to .../5_2_route.odb

The six swaps: the macro path's flop and BUFx5 to RVT, two input buffers
(``input1128`` SLVT to LVT, ``input352`` LVT to RVT), a hold buffer and
``key_hashed[41]``'s flop. The macro path has no faster cell left on it.

Results
-------

========================  ==================  ========================
figure (sign-off)         hpf_filter-r18      hpf_filter-r19
========================  ==================  ========================
setup at SS               +18.9 ps            +18.9 ps
hold at FF                -4.2 ps (1)         +3.4 ps
worst hold endpoint       macro 0 wd_in[7]    scan_in[0] to a queue SI
wire length               554,093 um          554,093 um
cell area                 5,307.3 um2         5,307.3 um2
power (workload)          74.39 mW            74.39 mW
IR drop                   0.46%               0.46%
utilisation               55.3%               55.3%
line and branch coverage  100% / 100%         100% / 100%
mutants, control mutants  28 of 30, 18 of 20  28 of 30, 18 of 20
========================  ==================  ========================

The record check compared nothing on this run (``--record`` wrote the 15
figures to ``runs/signoff.csv``); the wire length of r18's route, 2.0% over
hpf_filter-r17's, is recorded with it.

The abstract stage wrote the filter's LEF again with the same content, so
the LEF keeps its date (the new check in the ``abstract`` target), and the
top's stages, which depend on it by date, stand.

Picture: ``doc/images/hpf_filter_routed.png`` (``scripts/layout_picture.py``
on this run's ``6_final.def``); only cell masters changed from r18.

Open
----

* Hold at FF is +3.4 ps. Flat timing of the top read hold inside a block 4
  to 6 ps worse than the block alone on earlier runs; the flat timing of the
  top on these views is still to be run.
