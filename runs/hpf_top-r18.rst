hpf_top-r18: routed top with every packet-buffer macro on an ungated leaf
=========================================================================

r18 holds only the payload station in a region (rows south of the filter)
and places the rest of the top's logic freely (``runs/hpf_top-r15.rst``).
It was built on hpf_lane-r8 and hpf_filter-r15 views. The global route of
the last session (no overflow, setup -202.6 ps after repair) was taken on to
detailed routing, the ECO, fill and GDS in this one.

Routing and ECO
---------------

Detailed routing took 1 hour 32 minutes at 8 threads and ended with no
violation (peak 22.2 GB). The threshold-voltage ECO (``flow/eco.tcl``)
swapped 2,216 cells:

.. code-block:: text

   [INFO FLW-0940] eco before: setup WNS -443.4 TNS -33694.9 ps (slow), hold WNS -134.8 TNS -58630.8 ps (fast)
   [INFO FLW-0941] eco: 2216 cells swapped to SLVT
   [INFO FLW-0940] eco after: setup WNS -408.0 TNS -18312.7 ps (slow), hold WNS -135.2 TNS -59611.7 ps (fast)

``flow/post_cts.tcl`` put all four packet-buffer macros on leaves of the
ungated register tree (``clknet_leaf_512``, ``clknet_6_58__leaf``,
``clknet_leaf_419``), so the final netlist now works. ``equiv``, ``rtl``,
``gatesim`` and ``power`` pass. hpf_top-r12 had failed all four because
three macros hung on gated release leaves.

Sign-off
--------

``signoff run signoff/hpf_top.toml --record -j 8``: FAIL, 23 checks pass,
open ``size``, ``ir``, ``slack``, ``clocks`` and ``electrical`` (each
listed in ``signoff/pending``), failed ``levels``:

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
           fail hpf_lane: build/signoff/hpf_lane/report.json says OPEN, but changed since: rtl/top/hpf_top.sv

The partitions' sign-off reports (hpf_lane-r8, hpf_filter-r15) are older
than the header station change of a8a4474, whose file their design lists
name too, so ``levels`` refuses them. It needs both partitions signed off
again on this RTL, which was not done in this session. r18 itself was
built from the RTL before that change; ``rtl`` and ``equiv`` still prove its
netlist against the new RTL, since the two stations hold the same values.

=========================  ==========================  ==========================
figure                     hpf_top-r12                 hpf_top-r18
=========================  ==========================  ==========================
setup at SS                -746.6 ps (payload bus)     -408.0 ps (header bus, 148 endpoints)
hold at FF                 -132.3 ps                   -167.6 ps (ingress data ports)
port skew at SS            134 ps                      196 ps (336 of 2,326 port registers)
clock pin slew at TT       67.9 ps                     81.8 ps (one pin)
slew over 320 ps at SS     1,497 pins                  514 pins
capacitance over limit     115 drivers                 19 drivers
equiv, rtl, gatesim        fail                        pass
power                      cannot run                  286.9 mW (228.1 mW in macros)
static drop                cannot run                  2.63% VDD, 2.74% VSS
DRC, LVS                   pass                        pass
mutants (all, control)     26/30, 20/20                27/30, 20/20
=========================  ==========================  ==========================


A first run (-j 4) was killed by the kernel for memory after 38 minutes,
beside two detailed routes: the sign-off process reached 26 GB. A second
run (-j 4) passed ``equiv``, ``rtl``, ``gatesim`` and ``power``, whose
pending rows had been written for r12. A run fails on such a row, so the
rows were removed, and that run was stopped after 70 minutes and repeated
(-j 8). The figures here are from the repeated run.

Worst setup path (func, SS), the header bus into lane 1:

.. code-block:: text

   2   21.4769  0.0742  0.0291  1.3259 ^ _50120_/Y (INVx4_ASAP7_75t_SL)
   2  120.4312  0.0666  0.0933  1.4192 ^ place24478/Y (BUFx5_ASAP7_75t_SL)
                1.9498  0.6487  2.0679 ^ u_lane1/hdr_data[56] (hpf_lane)
                               -0.4080   slack (VIOLATED)

One station register per bit drove lanes 1 and 3 from the west of lane 0,
through 120 fF of routed wire, where no repeater can stand. The RTL now has
a header station for each lane column (``runs/hpf_top-r19.rst``). The
worst hold path, -146 ps at SS, runs from ``ing_tdata[241]`` into its port
register. The top repairs hold only after the tree, and the ingress port
registers sit at different depths of the tree.

IR drop at the packet buffer
----------------------------

The ``ir`` check's node voltages (sign-off run of r18, static, with the
workload's activity and ideal supplies on the M9 pins) at the four macros
of the packet buffer:

===============  ================  ================
macro            VDD drop          VSS rise
===============  ================  ================
``u_ram0``       4.77 mV (0.68%)   4.86 mV (0.69%)
``u_ram1``       4.91 mV (0.70%)   4.94 mV (0.71%)
``u_ram2``       4.82 mV (0.69%)   4.78 mV (0.68%)
``u_ram3``       4.92 mV (0.70%)   4.84 mV (0.69%)
===============  ================  ================

East of the filter (x over 555 um) the worst is 11.4 mV on VDD (1.62%) at
the clock delay buffer ``delaybuf_9_core_clk`` (603.2, 158.0 um). The
top's worst drop, 2.63% on VDD and 2.74% on VSS against 1.4%, is at the
filter's outline (471.6, 160.1 um), which the check counts at the power of
the filter's own run. SRAM power rests on the fakeram Liberty alone, so
these figures are estimates.

Own checks
----------

All run on r18 with hpf_lane-r8 and hpf_filter-r15 (the main runs):

==============================  ====================================================
script                          result
==============================  ====================================================
``scripts/scan_shift.sh``       pass, 112 of 112 chains (longest 427 flops)
``scripts/slvt_share.py``       pass, 10.59% (7,129 of 67,288 cells)
``make check-floorplan``        pass (placed database)
``scripts/port_clock.sh``       fail: lane pins +159.6 ps (SS) and +185.5 ps (FF) from the top's mean, filter -162.4 ps (SS) and -67.4 ps (FF), against 47 ps
``scripts/ir_split.py``         fail at the filter: 1.06% + 2.42% = 3.48% on VDD against 2%; the lanes pass (1.27 to 1.60%)
``scripts/flat_timing.sh``      fail: func setup -668.3 ps (into ``u_lane1/hdr_data_q[56]``), hold -163.0 ps at FF; the slow sessions of mbist and capture were killed for memory (exit 137) beside detailed routing, so they have no verdict
==============================  ====================================================

The flat run also counts 3,173 drivers without parasitics: 3,166 are the
clock tree's dummy loads (``clkload*``), whose outputs drive no wire, the
rest the two unused APB address bits and one buffer in each lane. The
script fails on any, so this count alone fails every mode.


Picture: ``doc/images/hpf_top_routed.png`` (``scripts/layout_picture.py``
on r18's final DEF).
