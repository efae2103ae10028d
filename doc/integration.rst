Arauca-HPF integration notes
============================

The chip carries eight Arauca-HPF slices, one for each 400GbE port. Each
slice is delivered as the top level ``hpf_top`` with its two hardened
partitions, ``hpf_lane`` (placed four times) and ``hpf_filter``, already
inside. You connect it between the port's MAC and the capture engine, to
the neighbouring slice's statistics bus, and to the APB and test networks.
The behaviour at every port is given in the Arauca-HPF interface document,
and this note covers what you need at chip level.

Ports
-----

All core-side timing is relative to ``core_clk`` (941 ps). The budgets are
the input and output delays that the slice's constraints assume, with every
input driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF.

=================  =================================================  ======  ========================
interface          ports                                              edge    budget in and out
=================  =================================================  ======  ========================
ingress            ``ing_tvalid``, ``ing_tready``, ``ing_tdata``,     west    425 ps
                   ``ing_tkeep``, ``ing_tlast``
egress             ``egr_tvalid``, ``egr_tready``, ``egr_tdata``,     east    470 ps
                   ``egr_tkeep``, ``egr_tlast``, ``egr_verdict``,
                   ``egr_tag``
statistics in      ``stat_in[263:0]``                                 south   380 ps
statistics out     ``stat_out[263:0]``                                north   380 ps
APB                ``apb_*``                                          north   5 ns of ``pclk``
clocks, resets     ``core_clk``, ``core_rst_n``, ``pclk``,            north   resets asynchronous
                   ``presetn``
test               ``test_mode``, ``scan_en``,                        north   5 ns in shift and capture
                   ``scan_in[111:0]``, ``scan_out[111:0]``
=================  =================================================  ======  ========================

Ingress
-------

The ingress bus carries at most one 64-byte beat a cycle, or 1.0625 billion
beats a second. At 400GbE, frames of 65 to 74 bytes take two beats each and
arrive faster than that. For 65-byte frames this is 588 Mpps, or 1.18
billion beats a second. The slice then holds ``ing_tready`` low, so the MAC
must buffer such a run of frames. ``ing_tready`` also falls for minimum-size
frames with more than six header steps, when a stalled egress has filled
the slice, and during a BIST. The full list of conditions is in the
interface document, section Ingress.

Egress
------

Every packet leaves, dropped ones included, and the capture engine acts on
``egr_verdict`` and ``egr_tag``, which are valid from the first beat. The
slice normalizes ``egr_tkeep``. Non-last beats have every bit set, and the
last beat has ``n`` low bits set, where ``n`` is one more than the highest
``ing_tkeep`` bit set on the packet's last ingress beat. A last beat that
arrived with no ``tkeep`` bit set leaves with none set.

A core reset cuts the packet that is on egress at the time. That packet
ends without ``egr_tlast``, and the capture engine must discard it. A packet
cut on ingress is discarded inside the slice.

Statistics bus
--------------

The neighbouring slice's bus crosses this slice from south to north on
``core_clk`` through two register stages, so ``stat_out`` follows
``stat_in`` by exactly 2 cycles. The stages have no reset, so the bus keeps
flowing through either reset of this slice. After power-up ``stat_out`` is
unknown for two cycles.

Resets
------

Both resets are active low and can be asserted at any phase. The slice
synchronizes each on assertion and on release.

=================  ===============================================
reset              minimum low time, both clocks running
=================  ===============================================
``core_rst_n``     48 ``core_clk`` cycles and 4 ``pclk`` cycles
``presetn``        4 ``pclk`` cycles and 8 ``core_clk`` cycles
=================  ===============================================

A core reset loses every packet in the slice and returns the tables to
their reset values, so software must reload them. The effect of each reset
alone is given in the interface document, section Resets.

APB
---

Every register is in the core domain, so ``core_clk`` must run for an
access to complete. With the core idle, ``apb_pready`` rises 4 to 8
``pclk`` cycles after the access phase starts. A table write waits for the
table's port and completes within 16 ``pclk`` cycles under full traffic.
During a core reset, and for up to 3 ``pclk`` cycles after it, an access
completes with ``apb_pslverr`` and has no effect.

Memory BIST
-----------

The BIST runs March C- on all 26 macros at the core clock. Run it from
software as follows:

1. Write ``CONTROL`` with ``BIST_START`` set. Ingress closes after the
   packet in progress, and the slice drains every packet to egress, so
   egress must keep taking beats.
2. Poll ``STATUS`` until ``BIST_DONE`` is set. ``IDLE`` shows when the drain
   has finished.
3. Read ``BIST_FAIL``. A set bit marks a failing macro, as mapped in the
   interface document, section Memory BIST. ``BIST_CYCLES`` gives the length
   of the run.
4. Reload the lane and filter tables, because the BIST leaves the macros
   undefined and clears the transition and rule valid bits.
5. Write ``CONTROL`` with ``ING_ENABLE`` set.

Scan
----

The slice has 112 chains of at most 450 flops. Drive ``test_mode`` to 1 in
the ``shift`` and ``capture`` modes, with ``scan_en`` at 1 for shift, and
run both clocks at 10 ns. In those modes the reset pins act directly on the
flops. ``test_mode`` and ``scan_en`` must be 0 in functional and MBIST
operation.

Bits 15:0, 31:16, 47:32 and 63:48 of ``scan_in`` and ``scan_out`` serve
lanes 0 to 3, bits 79:64 the filter and bits 111:80 the top's own flops. The
chain map generated by the flow is kept in ``runs/`` and lists every chain
with its ports, its length and its flops in shift order.

Hand-off views
--------------

The Makefile builds these views for ``hpf_lane``, ``hpf_filter`` and
``hpf_top`` from a clean checkout:

=============  =========================================================
view           contents
=============  =========================================================
GDS            final layout
LEF            abstract with pins, blockages and supply pins
Liberty        timing model at the slow and at the fast corner
netlist        final gate-level Verilog
SPEF           extracted parasitics at each corner
SDC            constraints for each mode (func, mbist, shift, capture)
=============  =========================================================

The top's views contain the partitions as placed instances, and the
partitions' own views are needed to read the top's netlist and parasitics
flat.
