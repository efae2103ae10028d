First synthesis
===============

Each level was synthesized from its first RTL with ``make synth`` (the top
with ``make netlist``, its partitions as black boxes), with the Vt mix
``LVT RVT SLVT``, an empty adder map, ``-noabc`` and ABC's speed script, at
the slow corner. Counts are standard cells in the Yosys netlist, before the
scan swap, taps and repair. The top's count leaves out its five partitions
and four macros.

==============  ======  ========  ======  =====  =====  ========
level           cells   area um2  flops   SLVT   LVT    estimate
==============  ======  ========  ======  =====  =====  ========
``hpf_lane``    39,841  5,035     6,073   16.6%  17.7%  20,000
``hpf_filter``  25,355  3,365     6,334   11.2%  27.3%  19,000
``hpf_top``     39,110  5,532     12,161  7.0%   32.0%  14,000
==============  ======  ========  ======  =====  =====  ========

Every level stays under the 28% SLVT limit. Each level has about twice the
cells of its estimate, the lane and the top most. Flops alone are 6,000 in a
lane, 6,300 in the filter and 12,200 in the top, about 42,800 for the slice.
The lane's outline grows with it: at 54% and at most 94 um tall it is
174.96 um wide, where the plan expected 112.

The area excludes the macros. Scan flops (``SDFHx1``, 0.36 um2) add about
0.07 um2 a flop over ``DFFHQNx1``, about 440 um2 in a lane, which the
floorplans include.

The filter was also synthesized once with ``RULE_WAYS`` at 6 (same script,
a copy of the RTL with only that constant changed): 23,204 cells against
25,355 at 8 ways. The slice's totals are then 221,678 cells at 6 ways and
223,829 at 8, both about twice the 113,000 of the requirements, because the
four lanes carry most of the cells. ``RULE_WAYS`` stays at 8 for now.
