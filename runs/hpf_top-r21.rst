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
