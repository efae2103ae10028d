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

======  ===========  =================  ============  ==========================
run     strip (um)   M3 to M5 allowance  overflow      setup after GRT repair
======  ===========  =================  ============  ==========================
r11     20           25%                27            -328 ps (stopped)
r12     28           25%                6,816         not run
r13     24           25%                94            -101 ps, hold -199 ps
r14     24           15%                0             +0.2 ps
======  ===========  =================  ============  ==========================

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
