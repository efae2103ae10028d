hpf_lane-r8: detailed routing, threshold-voltage ECO, GDS
=========================================================

r8 is the lane of hpf_lane-r6 with its SRAM and partition pins moved onto
the M4 and M5 tracks. Global routing left no overflow. Detailed routing
(5 threads) converged in 2 hours 12 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22938.
   [INFO DRT-0199]   Number of violations = 4433.
   [INFO DRT-0199]   Number of violations = 3886.
   [INFO DRT-0199]   Number of violations = 207.
   [INFO DRT-0199]   Number of violations = 23.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Most of the first iteration's violations were end-of-line keep-outs and
shorts on M2 (7,185 and 2,235), where the global route had used 58.6% of
the tracks. Fill, the final report and the GDS followed without error.

Timing ECO
----------

Extracted (``flow/eco.tcl``), the routed lane missed setup by 91.5 ps at
the slow corner, at 606 endpoints, where the repair after the tree had left
-0.5 ps on placement estimates. The worst endpoints were the field-vector
output register and the header stack's address pins. Hold was met.

The first ECO resized cells and inserted buffers and then routed again.
With no global route in the session, the incremental global route rerouted
the whole block, and detailed routing reported 840,554 violations at 30% of
its first pass; a second form, with the global route's guides read back,
stopped the resizer (RSZ-0074). The ECO now swaps cells on failing paths to
their SLVT flavour only, which keeps every outline, pin and wire:

.. code-block:: text

   [INFO FLW-0940] eco before: setup WNS -91.5 TNS -13731.9 ps (slow), hold WNS 6.4 TNS 0.0 ps (fast)
   [INFO FLW-0945] eco pass 1: 606 failing endpoints, 1983 cells swapped
   [INFO FLW-0945] eco pass 2: 24 failing endpoints, 43 cells swapped
   [INFO FLW-0941] eco: 2081 cells swapped to SLVT
   [INFO FLW-0940] eco after: setup WNS -13.5 TNS -30.8 ps (slow), hold WNS 1.8 TNS 0.0 ps (fast)

==========================  ===========  ==========
figure                      before ECO   after ECO
==========================  ===========  ==========
setup WNS, slow (ps)        -91.5        -13.5
setup TNS, slow (ps)        -13,731.9    -30.8
hold WNS, fast (ps)         6.4          1.8
cells swapped to SLVT                    2,081
==========================  ===========  ==========

The last three endpoints are on paths whose cells are all SLVT already and
would need sizing or buffering, which the ECO does not do.
