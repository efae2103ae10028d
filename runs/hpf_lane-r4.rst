hpf_lane-r4 and hpf_filter-r3: placement on the planned pins
=============================================================

Both partitions ran from synthesis through detailed placement with their pins
fixed where the pin scripts put them (``make place`` and ``make report``,
``NUM_CORES=2`` each, 15 and 11 minutes). The floorplan check passed on both
placed databases, and it refused both wrong settings in
``tests/cases/floorplan``:

.. code-block:: text

   floorplan check: all passed
   case lane_routing_layer.mk: MAX_ROUTING_LAYER=M6
     FAIL routing_layer: MAX_ROUTING_LAYER M6, target M5
   case lane_stack_gap.mk: HEADER_STACK_GAP=30
     FAIL stack_gap_setting: HEADER_STACK_GAP 30 um, at least 45
   2 passed, 0 failed

===========================  ==============  ==============  ==============  ==============
figure                       lane r3         lane r4         filter r2       filter r3
===========================  ==============  ==============  ==============  ==============
pins                         ORFS placer     pin script      ORFS placer     pin script
setup WNS, slow              -19.9 ps        -11.4 ps        -5.7 ps         -2.7 ps
setup TNS, slow              -29.0 ps        -68.0 ps        -11.1 ps        -2.7 ps
hold WNS, fast, ideal clock  -10.0 ps        -10.9 ps        -7.9 ps         -10.5 ps
cells after placement        41,684          39,795          26,748          26,564
===========================  ==============  ==============  ==============  ==============

Both are within the -47 ps target. On the planned pins the lane's port paths
close and its internal loops bind:

* ``read_walk[39]$_SDFF_PP0_`` to ``length_q[2]$_DFF_P_``: -11.4 ps, the
  header-length logic of the read cycle, 22 stages. ``read_walk`` reaches its
  loads through three buffers (about 150 ps) before the logic starts.
* ``key_q[25]$_SDFF_PN0_`` to ``u_actions.u_macro/addr_in[4]``: -8.5 ps,
  16 stages. The key register drives a BUFx24 and 130 ps of wire into the
  transition match, whose next state addresses the extract-action macro in
  the south-east corner.

The filter's worst path starts at a port:

* ``fv_valid[1]`` to ``idle$_SDFF_PN0_``: -2.7 ps. ``fv_valid`` is not
  registered at the boundary. It reaches the idle register, the queue clock
  gates and the queue fill flags directly, so the port carries 108 ps of load.

The placed views of both (``make abstract``) are the ones the top should use.
Not run: clock tree, routing, modes other than func.
