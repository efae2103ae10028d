hpf_filter-r1: floorplan trials
===============================

The first filter floorplan (158.22 x 204.12 um) stopped twice before its
macros were placed, and then measured its start utilization.

.. code-block:: text

   Error: macro_place.tcl, 6 can't read "index": no such variable
   [ERROR MPL-0041] Couldn't place g_way\[2\].u_way.u_macro. Found overlap with other macros: g_way\[1\].u_way.u_macro.
   FAIL start_utilization: 54.6% of the core, target 52% within 2 points

The database keeps the generate index escaped (``g_way\[2\]``), which the
way-number pattern did not allow for. The column then stacked its macros at
multiples of 46.8 um, each rounded to the nearest row, so one rounded down
into its neighbour. Macros in a column now step by their height rounded up
to whole rows (46.98 um). With the scan flops and taps in, the core was too
small for 52%, so the filter was widened by the ratio to 166.32 um.

=======================  =========  =========
                         r1         r2
=======================  =========  =========
die width                158.22 um  166.32 um
start utilization        54.6%      about 52%
=======================  =========  =========
