hpf_top-xe: a header bus station for each lane, judged at global route
======================================================================

Verdict: experiment, global route only, with no repair after it. With a
station for each lane, the header nets take 30.8 mm of global route against
109.9 mm on hpf_top-xc. 19 header inputs are over 320 ps before repair,
against 95, and global routing converged in 19 extra iterations, against
25. The change is taken (commit 19edbb8).

The run is the top of commit 40669e9 with the RTL change of 19edbb8, on the
early partition views of ``runs/hpf_top-xa.rst``. Synthesis ran at one
thread, and floorplan to global route at 4 threads
(``build/flow/hpf_top/xe`` of the experiment's own build folder). The
global-route stage ran with ``SKIP_INCREMENTAL_REPAIR = 1``, as hpf_top-xc
did, so the two compare stage for stage. The repairs at placement and after
the clock tree ran as committed.

Cause
-----

On hpf_top-xc the header pins of lanes 1 and 3 face each other across the
row channel, and one register drove both pins of each bit
(``runs/hpf_top-xc.rst``).

Results
-------

The four stations, from ``4_cts.odb`` (528 cells each, x and y ranges and
medians in um):

=======================  ==============  =============  =======================
station                  x               y (median)     its lane's header pins
=======================  ==============  =============  =======================
u_lane0_header_station   7.3 to 18.1     142.0          x 18.4, y 119 to 161
u_lane1_header_station   195.5 to 229.3  139.3          x 204.1, y 119 to 161
u_lane2_header_station   5.9 to 18.1     190.6          x 18.4, y 172 to 215
u_lane3_header_station   195.8 to 229.5  176.3          x 204.1, y 172 to 215
=======================  ==============  =============  =======================

Stage by stage against hpf_top-xa (the same flow on the RTL with one station
for each column; xc shares xa's stages up to the clock tree):

=====================================  ==============  ===============
figure                                 xa / xc         xe
=====================================  ==============  ===============
cells after synthesis                  46,442          48,633
placement: slew repair                 2,382 buffers   2,435 buffers
clock tree: hold repair                2,863 buffers   664 buffers
clock tree: setup after repair         -37.2 ps        -34.3 ps
global route overflow, iteration 5     775             595
iteration 10                           270             256
iteration 15                           48              43
extra iterations to converge           25              19
global route wirelength                1,559,062 um    1,505,178 um
=====================================  ==============  ===============

The worst setup endpoint after the clock tree is in ``u_bist_control`` in
both runs (``bist_cycles``), not on the header bus.

Partition inputs over 320 ps on the global routes, before any repair
(``grt_probe.rpt``):

==========  ===========  ===========================
partition   xc           xe (worst)
==========  ===========  ===========================
u_lane1     39           4 (hdr_data[483], 508.4 ps)
u_lane3     56           15 (hdr_data[351], 431.2 ps)
u_filter    2            1 (fv_data[640], 330.8 ps)
u_lane0     1            1 (scan_en, 363.5 ps)
u_lane2     1            0
==========  ===========  ===========================

Header nets against their pins' half-perimeter. Each lane's pins now have
nets of their own, so xe has twice xc's count:

=======  =====  ==============  ==============  =====  =======
column   nets   global routes   half-perimeter  ratio  over 2x
=======  =====  ==============  ==============  =====  =======
west     1,024  10.1 mm         8.3 mm          1.22   1
east     1,024  20.7 mm         13.2 mm         1.57   66
=======  =====  ==============  ==============  =====  =======

Not done
--------

The probe's setup and hold tables failed on this run: the stage called
``probe_paths`` with its arguments in the wrong order ("key file4 not known
in dictionary"). That is mended in 19edbb8, so hold at the header inputs on
the global routes was not read. Timing after the repair at global route, and
everything after it, is for the ``main`` run on the final partition views.
The 66 east nets over twice their half-perimeter were not looked into.
