hpf_filter-r16: straps beside the way columns and a scan enable tree
====================================================================

r16 starts from r15's synthesis and is built again from the floorplan with
two changes, one for each of r15's misses in ``ir`` and ``electrical``.

Power grid
----------

The sign-off of r15 dropped 1.06% on VDD at ``clkbuf_leaf_246_core_clk_regs``
(128.25, 61.83 um) and 0.41% on VSS. Rows end 2 um short of a macro, and
the core VDD straps at 22.57 and 130.57 um fall just past the row ends
beside the two way columns:

==============================  ==================  ==================
near the east way column        VDD strap           VSS strap
==============================  ==================  ==================
position (um)                   130.572 to 130.692  130.380 to 130.500
rows end at                     130.516             130.516
reaches a rail                  no                  yes
==============================  ==================  ==================

The cells in the last 5 um of rows took VDD through the rails alone from the
strap at 125.17 um. ``flow/hpf_filter/pdn.tcl`` adds a strap pair 4.6 um
west of each way column (at 19.92 and 127.92 um). An own
``analyze_power_grid`` on the global routes, with every input at activity
0.05 (not the sign-off's workload, so an estimate only), gave:

=====  =====  =====
net    r15    r16
=====  =====  =====
VDD    1.91%  1.27%
VSS    1.65%  1.62%
=====  =====  =====

Scan enable
-----------

The flow now buffers the scan ports and rebuilds the scan enable tree after
the clock tree, as the lane's does (``flow/scan_after_tree.tcl``): 13 scan
ports buffered, 397 leaf buffers of at most 16 pins, 58 above them.

Results so far
--------------

==================================  ===========  ===========
figure                              r15          r16
==================================  ===========  ===========
setup after the tree                n/a          +0.35 ps
setup after global route (repair)   n/a          +1.09 ps
hold after global route             n/a          at its 10 ps margin
global route overflow               0            0
front strip clock pins from east    0            0 of 2,727
floorplan check                     pass         pass
==================================  ===========  ===========

Detailed routing was started twice and killed by the kernel for memory
(17.9 and 12.8 GB reached), each time beside a sign-off run of the top,
which took up to 26 GB. The third start, alone with the other runs
finished, took 59 minutes at 6 threads (peak 19.4 GB) and again left one
M4 short at the west way column's pin edge:

.. code-block:: text

   violation type: Short
           srcs: inst:g_way\[0\].u_way.u_macro net:g_way\[0\].macro_rdata\[41\]
           bbox = (57.7330, 38.7840) - (57.7660, 38.8080) on Layer M4

r15's short stood on the same edge (57.83, 73.79 um), so the cause is
likely the access to that macro's M4 pins, not chance, and it is open.
The ECO found setup met (+11.7 ps) and swapped nothing. The final report
renamed 468 nets apart from instances (r16's tree was built before the
builders named them so).

A partial sign-off run, not recorded (``signoff run signoff/hpf_filter.toml
-D run=r16 --only ir,electrical,slack,clocks,routing -j 8 --out
build/so/filter-r16``):

==================================  =================  =================
check                               r15 (recorded)     r16 (partial run)
==================================  =================  =================
ir, VDD / VSS                       1.06% / 0.41%      0.44% / 0.40% (pass)
electrical, slew over 320 ps, SS    1,003 pins (SE)    44 data pins (worst 405 ps)
slack, setup at SS                  +4.8 ps            -6.8 ps (4 endpoints, from ``cfg_valid``)
slack, hold at FF                   +0.5 ps            -1.7 ps (3 endpoints, from ``fv_data``)
clocks                              pass               pass
routing                             1 short            1 short
==================================  =================  =================

Its abstracts were written for the three corners, but the other checks were
not run on r16, so r15 stays the filter's main run and its recorded figures
stand.
