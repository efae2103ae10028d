hpf_top-r29: the dense upper grid, to global route
==================================================

r29 builds the top from hpf_top-r28b's synthesis with ``HPF_DENSE_GRID =
1``: M8 and M9 from 2.0 um straps every 12.5 um, and M5 pairs at the row
ends beside the packet buffer macros. It ran floorplan, placement, the tree
and global route at 4 threads on hpf_lane-r10's views, and
stopped there at the end of the session.

Cause
-----

hpf_top-r28b and r28c drop 1.65% on VDD and 1.90% on VSS at the bump array,
against 1.4%, at (603.2, 158.5) and (602.6, 158.2) um in the release strip.
An own drop analysis on r28b's database (sign-off's drop scripts run in
OpenROAD on r28b's per-cell power, with the grid built again in memory)
traced the worst VDD node to a bump:

=====================================  ============  ============
part of the path                       VDD           VSS
=====================================  ============  ============
M1 and M2 rails to the first stack     5.63 mV       6.06 mV
stacked vias up to M5                  1.23 mV       1.35 mV
M5 to M7                               0.84 mV       1.28 mV
M8 and M9 to the bump                  3.87 mV       4.61 mV
=====================================  ============  ============

The rows of the release strip start at x = 602.26 um, east of the halo of
``u_ram0`` and ``u_ram1``. The core's M5 pair there lies just west of the
rows, so no stack reaches them, and 319 VDD and 319 VSS rails are fed from
the next pair, 5.2 um in. The row-end rule that already served the
partitions did not cover the macros.

Fix and estimate
----------------

The same analysis with each grid built in memory:

=============================  ==============  ==============
grid on r28b's database        VDD             VSS
=============================  ==============  ==============
as built                       1.65%           1.90%
row-end pairs only             1.65%           1.81%
row-end pairs, dense M8        1.26%           1.56%
row-end pairs, dense M8, M9    1.15%           1.37%
=============================  ==============  ==============

On r29's own database after the tree, with r28b's per-cell power matched by
instance name, the same analysis read 1.14% on VDD and 1.27% on VSS. The
worst points were a clock buffer in the ingress strip and a leaf buffer
between the filter and ``u_ram0``. The release strip read 4.9 mV on both
rails. These are estimates: the placement stands in for the routed design,
and the power is r28b's.

r29's grid matches the intent. Every M8 and M9 strap runs the full core,
M7 to M8 and M8 to M9 have a via at every crossing, and the VDD M8 straps
stand 0.00, 0.16 and 0.32 um from the filter's three supply rows. pdngen
also extends the core's M7 straps that end at the filter's edge onto M8
straps that they overlap by 0.03 um (VDD, y = 65.0 um) and 0.11 um (VSS,
y = 269.3 um), each with two vias 1 nm apart. DRC has not judged these.

Results so far
--------------

Global route converged with no overflow (r28: 1). Setup after the
repair at global route is worse than r28's, and hold after the tree too:

=================================  ==================  ==================
figure (flow)                      hpf_top-r28         hpf_top-r29
=================================  ==================  ==================
hold after the tree's repair, FF   -5.2 ps (1,756)     -12.4 ps (4,111)
setup after global route repair    -38.0 ps (6)        -64.9 ps (1,060)
global route overflow              1                   0
=================================  ==================  ==================

The worst setup endpoint is ``u_buffer.write_first[260]``, on the March
controller's paths that r22 missed by 51 ps. r29 was not routed in detail.

Cause of the setup loss
-----------------------

The loss comes from the tree. The top routes no signal above M7, and global
route used each layer within 0.5% of r28's (total
wirelength 1,545,310 against 1,551,574 um). The repair after the tree
already ended at -47.4 ps on 509 endpoints (r28: -6.4 ps on 2). The same
path to ``u_buffer.write_first[116]``, timed on both tree databases with
placement parasitics at SS, shows the March engine's launch register clocked
180 ps later in r29 (1,255.7 against 1,075.9 ps). Its branch has five more
BUFx4f delay buffers (``clock_delay_11`` to ``_15``, 75 ps) and a wire
repeater of 178 ps (``wire28030``, BUFx12f LVT) where r28 had 61 ps:

.. code-block:: text

   r28  wire28016/Y (BUFx12f_ASAP7_75t_SL)   61.1   962.7
        u_buffer.u_march.phase[0]$_SDFFE_PP0P_/CLK  1075.9
   r29  wire28030/Y (BUFx12f_ASAP7_75t_L)   177.8  1151.1
        u_buffer.u_march.phase[1]$_SDFFE_PP0P_/CLK  1255.7

The capture side, the packet buffer's tree, has the same arrival in both.
Why the tree builder gave this branch more delay in r29 was not read. The
dense grid is now built by a third ECO round on the routed hpf_top-r28c
database (hpf_top-r30), which keeps r28c's tree and placement.

r29's bump sources were generated on its floorplan and are not committed.
