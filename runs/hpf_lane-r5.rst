hpf_lane-r5: clock tree and global routing of the first full pass
==================================================================

r5 took the lane from the sources through placement, the clock tree and
into global routing with the stitched scan chains (16 chains of 379 to 380
flops). Placed timing at SS with ideal clocks and the sign-off derates:

.. code-block:: text

   mode func setup WNS -8.6 ps TNS -32.4 ps (slow), hold WNS -11.2 ps (fast)

Clock tree
----------

Trial trees on the placed database (func mode, estimated parasitics, before
repair) gave these figures:

==============================  ===========  ==========  ==========  ========
tree                            register     setup WNS   hold WNS    hold
                                insertion    (ps)        (ps)        endpoints
==============================  ===========  ==========  ==========  ========
stock (BUFx24 LVT)              413 ps       -125.7      -66.5       1,336
BUFx12 LVT                      341 ps       -112.3      -49.9       862
BUFx12 SLVT, BUFx24 SLVT root   292 ps       -92.0       -38.5       754
==============================  ===========  ==========  ==========  ========

The tree builder put the three SRAMs on a macro tree with the 80 clock gates
of the transition table, about 130 ps ahead of the registers that drive their
address pins, so the worst setup paths ended at ``u_actions.u_macro/addr_in``.
The flow now uses the SLVT tree, takes the SRAM clock pins off the net before
the tree is built and hangs each on the register tree near it afterwards
(``flow/pre_cts.tcl``, ``flow/sram_clock.tcl``). On a leaf, the SRAMs' write
data then needed 5,892 hold buffers (+4.7% area), because the macros want
50 ps of hold; two levels above the leaf the hold TNS fell from -25.2 ns to
-3.0 ns.

Global routing
--------------

Global routing did not converge. A separate global route of the CTS database
with five congestion iterations ended at a total overflow of 19,927, 98% of
it in routing cells of no capacity:

.. code-block:: text

   M2              326225        210987           64.68%             5 /  0 / 10119
   M3              451313        254202           56.32%             0 / 11 / 4005
   M4              348492        160408           46.03%             5 /  0 / 5790
   Total          1458188        686239           47.06%            10 / 13 / 19927

Two causes, read from the congestion report by net and place:

* 13,034 overflows on ``hdr_data``: the header pins spread along the whole
  west edge, and the lower half of them stood beside the west header stack,
  which fills the corner up to the core edge. A pin there has no way out on
  the horizontal layers.
* 6,728 on ``even_rdata`` and ``odd_rdata`` across the odd header stack: the
  placer had filled the 46 um pocket between the odd stack and the extract
  actions with logic that reads both stacks, whose data then crossed the odd
  stack horizontally.

The run was stopped. r6 keeps the header and field-vector pins clear of the
macros and moves the odd stack against the extract actions.
