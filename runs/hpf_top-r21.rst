hpf_top-r21 and r22: where the east header station stands
==========================================================

Both runs take the RTL of commit a8a4474 (a header station for each lane
column) and the views of hpf_lane-r9 and hpf_filter-r16 (copies of the
filter's views from before its routing ECO, ``build/flow/hpf_filter/r16v``;
the later views differ by about 0.4 ps). They share one synthesis and
differ only in ``HPF_EAST_STATION`` (``flow/hpf_top/macros.tcl``), which
says where the east station, the registers that drive the header pins of
lanes 1 and 3, is held. Both ran side by side at 4 threads to global
route, and only the one whose global routing converged went on.

=========  ==================================  ==================
run        east station                        held in
=========  ==================================  ==================
r19        ``column`` (last session)           x 195.4 to 202.1, y 112.9 to 221.4 um
r20        ``junction`` (last session)         row channel, 50 um each side of the column channel
r21        ``row_west``                        x 28.4 to 133.3, y 163.9 to 170.4 um
r22        ``free``                            not held
=========  ==================================  ==================

Placement
---------

Worst setup at SS after placement into each lane's header pins and out
of its field-vector pins (ideal clocks, placement parasitics, own session
on ``3_place.odb`` with the func SDC):

==============================  ========  ========
path                            r21       r22
==============================  ========  ========
into lane 0 (west station)      +559.2    +525.6
into lane 1 (east station)      +283.0    +500.9
into lane 2 (west station)      +541.7    +500.3
into lane 3 (east station)      +283.2    +484.6
out of lane 0                   +499.3    +510.6
out of lane 1                   +699.3    +699.2
worst of the top                -18.3     -27.8
==============================  ========  ========

Placed freely (r22), the placer put the east station's 529 registers at x
180 to 220 um, in and beside the column channel, as r19's region did, and
the dispatcher in the ingress strip.

Global route
------------

Overflowing gcells' total overflow in the congestion reports of the extra
iterations:

==========  ====  ====  ======  ====
iterations  r18   r19   r21     r22
==========  ====  ====  ======  ====
5           2446  2420  27016   613
10          429   1332  ..      279
15          2     1245  ..      42
20          0     897   ..      5
final       0     ..    ..      0
==========  ====  ====  ======  ====

r21 was stopped in its ninth extra iteration. Its overflow, almost all
horizontal, lay over lanes 0 and 2 at x 100 to 200 um and y 120 to 220 um,
with the station's outputs (``east_hdr_data``), the dispatcher's header bus
and their repair buffers as sources: 1,058 branches from the row channel to
the two lanes' header pins had to cross the lanes on M6, which over a lane
offers about three tracks a 0.57 um gcell.

r22's global routing converged after 23 extra iterations (1,583 s), and the
whole stage took 4,006 s at 4 threads (peak 4.0 GB). The repair after it
(setup only, as configured) ended at -41.0 ps WNS and -10,462 ps TNS at SS,
the worst at ``u_buffer.write_first[237]``, on the global route's
parasitics.

Why r22 and not r19
-------------------

r19 held the station in a strip 6.7 um wide down the column channel; r22
lets it spread. The record does not show which of the two differences
(the strip's width, or the station's spread into the row channel beside the
junction) relieved the channel, since the placement of r22 was not mapped
finer than 20 um bins.

r22: routing and ECO
--------------------

Detailed routing at 8 threads took 1 h 31 min (peak 20.6 GB) and left no
violation after eight iterations (20,121, 2,242, 1,441, 64, 2, 1, 1, 0),
against hpf_top-r18's 24,685 in the first. Post-route steps read the
filter's final views of r16.

The timing ECO on the routed database (flow extraction, ``5_2_eco.log``):

==============  ==========================  ==========================
                r18                         r22
==============  ==========================  ==========================
setup before    -443.4 ps, TNS -33,694.9    -72.1 ps, TNS -7,667.6
setup after     -408.0 ps, TNS -18,312.7    -51.0 ps, TNS -737.2
hold (fast)     -135.2 ps                   -65.1 ps
SLVT swaps      2,216                       1,212
==============  ==========================  ==========================

Picture: ``doc/images/hpf_top_routed.png`` (``scripts/layout_picture.py``
on r22's ``6_final.def`` with the partitions' LEFs). The chain map
``runs/chain_map.tsv`` was generated from the chain reports of hpf_lane-r9,
hpf_filter-r16 and hpf_top-r22.

r22: sign-off
-------------

r22 is now the top's main run. ``signoff run signoff/hpf_top.toml --record
-j 8`` (about 85 minutes, the last 31 in ``drc``): **OPEN**, 23 checks pass, open:
size, ir, slack, clocks, electrical and levels. ``levels`` is open, not
failed, because hpf_lane-r9 and hpf_filter-r16 are signed off OPEN on the
same RTL. DRC, LVS, routing, ``equiv``, ``rtl``, ``gatesim`` and ``power``
pass.

================================  ====================  ====================
figure (SS setup, FF hold)        hpf_top-r18           hpf_top-r22
================================  ====================  ====================
setup WNS                         -408.0 ps             -51.0 ps
setup endpoints missing           148                   48 (0.74 ns in all)
worst setup path                  header bus, lane 1    March controller into ``u_buffer.write_first``
header bus into the lanes         -408.0 ps             +179 to +390 ps
hold WNS                          -167.6 ps             -65.1 ps
hold endpoints missing (func)     n/a                   945
ingress port registers, hold      -167.6 ps             -38.2 ps
port skew at SS                   196 ps                104.7 ps
slew misses at SS                 514                   295
capacitance misses at SS          19                    1
IR drop, VDD / VSS                2.63% / 2.74%         2.56% / 2.66%
cells (limit 42,000)              42,287                42,976
power                             286.9 mW              282.8 mW
mutants, control                  27/30, 20/20          27/30, 20/20
================================  ====================  ====================

The worst setup path (func, SS):

.. code-block:: text

     6   40.1213    0.0250    0.0239    0.9998 ^ place24325/Y (BUFx6f_ASAP7_75t_SL)
     1    2.4488    0.1178    0.1865    1.1863 v _49792_/Y (NOR2x2_ASAP7_75t_SL)
    56   74.5913    0.0455    0.0320    1.3593 v place20638/Y (BUFx12f_ASAP7_75t_SL)
     1   21.8457    0.2845    0.1907    1.5500 ^ _50068_/Y (AOI21x1_ASAP7_75t_SL)
                    0.1646    0.0520    1.6830 ^ u_buffer.write_first[285]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                                       -0.0510   slack (VIOLATED)

It starts at the packet buffer's March controller and is captured by
``write_first``, whose gated clock arrives 0.18 ns before the controller's.
The NOR2 and the AOI21 each take about 190 ps into long wires; they are
SLVT already, so the ECO could do no more, and sizing or buffering them
needs another route.

Hold misses at FF by block: ``u_buffer`` 321, ``u_release`` 213,
``u_ingress`` 186 (the port registers, worst -38.2 ps from ``ing_tdata``),
``u_stat_south`` 144. The worst (-65.1 ps) are scan paths from
``u_buffer.write_second`` into ``u_release``'s SI pins. The repair after
the tree stopped with RSZ-0064 after 248 hold buffers (-39.0 ps, TNS
-5,032 ps in the flow's view), and the ECO after routing mends setup only.

R12, static drop at the packet buffer (the ``ir`` check's node voltages):

===============  ================  ================
macro            VDD drop          VSS rise
===============  ================  ================
``u_ram0``       4.78 mV (0.68%)   4.87 mV (0.70%)
``u_ram1``       4.92 mV (0.70%)   4.95 mV (0.71%)
``u_ram2``       4.82 mV (0.69%)   4.78 mV (0.68%)
``u_ram3``       4.93 mV (0.70%)   4.85 mV (0.69%)
===============  ================  ================

SRAM power rests on the fakeram Liberty alone, so these are estimates.

r22: own checks
---------------

All on the main runs hpf_lane-r9, hpf_filter-r16 and hpf_top-r22:

=======================  ===================================================
check                    result
=======================  ===================================================
SLVT share               8.19% at the top (6.96% filter, 19.3% lane), pass
floorplan check          pass (channels 10.80 um, 13,825 scan flops)
scan shift               112 of 112 chains pass, after the script took
                         models of the LVT and SLVT clock gates: the ECO
                         had swapped two ``ICGx1`` cells to SLVT and the
                         first attempt stopped with Verilator's MODMISSING
chain map                112 chains, 44,451 scan flops, the top's longest
                         444 (``runs/chain_map.tsv``)
IR split                 fails at the filter: 3.00% on VDD and 3.07% on VSS
                         against 2%; lanes 1.14 to 1.44%, pass
port clock               fails at the fast corner: lane 0 +56.7 ps against
                         47; at SS lane +20.6 ps and filter -15.7 ps, pass
flat timing              fails in all eight sessions: func setup -51.0 ps
                         (100 endpoints), func hold -65.1 ps (2,335), shift
                         hold -49.5 ps; 3,195 drivers not fully annotated
=======================  ===================================================
