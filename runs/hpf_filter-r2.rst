hpf_filter-r2: first placed filter
==================================

The filter ran through detailed placement with ``make place
LEVEL=hpf_filter RUN=r2 NUM_CORES=4`` (12.5 minutes from synthesis) and
``make report``, and its views were written with ``make abstract``.

.. code-block:: text

   mode func setup WNS -5.7 ps TNS -11.1 ps (slow), hold WNS -7.9 ps (fast)

=================================  ============
figure                             r2
=================================  ============
setup WNS at the slow corner       -5.7 ps
setup TNS at the slow corner       -11.1 ps
hold WNS at the fast corner        -7.9 ps
cells after placement              26,748
cell area after placement          4,294 um2
=================================  ============

Setup is within the -47 ps target. The only failing paths end at ports:

* ``g_way[0].u_rule.fail$_SDFFE_PP0P_`` to ``bist_fail[0]``: -5.7 ps. The
  sticky fail flop of each way is the port register and stands beside its
  way macro, far from the north edge. A copy registered near the pins, or
  collecting the fail bits in one register, would remove it.
* ``fv_credit[2]$_SDFF_PN0_`` to ``fv_credit[2]``: -5.4 ps, for the same
  reason: the credit flop also feeds the queue logic.
* ``cfg_valid`` feeds the enables of the config write registers directly,
  with 7 ps to spare, so the port is not registered before it fans out.

Not run: clock tree, routing, the other three modes.
