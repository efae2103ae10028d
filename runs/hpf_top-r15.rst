hpf_top-r14, r15 and r15b: congestion at the filter's west edge, regions
=========================================================================

r14 built the floorplan of r14p (payload station held in the channel between
the lane array and the filter) on the partitions' routed views. r15 and r15b
placed the top's own logic in regions, and r15b is the run taken to GDS.

r14: global route overflow
--------------------------

After the tree, setup stood at -47.5 ps and hold at -62.3 ps (163 hold
buffers, stopped at ``u_stat_south.stat_out[227]``). Global routing then ran
for two hours in its extra iterations and still had overflow after 20 of
them, so the run was stopped. Its congestion reports, summed in bins of
20 x 40 um:

.. list-table::
   :header-rows: 1

   * - Report
     - Overflowing gcells
     - Overflow
     - Worst bin (horizontal)
   * - after 5 iterations
     - 7,463
     - 11,018
     - x 360 to 380, y 160 to 200 um: 3,159
   * - after 20 iterations
     - 2,152
     - 3,570
     - x 360 to 380, y 160 to 200 um: 1,635

Nearly all of the overflow is horizontal, in the last 15 um of the east lane
column and at the mouth of the channel between the lane rows. The nets there
are the field vectors (``filter_fv_data`` in 2,762 overflowing gcells,
``lane_fv_data`` in 1,189). The filter takes its 1,024 field-vector bits on
M4 along its whole west edge, and the lanes hand theirs over on their east
edges. The payload station's 527 registers and their buffers filled the
rows of the 10.8 um channel between them, so the vector stations moved into
the channel between the lane rows and the field vectors had no room to fan
out to the filter's pins. A second, smaller hot spot (about 70 gcells) lay in
the channel between the lane columns, where the ingress logic and the
dispatcher stood (medians at x 183 and 196 um, against a strip at x 2 to
18 um).

r15 and r15b: regions
---------------------

``flow/hpf_top/macros.tcl`` now holds the ingress logic and the dispatcher
in the ingress strip, and the payload station in the rows south of the filter
(x 419.9 to 546.2 um, y 2.2 to 61.8 um), with region boxes on the site
and row grid. The first r15 left two station registers outside an off-grid
box (DPL-0008). The east SRAM column moved 1.08 um west, so that the egress
pins keep 3 um of routing space (the floorplan check had failed on 306 egress
pins in r12).

r15 also held the release logic, the packet buffer's logic and the
statistics stations in the strip east of the filter. Global placement
diverged at the stock step bound (GPL-0307) and passed at 1.03, but it drew
that logic against the region's west edge (medians x 567 um, in the channel
beside the filter), and detailed placement had not ended after 13 minutes.
The run was stopped, and the third region dropped.

Placed timing at SS with ideal clocks (``make report``):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Worst path
   * - r14p
     - -116.5 ps
     - ``u_buffer.rows_read`` to ``u_buffer.issue_sideband``
   * - r15 (first placement, no release region)
     - -155.3 ps
     - ``u_release.move_id[2]`` to the egress keep registers, 400 ps of
       repeated wire
   * - r15b
     - -175.6 ps
     - ``u_ingress.skid_count[0]`` to ``u_ingress.g_skid[0].data[229]``,
       the skid select across the 330 um strip

In r15b the vector stations stand in the channel west of the filter
(medians x 384 um), the header station in the channel between the lane
columns (median x 198 um), and the payload station at the north edge of its
region (median y 60.5 um). The packet buffer's logic still spreads west to
x 336 um (median 382 um).

r15b: tree and global route
---------------------------

After the tree, setup repair stopped at -151.7 ps (``u_release`` egress keep
registers). Hold repair found 7,982 endpoints (worst -196.3 ps at the scan
inputs of ``u_stat_north.stat_out``, then the packet buffer's write data and
the ingress port registers) and inserted 12,378 buffers, ending at -68.7 ps
at ``u_ingress.port_data[391]``.

Global routing again needed extra iterations. The overflow moved to the west
edge:

.. list-table::
   :header-rows: 1

   * - Report
     - Overflowing gcells
     - Overflow
     - Worst bins (horizontal, 20 x 40 um)
   * - after 5 iterations
     - 7,972
     - 13,661
     - x 20 to 40, y 160 to 200 um: 2,547; x 20 to 40, y 120 to 160 um: 1,857
   * - after 10 iterations
     - 3,419
     - 7,213
     - x 20 to 40, y 160 to 200 um: 1,879; x 0 to 20, y 160 to 200 um: 1,807

The header station had stayed in the channel between the lane columns
(median x 198 um) while the ingress logic and the dispatcher moved to the
strip, so the header bus ran from the strip east over the west lanes to the
station and back west to the west lanes' header pins at x 18.4 um, about
1,500 horizontal nets through a band of the west lanes where only M6 runs
east to west (about 1,300 tracks). The run was stopped in its twelfth extra
iteration. r16 holds the header station in the ingress strip as well, beside
the west lanes' header pins, so that only the east lanes' copy of the bus
crosses the west lanes.

r16: header station in the strip
--------------------------------

r16 held the header station in the ingress strip with the ingress logic and
the dispatcher, and read the filter's r15 views. Placed setup improved to
-101.2 ps (``u_buffer.u_march.element[0]`` to the packet buffer's write
registers). After the tree, setup stood at -30.2 ps and hold at -52.0 ps
(416 hold buffers, at ``u_ingress.port_data[452]``).

Global routing overflowed more than r15b, at the same place:

.. list-table::
   :header-rows: 1

   * - Report
     - Overflowing gcells
     - Overflow
     - Nets most often in them
   * - after 5 iterations
     - 11,593
     - 31,915
     - ``station_hdr_data`` 12,066, ``dispatch_hdr_data`` 4,338,
       ``beat_data`` 2,622
   * - after 10 iterations
     - 7,549
     - 24,203
     - ``station_hdr_data`` 10,153, ``dispatch_hdr_data`` 3,774,
       ``beat_data`` 2,334

The overflow peaks at x 16 to 24 um, the strip's east edge and the west
lanes' edge, at y 120 to 200 um, in front of the west lanes' 1,024 header
pins on M4. With 2,771 instances spread along the strip, the rows in front
of the pins had no M2 and M4 tracks left for the pins, and the dispatcher's
header and payload buses detoured over the lanes. The run was stopped in its
eleventh extra iteration.

r17 keeps the band in front of the west lanes' header pins (y 116.1 to
218.2 um, the pins with 3 um to spare) for the header station alone, and
holds the ingress logic and the dispatcher in the strip north and south of
it.

r17: header station in front of the pins
----------------------------------------

r17 held the header station in the band of the strip in front of the west
lanes' header pins and the ingress logic and the dispatcher in the strip
north and south of it. After the tree, setup stood at -11.1 ps and hold at
-43.7 ps (``u_ingress.port_data[0]``). Global routing overflowed at the
same place, now also vertically (after 5 iterations 12,349 gcells, 27,046
overflow; ``station_hdr_data`` in 14,176 of them, ``dispatch_hdr_data`` in
6,104, worst bins x 20 to 40 um, y 120 to 200 um, vertical 3,977 and
horizontal 3,386).

The header bus is broadcast to the four lanes, and lanes 2 and 3 are
mirrored, so each bit's pin on lane 0 and its pin on lane 2 lie up to 97 um
apart on the same edge. Each of the 512 bits therefore runs along the strip
across the channel between the lane rows, beside the dispatcher's bus into
the station and the skid's bus from the north half of the strip into the
dispatcher in the south half: about 1,500 vertical nets where the strip and
the lanes' M7 give about 750 tracks. The strip cannot hold the ingress
logic and also carry the header bus.

r18 places the ingress logic, the dispatcher and the header station freely,
as r13 did, and keeps only the payload station's region south of the filter.

r18: payload station alone held
-------------------------------

r18 holds only the payload station, south of the filter, and reads the
filter's r15 views. The ingress logic settled in the strip by itself (median
x 13 um), the dispatcher at the mouth of the channel between the lane rows
(median x 50 um) and the header station in that channel (median x 101 um,
y 165 um). Placed setup was -64.2 ps (``u_release.read_pointer`` to
``egr_tdata[219]``), the best of these runs. After the tree, setup stood at
-67.8 ps (``u_filter/core_rst_n``) and hold at -43.0 ps (4,062 hold
buffers, at ``u_stat_south.stat_out[246]``).

Global routing overflowed on 429 gcells (431) after 10 extra iterations,
mostly the header bus in the channel between the lane columns, and ended
with no overflow after 20 minutes:

.. code-block:: text

   M6             3347353        384706           11.49%             0 /  0 /  0
   M7             4803938        377657            7.86%             0 /  0 /  0
   Total         21079867       2652768           12.58%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1669061 um

Repair at global route took 17 minutes of repair_design (857 slew
violations, 840 buffers in 613 nets) and 29 minutes of setup repair:

.. code-block:: text

   0* |  -729.513 |   -42145.5 |   -82713.4 |    983 | u_lane1/hdr_data[87]
   final | -202.580 |   -12226.0 |    -4606.0 |    165 | u_lane1/hdr_data[160]

The failing endpoints are the header bus into the lanes (1,161 of the
repair's worst-endpoint lines name ``u_lane1/hdr_data``). Each header
station register drives the same bit on all four lanes, from the channel
between the lane rows to the west lanes' pins at x 18.4 um and the east
lanes' pins at x 204.1 um, so one flop drives a net over both lane columns.
