hpf_top-r23 to r26: clock balance, clock entry and the new grid
================================================================

These runs take the RTL of commit a8a4474, one synthesis (copied from
hpf_top-r22) and the views of hpf_lane-r9 and hpf_filter-r16. They change
the top's clock structure, its power grid and its repair margins, and r26
is the one that went on past the tree.

Clock structure
---------------

In hpf_top-r22 the tree builder put the partitions' clock pins and the
seven clock gates on one macro tree and the 8,451 free registers on a
register tree, and balanced the two with ten BUFx24 delay buffers (220 ps)
ahead of the register tree. The clock entered at the west end of the north
pins, and six repeaters carried it 230 ps to the root. Port registers were
clocked from -91 to +111 ps about their mean (placement estimate, SS), the
gated egress branch 20 to 140 ps early and ``u_stat_south`` 96 ps late.
Sign-off read 104.7 ps of port skew.

Three changes follow from that:

* ``core_clk`` enters at the middle of the north pins (x 282.8 um).
* ``flow/clock_balance.tcl`` runs after the tree. It groups the clock sinks
  by leaf net, counts each partition clock pin at its pin arrival plus the
  mean of its view's clock tree paths (lane 181.2 ps, filter 257.1 ps at
  SS), and inserts chains of BUFx4f delay buffers ahead of the highest node
  whose whole branch is early. The target is the latest group. A clock gate
  takes the delay of the median of its branch ahead of it, so that its
  enable keeps its time: delayed only to its latest leaf, the egress gates
  were clocked 360 ps ahead of the registers that drive their enables
  (setup -305 ps on ``u_gate.u_cell/ENA`` in a trial). Hanging late leaves
  one level higher made them later on the long corner wires, and was
  dropped.
* The balance runs again at global route on the global route's parasitics,
  aimed at the 90th percentile group, since the placement estimate of the
  long clock wires was up to 90 ps off in r22 (the gated egress branch
  read 857 ps at the tree and 736 ps routed).

Trials on r22's placement (``build/flow/hpf_top/c23``, CTS only, placement
estimate, SS):

==========================  =========  =========  ============
port registers              r22 tree   balanced   over 47 ps
==========================  =========  =========  ============
spread about the mean       -91/+111   -30/+70    344 -> 33
egress branches (mean)      -19.8      -3.9
``u_stat_south`` (mean)     +95.7      +16.0
partition pins              -91/-56    -13/+22
==========================  =========  =========  ============

Placement
---------

r23 held the packet buffer's March engine south of the macros, to shorten
the select into ``write_first`` that missed setup by 51 ps in r22. Global
placement then put the egress keep logic in the channel west of the filter,
230 um from its registers:

=================================  ======  ======
``u_release.g_egress[1].keep[0]``  r22     r23
=================================  ======  ======
setup at placement, ideal clocks   +119.4  -230.5
placed x of ``_66312_`` (um)       563.3   385.0
=================================  ======  ======

r24 took the repair margins out of placement and placed the same cells at
the same places, so the margins were not the cause. r25 also held the
release registers east of the filter. Its repair ended at -970 ps
(``u_buffer.bist_fail[2]``), and detailed placement stopped because the two
regions overlapped::

  [ERROR DPL-0017] cannot place instance u_buffer.u_march.pass_count$_SDFFE_PP0P_.

r26 places the March engine and the release logic freely again, as r22
did, and keeps the clock entry and the grid.

Repair margins
--------------

Slew and capacitance are repaired after the tree and at global route with
margins of 20% and 15% (``HPF_REPAIR_SLEW_MARGIN``, ``HPF_REPAIR_CAP_MARGIN``),
and the top's scan enable tree is built again after the tree as the
partitions' is (``flow/hpf_top/post_cts.tcl``): 865 leaf buffers for 13,837
SE pins in r26.

After the tree
--------------

=========================================  =====  ================  ================
figure (placement estimate)                r22    r23               r26
=========================================  =====  ================  ================
clock groups, mean / min / max at SS (ps)  --     968 / 948 / 1065  933 / 908 / 1006
delay buffers inserted                     --     841               947
setup before repair, endpoints             669    1,242             459
setup after repair (ps)                    -9.4   -311.9            +0.3
hold endpoints before repair               7,755  10,127            9,761
hold buffers                               248    11,728            1,346
hold after repair (ps)                     -39.0  -112.6            -5.8
=========================================  =====  ================  ================

Every hold repair ended with ``RSZ-0064`` (unable to repair all hold checks
within margin). In r26 it stopped at -5.8 ps on ``u_stat_south.stat_out[250]``
after 162 s, where r22's ran 648 s for 248 buffers.

Port registers of r26 after the tree, from ``4_cts.odb`` with placement
parasitics (partition pins counted with their views' mean insertion):

===================  =============  =============
group                SS (ps)        FF (ps)
===================  =============  =============
all, about the mean  -29.2 / +60.2  -26.6 / +80.9
over 47 ps           147 of 2,328   102 of 2,328
egress               -29.2 / +13.6  -23.7 / +16.0
ingress              -17.8 / +57.6  -21.7 / +46.7
``u_stat_south``     +11.7 / +60.2  +15.6 / +55.1
lanes 0 to 3         -4.0 to +6.8   -1.1 to +80.9
filter               -14.4          +23.8
===================  =============  =============

The lanes are balanced at SS and not at FF: the delay chains ahead of lanes
0 and 2 shrink less from SS to FF than the tree and the lanes' own trees
do, so those lanes arrive 77 and 81 ps late at FF. Balancing at both
corners needs delay cells whose SS to FF ratio matches the tree's, or a
balance of both corners at once, and is not done.

Global route
------------

Global routing of r26 converged in 28 extra iterations (34 minutes at 4
threads), the same as r22 (23), with the new grid in place. Total overflow
in the congestion reports of the extra iterations:

==========  ===  ===
iterations  r22  r26
==========  ===  ===
5           613  741
10          279  342
15          42   91
20          5    21
25          ..   5
final       0    0
==========  ===  ===

The stage has not finished yet. Two attempts stopped after global routing:

* With the balance at global route, two passes lifted the earliest groups
  from 874 to 959 ps (target 994.9 ps, the 90th percentile group; the
  groups spread from 874 to 1,111 ps on the global route's parasitics,
  against 908 to 1,006 ps on the placement estimate). The repair after it
  then stopped::

    repair_design -verbose -cap_margin 15 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

  The balance at global route is off since.
* Without it, repair_design (20% slew and 15% capacitance margins) fixed
  814 slew violations with 636 buffers and 263 resized cells, and the
  incremental route after it ended congested (GRT-0115). Setup repair
  brought the worst setup from -150.3 ps on 1,338 endpoints to -14.2 ps on
  4 (``u_buffer.u_second_gate.u_cell/ENA``), against -41.0 ps in r22 at the
  same point. The antenna step at the end then left no global routes, and
  the stage stopped::

    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

  The kit has no antenna rules, and the top now skips that step
  (``SKIP_ANTENNA_REPAIR``). The third attempt was under way at the end of
  this record.

Not run yet on r26: detailed routing, the ECOs after routing, sign-off, the
own checks, and the balance at both corners.
