hpf_top-r4 and r5: the 2:1 outline
===================================

r4 placed the top on the derived 2:1 outline (668.30 x 334.26 um) with the
partitions' views written from their placed databases. r5 placed it again
with views written after their clock trees, with the payload station held in
the channel between the lane array and the filter.

r4
--

Global placement ended at an overflow of 0.19 after the routability mode
gave up:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-0101]    Iter: 1799, overflow: 0.193, keep resizer changes at: 1, HPWL: 1110471600

Its timing meant nothing: a view written before the tree puts the whole
unbuffered clock net into the block's clock tree delay (5.2 ns in the
filter's), so every path into a partition missed by about 5 ns. Views are
now written after the tree at the earliest.

The cell density per 20 um bin stayed under 50% everywhere, and the top's
logic was spread thin over the rows north and south of the partitions.

r5
--

Placed timing with ideal clocks (func, SS setup, FF hold):

.. code-block:: text

   mode func setup WNS -85.3 ps TNS -31762.4 ps (slow), hold WNS -22.3 ps (fast)

==========================================  ========  ================================================
path                                        slack     cause
==========================================  ========  ================================================
``u_reset.egress_copy`` to ``egr_tvalid``   -85.3     synthesis merged stage three of the reset and
                                                      both port copies into one register, which also
                                                      drives the APB reset synchronizer
``u_lane2`` to ``scan_out[32]``             -80.7     the func-mode budget of the scan ports (50%)
``egr_tready`` to ``u_release.egr_tdata``   -69.5     the port's ready loads 600 enables behind a
                                                      470 ps input delay
``u_payload_station.data_out[520]`` to      -103.6    (r4) synthesis merged the payload station into
``u_release.g_entry[*].count``                        the header station, beside the dispatcher
==========================================  ========  ================================================

Changes that followed:

* ``flow/synth.tcl`` marks the stations' registers, the two reset copies and
  reset stage three ``keep`` after ``proc``, since a ``keep`` attribute on a
  wire did not stop Yosys's ``opt_merge`` (seen on a four-bit test case: four
  flops with the attribute on the wire, eight with it on the cells). The
  netlist of the next run has ``ingress_copy``, ``egress_copy`` and
  ``core_reset`` apart, and 527 and 526 station registers.
* The floorplan holds the payload station in the channel at x = 379 to
  390 um (527 registers).
* The scan ports keep a nominal 10% budget outside the scan modes, where
  they carry no data, and the ports of the ``pclk`` chain are referred to
  ``pclk`` (found by query).
* Global placement of the top runs without the routability mode.

Not changed: the ``egr_tready`` path, which the repair after the clock tree
is left to close.
