hpf_top-r13 and r14p: repair at global route, payload station
==============================================================

r13 is the first top built on the partitions' routed views (``LANE_RUN`` and
``FILTER_RUN`` = ``main``: lane r8, filter r14), with the SRAM clock pins on
ungated leaves and the repair after global routing switched on. It was
stopped during that repair. r14p placed the top again with the payload
station held in its channel.

r13: clock tree
---------------

``flow/sram_clock.tcl`` hung the four packet-buffer macros on leaves that
reach the root through buffers alone:

.. code-block:: text

   post_cts: u_buffer.u_ram0.u_macro clock on clknet_leaf_629_core_clk_regs, leaf at 1234.9 ps, node at 1242.6 ps
   post_cts: u_buffer.u_ram1.u_macro clock on clknet_6_58__leaf_core_clk_regs, leaf at 1092.3 ps, node at 1058.7 ps

After the tree, setup repair stopped at -42.6 ps (``u_filter/core_rst_n``).
Hold repair inserted 3,770 buffers and stopped at -50.7 ps at the ingress
port registers (``u_ingress.port_data[209]``). r12, on views from the
partitions' tree databases, had needed 132.

r13: global route and repair
----------------------------

Global routing took 29 minutes and left no overflow (M6 12.2%, M7 7.2%,
total 12.3% of the capacity used). On its parasitics:

.. code-block:: text

   Took 2105 seconds: repair_design -verbose      1,150 slew violations, 1,475 buffers in 936 nets
   setup   -619.4 ps at 1,577 endpoints  ->  -356.3 ps at 335 endpoints (about 55 minutes)
   hold    -218.6 ps at 2,308 endpoints  ->  -182.7 ps after 460 iterations in 30 minutes

The worst setup endpoints are the packet buffer's write registers
(``u_buffer.write_first``), the worst hold endpoints the ingress port
registers. The hold repair ran about 7 s an iteration, so the run was stopped
(log ``5_1_grt.log`` of r13). The top now repairs setup only at global route
(``HPF_GRT_SETUP_ONLY``) and hold after the tree.

The payload path
----------------

The worst routed path of r12 (``6_final.odb`` with its SPEF, slow corner)
runs from the payload station across the whole slice:

.. code-block:: text

   1249.7 u_payload_station.data_out[136]$_DFF_P_/QN   x  13.4 um
   1287.3 place25209/Y                                  x  15.0
   1689.5 place25208/Y                                  x 195.8
   2146.4 place25206/Y                                  x 386.4
   2581.8 wire26794/Y                                   x 559.4
   2646.8 u_buffer.write_first[136]$_DFF_P_/D           x 604.4   slack -746.6 ps

The payload station belongs in the channel between the lane array and the
filter (x 379 to 390 um), where ``flow/hpf_top/macros.tcl`` made a region
for it. The region had no group, so the placer ignored it, and in r13's
tree database the station's 527 registers spread from x 3.9 to 562.5 um
(median 52.0). Between repeaters the bus crossed a lane column, the second
column and the filter, 175 to 185 um each with no row to stand a repeater
on, at about 400 ps a span. The header station sat beside the ingress strip
as well (median x 45.5 um), 160 um from lanes 1 and 3.

r14p: the station in its group
------------------------------

With the members in a group of the region (``make place``, 4 threads),
placement kept the payload station in x 379.1 to 388.5 um, and the header
station moved to the channel between the lane columns (median x 198.5 um).
Placed timing at SS with the sign-off derates and ideal clocks
(``make report``):

.. code-block:: text

   mode func setup WNS -116.5 ps TNS -262.2 ps (slow), hold WNS -12.1 ps (fast)
   worst: u_buffer.rows_read[0]$_SDFFE_PP0P_ -> u_buffer.issue_sideband[3]$_DFF_P_

The payload bus is no longer among the ten worst paths. The worst path now
lies inside the packet buffer's issue logic, where r12's placement had
-21.7 ps. r14 builds this floorplan to GDS.
