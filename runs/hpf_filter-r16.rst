hpf_filter-r16: straps beside the way columns and a scan enable tree
===================================================================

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
which took up to 26 GB. It has not been run to the end, so r15 stays the
filter's main run and its sign-off figures stand.
