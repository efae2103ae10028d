hpf_top-r6 to r8: placement without the routability mode, clock tree
======================================================================

r6 placed the top without the routability mode. Detailed placement then
stopped on one repair buffer over the east packet-buffer column, more than
500 sites and 100 rows from a free row:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire26999
   [ERROR DPL-0036] Detailed placement failed.

The top's detailed placement now allows 100 um by 60 um of displacement
(``DETAIL_PLACEMENT_ARGS``); the largest move was then 87 um.

r7 was floorplanned with the partitions' final pins and placed with views
written after their clock trees. Placed timing (``make report``):

.. code-block:: text

   mode func setup WNS -147.0 ps TNS -52826.4 ps (slow), hold WNS -12.6 ps (fast)

Every one of the worst paths runs from ``egr_tready`` to the enable of the
egress register (``u_release.egr_tdata``): the port arrives 470 ps into the
cycle and loads about 600 enables through the ``move`` condition. No
register stage can be added in the ready path of the interface. The change
that removes it is an egress pair of registers read in turn, whose write
depends only on registers and whose read pointer alone follows the port; it
is not made in this pass.

The clock tree of r7 put the partitions and the packet buffer far from the
top's registers (setup skew 594 ps), and hold repair ran out of buffers:

.. code-block:: text

   final |       0 |   12939 |            0 |    +0.8% | -183.420 | -217018.891 | u_release.egr_tdata[212]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

r8 repairs setup only after the tree (``HPF_CTS_HOLD_REPAIR = 0``) and skips
the repair after global routing, so that the top reaches routing; its hold
is left to an ECO. It also moves every SRAM and partition so that their pins
lie on the top's M4 and M5 tracks. The setup repair after the tree ended at:

.. code-block:: text

   final |      15 |     191 |       39 |      7 |    98 |    +0.0% | -285.365 |   -14179.7 |  -103135.4 |    809 | u_reset.u_core_sync.first_stage$_DFF_P_/D
