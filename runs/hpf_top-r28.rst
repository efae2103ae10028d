hpf_top-r27 and r28: a buffer at each partition clock pin, and the balance trimmed
=================================================================================

Both runs start from hpf_top-r26's placed database (``3_place.odb``, the
same netlist, grid and placement) and build the tree again with the
partitions' final views (hpf_lane-r10, hpf_filter-r17), at 4 threads.

Cause
-----

``scripts/port_clock.sh`` on r26's ``4_cts.odb`` (placement estimate; the
script now estimates clock wires on M5 as the flow does) failed at both
corners:

.. code-block:: text

   port_clock hpf_top/fast: u_lane0 (hpf_lane): clock at the pin 547.3 ps, slew 392.2 to 392.2 ps
   port_clock hpf_top/fast: u_lane2 (hpf_lane): clock at the pin 551.0 ps, slew 403.3 to 403.4 ps
   port_clock hpf_lane/fast: u_lane2        551.0     136.6     129.1     144.0      15.0       586.8      +100.8  over
   port_clock hpf_filter/fast: u_filter       444.1     197.1     190.5     221.9      31.4       586.8       +54.4  over
   port_clock: FAIL hpf_lane slow worst difference +50.3 ps at u_lane2, limit 47 ps

The database showed why. The balance's slew step had put one repeater on
the net of ``u_lane0/core_clk`` and ``u_lane2/core_clk`` at the mean of the
two blocks' origins, (15.4, 119.9) um at the west edge, while both pins sit
at x = 105.8 um; ``u_lane1`` and ``u_filter`` were driven by the tree's
wire buffers 95 and 130 um from their pins. Wire delay does not shrink from
SS to FF as the cells' does, so lanes balanced at SS came late at FF.

Fix
---

``flow/clock_balance.tcl``:

* r27: every partition clock pin gets a BUFx12 of its own, placed 2 um
  outside the block at the pin (``clock_pin_buffer_1`` to ``_5``), and
  delay chains and repeaters are placed at the pin that they drive rather
  than at the instance's origin.
* r28: after the passes, a group left more than 8 ps past the target loses
  the delay buffers on its own path (every net from the buffer down to the
  group drives one input). In r27 the passes had left groups up to 79 ps
  past the target at SS (the ingress and dispatcher leaves and
  ``u_stat_south``), and the hold repair then stopped at -16.6 ps on the
  ingress port registers.

.. code-block:: text

   [INFO FLW-0975] clock balance pass 3: 245 delay buffers of 17.6 ps
   [INFO FLW-0972] clock balance pass 3: 1145 groups, 13740 sinks, mean 938.8, min 919.4, max 1018.8 ps at SS
   [INFO FLW-0978] clock balance: 189 delay buffers taken out of 100 groups past the target
   [INFO FLW-0972] clock balance trimmed: 1145 groups, 13740 sinks, mean 936.5, min 919.4, max 983.5 ps at SS

After the tree
--------------

From each run's ``4_cts.odb``, placement estimate with clock wires on M5,
one corner a session; register figures over the top's 13,735 standard-cell
registers on ``core_clk``:

==============================================  ================  ================  ================
figure                                          r26               r27               r28
==============================================  ================  ================  ================
slew at the lane pins, SS (ps)                  17 to 395         21 to 26          21 to 26
``port_clock.sh``, worst difference SS          +50.3 (u_lane2)   +30.6 (u_filter)  +32.8 (u_filter)
``port_clock.sh``, worst difference FF          +100.8 (u_lane2)  +35.5 (u_filter)  +36.9 (u_filter)
registers about the mean, SS (ps)               --                -19.9 / +79.9     -17.5 / +48.5
registers about the mean, FF (ps)               --                -20.8 / +67.8     -19.3 / +51.0
registers over 47 ps from the mean, SS / FF     --                322 / 322         1 / 82
delay buffers left by the balance               947               1,075             886
hold buffers after the tree                     1,346             257               1,756
hold after repair, FF (ps)                      -5.8              -16.6             -5.2
setup after repair, SS (ps)                     +0.3              -6.4              -6.4
==============================================  ================  ================  ================

``port_clock.sh`` passes on r27 and r28 at both corners (limit 47 ps). In
r27 the hold repair stopped after 257 buffers on
``u_ingress.port_data[494]`` (-16.6 ps): that register's leaf was 62 ps
past the mean at FF. In r28 it stopped at -5.2 ps on
``u_ingress.port_data[448]`` after 1,756 buffers, with ``RSZ-0064`` as in
every run before. Setup after the repair is -6.4 ps on
``u_buffer.write_second[253]`` in both.

r26's global route was stopped for r27, and r27's for r28 before either
finished; r28 goes on to global and detailed routing.
