hpf_lane-r2: first placed lane
==============================

The lane ran from synthesis through detailed placement with
``make place LEVEL=hpf_lane RUN=r2 NUM_CORES=4`` (about 9 minutes for the
placement steps) and ``make report``. The outline was 174.96 x 93.96 um,
sized for 54% from the first synthesis.

.. code-block:: text

   [INFO FLW-0904] 6073 flops swapped for scan flops
   PASS start_utilization: 54.0% of the core, target 54% within 2 points
   mode func setup WNS -19.9 ps TNS -29.0 ps (slow), hold WNS -10.0 ps (fast)

=================================  ============
figure                             r2
=================================  ============
setup WNS at the slow corner       -19.9 ps
setup TNS at the slow corner       -29.0 ps
hold WNS at the fast corner        -10.0 ps
cells after placement              41,684
cell area after placement          5,702 um2
=================================  ============

Setup is within the -47 ps target. Clocks are ideal before the tree, so the
hold figure is not yet meaningful. The worst paths:

* ``fv_data[94]$_DFFE_PP_`` to the port ``fv_data[94]``: 274 ps against the
  254 ps that the port's inside share leaves. The flop is the field-vector
  register itself, which also feeds the lane's own logic (fanout 3), so the
  placer keeps it near that logic and needs a BUFx24 to reach the east edge
  (135 ps of wire). A separate output register beside the pin would remove it.
* ``read_walk[39]$_SDFF_PP0_`` to ``length_q[7]$_DFF_P_``: -4.7 ps, 22
  stages. Three buffers (150 ps) spread ``read_walk`` to its loads before the
  XNOR that starts the length logic.
* ``key_q[29]$_SDFF_PN0_`` through the transition match and the port mux to
  ``u_stack_odd.u_macro/addr_in[4]``: -0.8 ps, 21 stages, 864 ps against the
  macro's 50 ps setup. This is the header-step loop of the plan.

The floorplan check then found four bits of each scan bus off their edge:

.. code-block:: text

   FAIL pin_sides: 8 pins off their edge {scan_in[12] west} {scan_in[13] west} ...

The package had raised the lane's chains from 12 to 16, and the pin script
named the scan bits by fixed ranges, so ORFS left the four new bits where
it pleased. The pin scripts now take every bus's width from the netlist
(``port_bits``), and the lane runs again as r3.

Not run: clock tree, routing, the other three modes.
