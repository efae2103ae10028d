hpf_lane-r6: pins clear of the macros, odd stack against the extract actions
=============================================================================

r6 reran the lane from the floorplan with these changes:

* The header pins stand on M4 between 49.9 um (above the west header stack
  and its halo) and 92 um, the field-vector pins above the extract actions.
  The floorplan check now refuses any signal pin with a macro within 3 um
  inward of it (``pins_clear_of_macros``).
* The odd header stack stands against the extract-action macro in the
  south-east corner, so the gap between the stacks is 89 um and only a
  pocket of 19 um is left east of the odd stack.
* The field vector's budget is 25% of the period in the lane (the filter
  gets 50%), and the scan enable is buffered at placement.

Placed timing (``make report``), setup at SS and hold at FF:

.. code-block:: text

   mode func setup WNS -27.0 ps TNS -540.0 ps (slow), hold WNS -11.1 ps (fast)

The worst paths end at ``fv_data`` outputs, from a register through an
SDFHx1 and an inverter, against the tighter 25% budget. After the clock
tree the repair reached a setup WNS of +0.1 ps with 2,777 hold buffers
(+2.2% area). Global routing converged with no overflow:

.. code-block:: text

   M2              325289        190626           58.60%             0 /  0 /  0
   M3              450814        206576           45.82%             0 /  0 /  0
   M4              348167        195652           56.19%             0 /  0 /  0
   M5              331826         47715           14.38%             0 /  0 /  0
   Total          1456096        640569           43.99%             0 /  0 /  0

Detailed routing stopped on a pin of the extract-action macro, in r6 with
4 um and in r7 with 10 um between it and the odd header stack:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net net8290 in worker of routeBox ( 159600 0 ) ( 163590 3990 ).

The router had warned about every SRAM pin:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_actions.u_macro/rd_out[0]

Placed on a row boundary, the SRAMs' M4 pins were 12 nm off the M4 tracks.
r8 raises each SRAM until its pins lie on the tracks (36 nm in the lane), and
the top moves its SRAMs and partitions onto its own M4 and M5 tracks.

r8 (pins on tracks) passed global routing with no overflow again, after a
tree whose repair ended at setup -0.5 ps with 2,901 hold buffers. Its
detailed routing got past the extract actions and ended its first iteration
at 22,938 violations; the run was stopped in the second iteration when the
session ended, so the lane has no GDS yet.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22938.
