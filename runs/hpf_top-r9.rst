hpf_top-r9 to r12: egress pair, clock gates off the macro branch, M6 allowance
================================================================================

These runs placed the top on partition views written from the partitions'
clock-tree databases by ``flow/abstract.tcl`` (views ``cv3``: lane r8,
filter r11), without the clock port's driving cell. The earlier views had it,
and their insertion delay read 80 ps longer (lane 197 to 301 ps, against 158
to 222 ps now).

r9: egress pair
---------------

r9 carried the egress pair (two entries written and read in turn, commit
"Egress pair read in turn"). The egress ready no longer appears among the
worst paths. After the tree's setup-only repair the worst endpoints were the
ingress skid's clock-gate enables, fed by the dispatcher's take decision
through a gate clocked ahead of its 560 registers:

.. code-block:: text

   -252.6 clone_1_u_ingress.g_skid[0].u_gate.u_cell/ENA  <- u_ingress.skid_count[1]$_SDFF_PP0_/QN
    -56.9 u_filter/cfg_wdata[23]                         <- u_config.filter_cfg_wdata[23]$_DFFE_PP_/QN
    -48.9 u_dispatcher.hdr_data[326]$_DFF_P_/D           <- u_ingress.skid_count[1]$_SDFF_PP0_/QN

Hold, not repaired in r9, failed at 9,409 endpoints (fast corner, placement
parasitics). The largest groups were the statistics station at the south
(-273 ps, clocked 200 ps after the other registers), the ingress skid
(-208 ps on scan inputs, -195 ps on data), the verdict table behind its 128
clock gates (-179 ps) and the ingress port registers (-156 ps). The 128
gates of the verdict table stood with the partitions on the tree's macro
branch. The reset pin's bound of one period failed by 398 ps in r8 and met by
30 ps in r9, because the reference pin's mean arrival (1,294 ps in r8) was
counted as external delay, which ``-ignore_clock_latency`` does not remove.

r10: clock pin at the middle of the north edge
----------------------------------------------

r10 moved ``core_clk`` to the middle of the north edge. The top's registers
were then clocked later (986 to 1,157 ps against 800 to 950 ps in r9), so the
pin went back to its slot over the lane array.

r11 and r12: RTL and constraint changes
---------------------------------------

Between r10 and r12 the verdict table and the ingress skid were changed to
plain enables, the skid writes every accepted beat into its free tail entry
(the take decision had missed by 325 ps through a plain enable in r11), and
the reset pins are referred to the ideal clock. The top frees the ``HB``
delay cells for hold repair and lifts the resizer's buffer cap to 60%.

Placed timing of r12 (``make report``, slow corner, ideal clocks, sign-off
derates):

.. code-block:: text

   mode func setup WNS -21.7 ps TNS -87.5 ps (slow), hold WNS -12.5 ps (fast)

After the tree of r12:

.. code-block:: text

   final |  6 |  289 |  24 |  6 |  3 |  +0.0% |   0.039 | -10345.4 |  0.0 |  0 | egr_tdata[158]
   [INFO RSZ-0046] Found 7813 endpoints with hold violations.
   final |  2 |  132 |   0 | +0.8% | -62.647 | -8370.943 | u_stat_south.stat_out[246]$_DFF_P_/D

Setup met after the tree. Hold repair inserted 132 cells and stopped at
-62.6 ps. The tree still clocks the top's registers late (up to 1,182 ps)
against the filter's clock pin (584 ps), a setup skew of 593 ps, because the
tree builder balances them to the partitions' insertion through a chain of
delay buffers.

Global routing
--------------

At the platform's allowance of 25% on every layer, the global route of the
r9 placement (three congestion iterations) left 7,054 overflows, 5,428 of
them on M6 over the lane array and the filter, where M6 is the only
horizontal layer. At 10% on M6 and M7 it left 4,394 (M6 3,444). The top now
uses 5% on M6 and M7 (``HPF_GRT_UPPER_ADJUSTMENT``), since no pin below
takes their tracks over a partition, and leaves the rest to detailed
routing.

r12: detailed routing and the ECO
---------------------------------

Detailed routing of r12 (4 threads) converged in 2 hours 20 minutes
(21,469 violations after the first iteration, 1,965 after the second, none
at the end). Extracted, the routed top missed setup by 853 ps:

.. code-block:: text

   [INFO FLW-0940] eco before: setup WNS -852.8 TNS -167225.3 ps (slow), hold WNS -102.6 TNS -72771.4 ps (fast)
   [INFO FLW-0945] eco pass 1: 1576 failing endpoints, 5279 cells swapped
   [INFO FLW-0941] eco: 5279 cells swapped to SLVT
   [INFO FLW-0940] eco after: setup WNS -746.6 TNS -69455.9 ps (slow), hold WNS -102.6 TNS -74497.1 ps (fast)

The worst paths are the payload bus from the payload station in the channel
to the packet buffer's write registers (457 endpoints, -853 ps) and the
header bus from the header station to lanes 1 and 3 (-413 ps and -339 ps).
The placement's repeaters on the payload bus drive routed nets of 60 to
85 fF, each with 417 to 429 ps of delay and up to 263 ps of slew:

.. code-block:: text

     1   69.2  172.9   46.8 1311.0 v place25209/Y (BUFx3_ASAP7_75t_L)
     1    1.5   41.9  417.1 1728.1 v place25208/Y (BUFx3_ASAP7_75t_L)
     1   85.5  263.4   53.5 1781.6 v place25207/Y (BUFx3_ASAP7_75t_L)
     1   60.7  102.9  429.0 2210.6 v place25206/Y (BUFx3_ASAP7_75t_L)

The top skips the repair after global routing (``SKIP_INCREMENTAL_REPAIR``),
which would have rebuffered these nets on the global route's parasitics,
and the ECO does not buffer. Both are open; the next run repairs at global
route.

Sign-off of r12
---------------

``signoff run signoff/hpf_top.toml -j 6 --record`` on r12's GDS found that
the routed top does not work. Three packet-buffer macros take their clock
from leaves behind the release row and egress clock gates, which
``flow/sram_clock.tcl`` had chosen by distance alone, so the workload test
fails on the final netlist and ``equiv`` and ``rtl`` report the macros'
clock pins:

.. code-block:: text

   FAIL  equiv   macros: 3 of 4576 macro inputs differ from the synthesised netlist: u_buffer.u_ram3.u_macro/clk, ...
   ERROR ir      the workload test=workload fails on the final netlist: BENCH FAIL egress data of packet 2 ... differs

The script now takes only leaves that reach the clock root through buffers;
no run has used it yet. The other findings of the run:

* ``crossings``: the APB bridge's 82 crossings had no ``[[crossing]]``
  entry. With the entries now in ``signoff/hpf_top.toml`` the check passes
  on the same layout (``--only crossings --out build/so/top-cross``, 12 of
  12).
* ``structure``: ``apb_paddr[1:0]`` are unread, as the interface document
  says; they are now listed under ``[[allow]]``.
* ``size``: 42,287 cells at the top against at most 42,000.
* ``gatesim`` on the synthesized netlist: with power-up values from seeds 2
  and 3 and all ones, ``ing_tready`` stays high more than four cycles into a
  core reset (the same reset-gating finding as at the partitions).

Flat timing across the levels (``scripts/flat_timing.sh``, each level's
final netlist and SPEF, all four lane copies) fails, as the top's own
figures do: func setup -746.6 ps at SS (852 endpoints), hold -165.0 ps at FF
(3,334 endpoints), with 3,260 drivers not fully annotated. Scan shift
(``scripts/scan_shift.sh hpf_top``) passed through all 112 chains of the
routed netlists.

Second sign-off run of r12
--------------------------

``signoff run signoff/hpf_top.toml -j 6 --record`` on the same layout, after
both partitions' own runs had ended OPEN and with the bench of commit
``73018a2``, ended ``SIGNOFF OPEN hpf_top``: 19 checks passed (DRC, LVS,
routing, crossings, structure, bench, coverage, mutants among them), and
every miss stands in ``signoff/pending``:

.. code-block:: text

   setup/func/SS   -0.74665 ns  u_payload_station.data_out[136]$_DFF_P_/QN to u_buffer.write_first[136]$_DFF_P_/D; 456 of 31157 endpoints miss
   hold/func/SS    -0.15287 ns  u_lane2/fv_data[254] to u_vector_station2.data_out[254]$_DFF_P_/D; 418 of 31150 endpoints miss
   hold/func/FF    -0.13232 ns  u_vector_station1.data_out[248]$_DFF_P_/QN to u_filter/fv_data[504]; 1766 of 31150 endpoints miss
   port_skew/func/SS/core_clk  0.13385 ns (at most 0.04705), u_ingress.port_data[29]$_DFF_P_/CLK at 1.16, mean 1.026

``gatesim`` now passes on the synthesized netlist from every start and
fails on the final netlist, whose three macros are clocked from gated
leaves; ``power`` and ``ir`` cannot run for the same reason.
