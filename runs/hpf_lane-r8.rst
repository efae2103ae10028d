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

Written back from the extracted session, the patched database lost eight M2
shapes in the GDS (signoff ``lvs``, ``gds/wires``), because extraction
reorders the wires of the database it reads. The swaps are now chosen in one
session (``flow/eco.tcl``) and applied to the routed database as detailed
routing left it in another (``flow/eco_apply.tcl``), and ``lvs`` passes.

Sign-off
--------

``signoff run signoff/hpf_lane.toml -j 4 --record`` on the ECO's GDS:

.. code-block:: text

   OPEN  slack    setup/func/SS: -0.014780 ns, fv_data[115]$_DFFE_PP_/QN to fv_data[115]; 3 of 289 endpoints miss
                  setup/func/SS: -0.006026 ns, key_q[0]$_SDFF_PP0_/QN to u_stack_even.u_macro/addr_in[5]
   OPEN  clocks   slew/func/TT: 92.716 ps (at most 60), read_walk[13]$_DFF_P_/CLK; 1 of 6073 pins over
   OPEN  electrical  slew on SE pins up to 0.68 ns (at most 0.32); 7 scan ports meet logic with no buffer
   OPEN  ir       drop/VDD: 0.726 % (at most 0.6) at u_actions.u_macro
   FAIL  gatesim  seed 3 and all ones: egress beat with no packet expected (cycle 3)
   ERROR routing  openroad exited with -9 (killed while two detailed routes held 38 GB)
   SIGNOFF FAIL hpf_lane (not signed off): 21 passed; failed: gatesim, routing; open: ir, slack, clocks, electrical

``routing`` passed when run alone afterwards (``--only routing --out
build/so/lane-routing``, 6 of 6). ``gatesim`` fails in the top's RTL, which
the lane's gate simulation runs around the lane's netlist: with power-up
values from seed 3 or all ones, ``egr_tvalid`` is high in the third cycle
of the reset, because it is gated by a copy of the synchronized reset four
stages down the reset pipeline. Seeds 1 and 2 pass. Hold was met at every
corner (+1.8 ps at FF), coverage was 100% of lines and branches, and the
mutants passed (26 of 30, 16 of 20).

A second full run, with the ``gatesim`` row listed and the machine less
loaded, ended ``SIGNOFF OPEN hpf_lane``: 22 checks passed, ``routing``
among them, and ``slack``, ``clocks``, ``electrical``, ``ir`` and
``gatesim`` stand in ``signoff/pending``.
