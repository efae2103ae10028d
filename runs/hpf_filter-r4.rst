hpf_filter-r4 to r8: clock tree, scan enable and global routing
================================================================

These runs took the filter from the sources to global routing, one cause
at a time. Each line below is from the run's own log.

r4: queue clock gates
---------------------

The clock tree put the queues' clock gates at about 210 ps and the registers
at 410 to 540 ps. The gates' enables came straight from ``fv_valid`` and
missed by up to 377 ps in a trial tree, and hold repair ran out of buffers:

.. code-block:: text

   final |       0 |    6427 |            0 |    +2.6% | -49.435 | -3388.935 | g_way[3].u_rule.rule[120]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The queue entries now take a plain enable (``rtl/filter/hpf_filter_queue.sv``),
and the tree uses BUFx12 and BUFx24 in SLVT with the SRAM clocks hung on the
register tree (see hpf_lane-r5).

r5: field-vector budget
-----------------------

With the plain enable, ``fv_valid`` fans out to 265 multiplexers a lane. At
placement the queue missed by 77 ps under the 70% input budget:

.. code-block:: text

   1230* |  2 |  233 |  18 |  26 |  2 |  +0.1% |  -77.265 |  -1358.7 | -117868.2 | 2164 | g_lane\[1\].u_queue.g_entry\[0\].value\[119\]$_DFFE_PP_/D

The field vector's budget is now split 25% in the lane, which sends it from
a register, 25% for the top's channel and 50% in the filter.

r6: scan enable
---------------

Global routing stopped at its first pass:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 6343 terminals.
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (16, 168) usage=65535 limit=2500

The SDC holds ``scan_en`` by case analysis, so repair left it unbuffered.
``flow/pre_resize.tcl`` lifts the case while placement repairs the design;
75 buffers then served the net, and the largest net has 127 pins.

r7: west column and action macros
---------------------------------

After the tree (setup +0.5 ps, 2,498 hold buffers), a global route with five
congestion iterations ended at a total overflow of 34,316, 92% of it in
routing cells of no capacity. Most of it was ``fv_data`` across the west way
column (the 10 um strip could not hold the queues' 2,120 registers, which
went to the logic column), and the rest crossed the two action macros at the
middle of the logic column. The strip is now 20 um wide (the logic column
10 um narrower, so the outline and utilization stay) and the action macros
stand side by side on the south edge of the logic column.

r8: the field vector across the column
--------------------------------------

Placed WNS -3.2 ps; after the tree setup +0.003 ps with 3,462 hold buffers
(+1.4%). Global routing still overflowed, now by 6,096, on the arbiter's
granted vector:

.. code-block:: text

   M2              539919        181594           33.63%             1 /  0 / 4524
   M4              550606        147014           26.70%             2 /  0 / 1571
   Total          2333649        885197           37.93%             4 /  0 / 6096

The placer had left the field-vector register and the key select in the
logic column, so 256 bits crossed the west column. r9 holds the queues, the
arbiter, the field-vector register and the key register in the strip (a
region in the floorplan), and splits the west column into two pairs with an
11 um gap between them, where the key crosses.
