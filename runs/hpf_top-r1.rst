hpf_top-r1: top synthesis and floorplan
=======================================

The top was synthesized with the lane and the filter as black boxes and
floorplanned on the views of hpf_lane-r2 and hpf_filter-r2. Four faults came
up on the way.

.. code-block:: text

   error: 'hpf_top' is not a valid top-level module
   [ERROR STA-0171] .../1_2_yosys.v line 203886, syntax error
   [ERROR PPL-0034] Pin ing_tdata[0] has dimension 0.02u which is less than the min width 0.03u of layer M6.
   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

#. The RTL front end elaborates every module it is given, and the lane and
   filter wrappers name macros that the top's synthesis had no view of. The
   top now reads all four fakeram views in synthesis.
#. The front end leaves the partitions' local parameters on their black box
   instances, which the timer cannot read for a Liberty cell. The synthesis
   script drops them from the netlist.
#. The pin script used the M4 width on every layer. It now takes the layer's
   own minimum width.
#. The scan swap replaced each flop by a new instance after the floorplan
   session had read the SDC, so the synchronizer and held-data exceptions
   lost their objects and were written out empty. The swap now runs on the
   Yosys netlist, before any session reads the SDC.

The floorplan then passed the floorplan check (pin sides, M9 supply pins,
fixed macros, 10.8 um channels, 12,161 scan flops) and both supply nets
passed ``check_power_grid -floorplanning``. ``check_setup`` still finds
80 unconstrained endpoints:

.. code-block:: text

   Warning: There are 80 unconstrained endpoints.
     scan_out[0]

These are the partitions' scan outputs, which the RTL ties low until the
chains are stitched, so the partition views have no arc to them. Placement
of the top was not run.
