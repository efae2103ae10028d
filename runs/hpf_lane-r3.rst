hpf_lane-r3: pins moved by the placement stage
==============================================

r3 repeated r2 with the pin scripts that take bus widths from the netlist.
Timing came out exactly as in r2 (the flow repeats with ``NUM_CORES`` pinned):

.. code-block:: text

   mode func setup WNS -19.9 ps TNS -29.0 ps (slow), hold WNS -10.0 ps (fast)

The floorplan check then showed nearly every pin on the wrong edge:

.. code-block:: text

   FAIL pin_sides: 813 pins off their edge {core_clk south} {fv_credit north} {fv_data[0] north} ...

The placement stage reads none of the floorplan's variables, so ORFS's pin
step did not see ``FOOTPRINT_TCL`` and ran its own pin placer, which moved
every pin that the floorplan had placed:

.. code-block:: text

   place_pins -hor_layers M4 -ver_layers M5

r2 and r3 therefore ran with ORFS's pin placement, and their figures stand for
that placement only. The pin script now marks every pin FIRM, which the pin
placer leaves alone (checked on the r3 floorplan: ``fv_data[0]`` stayed at
the east edge). The lane runs again as r4 and the filter as r3.
