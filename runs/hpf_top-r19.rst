hpf_top-r19 and r20: a header station for each lane column
==========================================================

Both runs take the RTL of commit a8a4474, in which the header bus has two
stations: ``u_west_header_station`` for lanes 0 and 2, placed freely, and
``u_east_header_station`` for lanes 1 and 3, held in a region. They were
built on the partitions' main views (hpf_lane-r8, hpf_filter-r15) to judge
the change at placement and global route only.

Cause
-----

hpf_top-r18 had one station for the four lanes. Its routed and extracted
worst path (sign-off run of r18, func, SS) is the header bus into lane 1:

.. code-block:: text

   2  120.4312  0.0666  0.0933  1.4192 ^ place24478/Y (BUFx5_ASAP7_75t_SL)
                1.9498  0.6487  2.0679 ^ u_lane1/hdr_data[56] (hpf_lane)
                                -0.4080   slack (VIOLATED)

The buffer beside the station drives lane 1 and lane 3 through 120 fF of
wire. The route crosses lane 0, which has no rows for a repeater, and the
lane's port budget leaves the top 659 ps for the whole path.

r19: east station in the column channel
---------------------------------------

The region held the east station's 529 registers in the channel between the
lane columns (x 195.4 to 202.1 um, y 112.9 to 221.4 um), beside the header
pins of lanes 1 and 3. At placement, read afresh from the func SDC, the
header paths met with room:

=========================  ===========
path                       slack (SS)
=========================  ===========
east station to lane 1     +482.9 ps
east station to lane 3     +482.9 ps
west station to lane 0     +531.1 ps
worst of the top           -20.1 ps (``egr_tdata[312]``)
=========================  ===========

Global routing did not converge. Overflowing gcells in the congestion
reports of the extra iterations (.. where the run had ended):

==========  ====  ====  ====
iterations  r18   r19   r20
==========  ====  ====  ====
5           2446  2420  2641
10          429   1332  1166
15          2     1245  862
20          0     897   ..
25          ..    1165  ..
==========  ====  ====  ====

In r19 the overflow sat in the column channel and over the east 12 um of
lanes 0 and 2 (x 180 to 220 um, y 100 to 180 um), all of it horizontal,
with ``east_hdr_data`` and ``lane_fv_data`` among the sources. Lane 0's
field-vector pins (its east edge, 10.5 to 92 um above its south edge) and
lane 1's header pins (its west edge, 51.3 to 92 um) face each other across
the 10.8 um channel, and the station's registers and their pin access now
stand between them. r19 was killed by the kernel (out of memory) in its
30th extra iteration, beside a sign-off run.

r20: east station in the row channel
------------------------------------

The region moved to the channel between the lane rows, 50 um each side of
the column channel (x 143.4 to 254.1 um, y 163.9 to 170.4 um). Placement
settled as planned, but the station's 529 outputs then run along the row
channel to the column channel, and global routing again overflowed at the
junction of the two channels (x 180 to 220 um, y 140 to 200 um). It was
stopped after 15 extra iterations, with 862 gcells over.

Open
----

The station split removes the timing cause, and both placements of the
east station leave the column channel over capacity. Next steps are a
wider column channel (up to the 12 um that a plain channel may have), or
lane field-vector pins kept south of the header-pin band, so that the
two buses do not cross the same rows.

The top's placement repair read the floorplan's SDC, in which every scan
port is referred to core_clk, because the chains are stitched after the
SDC was written. In r19 the repair chased ``scan_out[86]`` at -435 ps, a
port at the end of a pclk chain. ``flow/hpf_top/pre_resize.tcl`` now reads
the SDC again before the repair; on r19's global placement this put
``scan_out[86]`` on pclk with 4.27 ns of slack. Neither r19 nor r20 had it.
