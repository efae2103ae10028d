hpf_filter-r11 to r14: the front strip at global route
=======================================================

r11 (front strip of 20 um) left 27 overflows after 30 congestion iterations,
all in the strip's middle, where the four field vectors meet the key's
crossing. Its tree had met setup on placement parasitics (+0.29 ps), but
on the global route's parasitics the paths into the field-vector register
missed by 455 ps. A net that spans 108 um of the strip carried 65 fF, about
three times its length, because the router detoured it round the crowded
middle:

.. code-block:: text

     1   65.0  311.9   73.2  948.5 ^ _30865_/Y (OA211x2_ASAP7_75t_SL)
     1    0.9  185.1  529.3 1477.8 v _30866_/Y (AOI21x1_ASAP7_75t_R)
   ...
                            -479.7   slack (VIOLATED)

The repair after global routing stalled at -328 ps, and r11 was stopped.

===  ==========  ==================  ========  ======================
run  strip (um)  M3 to M5 allowance  overflow  setup after GRT repair
===  ==========  ==================  ========  ======================
r11  20          25%                 27        -328 ps (stopped)
r12  28          25%                 6,816     not run
r13  24          25%                 94        -101 ps, hold -199 ps
r14  24          15%                 0         +0.2 ps
===  ==========  ==================  ========  ======================

r12 widened the strip to 28 um. The west column then stood under the first
config pins on the north edge, which have no way out over a macro, and the
overflow rose to 6,816 over the column's upper pair. r13 used 24 um, which
keeps the column west of the config pins. It left 94 overflows. Its repair
at global route met neither setup (-101 ps on the field-vector register)
nor hold (-199 ps at the queue inputs, still -150 ps after an hour), and the
flow's incremental global routes after the repair then lost their routes:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

r14 routes r13's clock-tree database again, with an allowance of 15% on M3
to M5 in place of the platform's 25%, and repairs setup only at global
route, leaving hold to be read after routing.
Global routing converged with no overflow, and the repair met setup:

.. code-block:: text

   M5              585381        192167           32.83%             0 /  0 /  0
   Total          2533812        926443           36.56%             0 /  0 /  0
   final |  0 |  22 |  4 |  0 |  1 |  +0.0% |  0.226 |  0.0 |  0.0 |  0 | u_config.write_data[11]$_DFFE_PP_/D

Hold after r13's tree had been met with 3,674 hold buffers (+1.5% area). The
hold misses that the global route showed at the queue inputs were not
repaired, because the ECO after routing only swaps threshold voltages.

Sign-off of r14
---------------

After detailed routing (0 violations) the ECO swapped 57 cells to SLVT
(setup -39.6 ps to +0.6 ps extracted; hold -126.6 ps, not mended).
``signoff run signoff/hpf_filter.toml -j 4 --record`` then ended
``SIGNOFF OPEN hpf_filter``: 22 checks passed, and ``slack`` (setup
-6.3 ps from ``cfg_valid``, hold -108.8 ps at 418 to 862 endpoints),
``clocks`` (port skew 130 ps against 47 ps at the queue registers),
``electrical`` (scan-enable slew up to 0.63 ns), ``ir`` (1.14% on VDD
against 0.6%) and ``gatesim`` (the reset gating of the handshakes under
random power-up values) stand in ``signoff/pending``. DRC and LVS passed,
and the mutants caught 28 of 30 and 18 of 20. A first run had ended FAIL
only because the ``ir`` and ``clocks`` rows were added after it started.

Hold ECO trial on r14
---------------------

``flow/eco_hold.tcl`` was run on a copy of r14's routed database
(``build/flow/hpf_filter/eco-hold``, 4 threads). It reads the extracted
parasitics at both corners, repairs hold with a 10 ps margin, legalizes the
new cells only, destroys the wires of the touched nets and routes them again
incrementally. Before it, on the same database (one corner a session):

.. code-block:: text

   func slow  setup WNS   0.6 ps   hold WNS  -95.2 ps  TNS -22,570.9 ps  782 endpoints
   func fast  setup WNS 114.5 ps   hold WNS -125.0 ps  TNS -65,213.6 ps  1,976 endpoints

The filter bars every ``xp`` cell, the ``HB`` delay cells among them, so the
repair used ``BUF`` cells alone: 5,905 buffers (+2.3% area), fast-corner hold
estimated at -51.3 ps before routing, 25 endpoints held back by setup slack.
The buffers touched 10,191 nets, and the incremental global route stripped
the wires of about 1,250 more, a quarter of the block. Detailed routing was
slower than a full route and stopped in its third iteration:

.. code-block:: text

   iteration 0   17.0 min   29,968 violations
   iteration 1   16.5 min   17,188 violations
   iteration 2   stopped at 70%   16,827 violations
   [ERROR DRT-1231] ... g_lane[2].u_queue.g_entry[0].value[264]$_DFFE_PP_/SE ...

A full route of r14 had gone from 18,686 to 3,895 to 3,430 violations in
its first three iterations and reached none in 64 minutes. The queue
registers' clock arrives up to 184 ps after the mean arrival that the port
budget assumes, so the repair needs thousands of buffers. The ECO is not in
the flow. The hold misses stay open, and the cure lies ahead of routing: the
``HB`` cells freed for the filter as at the top, hold repaired before
detailed routing, or the queue registers clocked earlier by the tree.
