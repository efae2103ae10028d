hpf_top-xa and hpf_top-xb: the top on the mended RTL, judged at global route
============================================================================

Verdict: experiments, not routed in detail. xa (the east header station
placed freely, the committed setting) converged at global route with no
overflow; xb (the station held at the centre of the column channel) left six
times xa's overflow after five extra iterations and was stopped. xa was
stopped in the setup repair after global routing, before its probe had run,
to leave memory to the partitions' detailed routing.

Both runs are the top of commit 3842534 (RTL of 0ac44b5) from synthesis to
global route at 4 threads (``build/flow/hpf_top/xa`` and ``xb``), against
early partition views: those of hpf_lane-r11 and hpf_filter-r18 written
from their global routes (``ABSTRACT_SOURCE = 5_1_grt``, parasitics
estimated from placement, run folders ``early``). Their LEFs block M1 to M5
as the routed ones do. The filter's fast view was read before its session
had tabled the input checks and set the pins' slew limit, so hold into the
filter was timed on its scalar checks. The slow views carry the 320 ps limit
on every input, so the repair at placement saw the partitions' slew limits
for the first time.

Cause
-----

hpf_top-r30 failed electrical against the corrected partition views with
208 pins over 320 ps, most of them the header buses to the upper lanes
(``runs/hpf_top-r31.rst``), and the limits had not been seen before routing.

Results
-------

Repair for slew, as each stage's repair_design reported it on xa:

=================================  ===============  =====================
stage                              slew violations  buffers inserted
=================================  ===============  =====================
placement (3_4)                    619              2,382 in 618 nets
clock tree (4_1)                   779              841 in 764 nets
global route (5_1)                 693              1,066 in 683 nets
=================================  ===============  =====================

Global routing overflow (sum over the congestion reports' gcells):

============  ========  ========  ========  ========  ========  =======
run           iter. 5   iter. 10  iter. 15  iter. 20  iter. 25  end
============  ========  ========  ========  ========  ========  =======
xa (free)     775       270       48        7         9         0
xb (centre)   4,638     stopped
============  ========  ========  ========  ========  ========  =======

The overflow of both runs lies where the lane columns meet the column
channel (iteration 5, by region):

==================================  =========  =========
region                              xa         xb
==================================  =========  =========
over lanes 1 and 3, x 204 to 225    382        1,996
column channel, x 193 to 204        163        1,354
row channel                         172        565
over lanes 0 and 2, x 175 to 193    49         609
==================================  =========  =========

Placed freely, the east station stood in the column channel from y 67 to 169
um (median 141 um, within the span of lane 1's header pins, 119 to 160 um);
the vector stations of lanes 0, 1 and 3 stood in the channel west of the
filter (x 381 to 386 um) and lane 2's along the row channel. Held at the
centre (y 133 to 181 um), the station's cells took the channel's lower
layers beside the densest pins: each lane's 525 header pins stand on M4
every 0.077 um (1.6 tracks) on its west edge, so the horizontal access to
them, and the field-vector pins of lanes 0 and 2 on the other side, already
take most of the channel's M2 and M4.

Timing on xa (early views, so these figures are estimates):

.. code-block:: text

   placement (3_4) after repair_timing:   setup WNS +0.5 ps
   clock tree (4_1) after repair:         setup WNS -37.2 ps (33 endpoints), hold WNS -6.3 ps
   global route, repair_timing (setup):   1,337 endpoints, WNS -125.4 ps at the start,
                                          -116.1 ps at iteration 940 when stopped

The overflow by region was summed from the global router's congestion
reports (``congestion-5.rpt`` and on), and the station positions were read
from each run's ``3_place.odb``, by short scripts run by hand that are not
in the repository.

Not done
--------

xa's probe after global routing (``grt_probe.rpt``: partition inputs over
the slew limit and the header buses' routes against their half-perimeter)
did not run, since the stage was stopped in its setup repair. Nothing was
routed in detail, so the detours that r30 showed after detailed routing are
not measured here. The free placement stays the committed setting, and the
next top run is the ``main`` run on the partitions' final views.
