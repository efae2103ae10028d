hpf_top-r2: first placed top
============================

The top was placed with ``make place LEVEL=hpf_top RUN=r2 LANE_RUN=r4
FILTER_RUN=r3 NUM_CORES=6`` on the views of the placed lane and filter, and
timed with ``make report`` (func mode, ideal clocks, sign-off derates).

.. code-block:: text

   [WARNING GPL-0999] Revert to iter: 1743 overflow: 0.220 HPWL: 1016763262
   mode func setup WNS -330.7 ps TNS -5231.2 ps (slow), hold WNS -12.3 ps (fast)

Global placement did not converge: its overflow oscillated and it fell back
to an iteration at 0.22. The setup miss is far outside the -47 ps target.
The worst paths:

==========================================  ========  =======================================
path                                        slack     cause
==========================================  ========  =======================================
``u_reset.core_reset`` to ``ing_tready``    -330.7    the gate of the port waits for the
                                                      reset register's tree of 9 buffers
                                                      across the top (818 ps)
``u_dispatcher.id_released_copy[3]`` to     -129.1    the ID ring's return from the release
``u_dispatcher.id_next[3]``                           strip, 600 um east, meets the admit
                                                      logic in one cycle (eight repeaters)
``u_reset.core_reset`` to ``egr_tvalid``    -127.5    as for ``ing_tready``
==========================================  ========  =======================================

Two RTL changes followed, both run through the testbench (all twelve runs
pass):

* ``ing_tready`` and ``egr_tvalid`` are gated by copies of the third reset
  stage of their own, kept apart in synthesis, so that each can sit beside
  its port.
* The ID and slot returns cross the slice in two register stages, so that
  one can sit halfway. An ID or slot is then held one cycle longer.

A placement of the changed RTL (r3) was stopped after 3,360 global placement
iterations, still at an overflow of 0.55, so the changes are not yet measured
in layout, and the convergence of the top's global placement is open. Not
run: clock tree, routing, the other three modes.
