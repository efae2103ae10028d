hpf_lane-r10d: useful skew for the key path after routing
=========================================================

r10d is a copy of hpf_lane-r10 from its routed database (``5_2_route.odb``,
after r10's sizing ECO), with ``flow/eco_route.tcl`` run on it again at 10
threads with ``HPF_ECO_SKEW = 1`` and ``HPF_ECO_ROUTE_ALL = 1``, then fill,
the final report, GDS and the three timing views.

Cause
-----

r10 signed off OPEN on ``slack`` alone: setup -15.2 ps at SS on 15
endpoints, the ``read_walk`` to ``key_q`` and ``length_q`` paths. From a
session on r10's final database and SPEF, each failing register's own
setup, the setup of the paths that it starts, and its hold at FF:

==================  ==============  ===============  ===========
register            setup at D      setup from QN    hold at FF
==================  ==============  ===============  ===========
``key_q[20]``       -15.2 ps        +7.0 ps          +143.5 ps
``key_q[27]``       -12.5 ps        +18.3 ps         +144.6 ps
``key_q[16]``       -11.9 ps        +22.7 ps         +142.9 ps
``key_q[30]``       -10.9 ps        +13.4 ps         +140.5 ps
``length_q[5]``     -14.2 ps        +254.8 ps        +62.6 ps
``length_q[6]``     -11.0 ps        +225.4 ps        +64.7 ps
==================  ==============  ===============  ===========

The capturing registers were clocked about 40 ps before ``read_walk``
(``key_q[20]`` on ``clknet_leaf_57``, its launching register on
``clknet_leaf_149``), with well over 100 ps of hold at their inputs. The
paths from ``key_q`` run into the address of ``u_stack_even`` through
cells still in LVT and RVT (``rebuffer14794``, BUFx6f LVT; ``_40816_``,
XNOR2x2 RVT). A later clock on the capturing registers needs no data net to
change, where the three rounds of sizing after routing on r10, r10b and r10c
each lost their gain to detailed routing.

Fix
---

``flow/useful_skew.tcl``, called by ``flow/eco_route.tcl`` ahead of its
repair: every endpoint under the 10 ps setup margin whose register is not
on a port path and keeps at least 23 ps of hold gets its clock pin moved to
a BUFx2 on its leaf, at the centre of the registers that it takes.
Registers on port paths keep their clock, since the top is balanced and
repaired against the lane's views:

.. code-block:: text

   [INFO FLW-0956] useful skew: hdr_data_q[369]$_DFF_P_ kept, on a port path (setup 10.0 ps)
   [INFO FLW-0956] useful skew: hdr_data_q[398]$_DFF_P_ kept, on a port path (setup 8.3 ps)
   [INFO FLW-0956] useful skew: hdr_id_q[0]$_DFF_P_ kept, on a port path (setup 9.6 ps)
   [INFO FLW-0957] useful skew: key_q[20]$_SDFF_PP0_ on useful_skew_4 (setup -15.2 ps, launch 7.0 ps)
   [INFO FLW-0957] useful skew: length_q[5]$_DFF_P_ on useful_skew_9 (setup -14.2 ps, launch 254.8 ps)
   [INFO FLW-0958] useful skew: 23 endpoints under 10 ps, 23 registers moved to 11 buffers

The later clock took the paths that the moved registers start under the
margin. The stage swapped every cell on them to SLVT, then repaired as
before:

.. code-block:: text

   eco route before:                setup WNS -15.2 ps (slow), hold WNS +4.3 ps (fast)
   eco route after repair_design:   setup WNS -18.8 ps,        hold WNS -1.0 ps
   useful skew: 145 cells swapped to SLVT on the paths from 23 registers with a later clock
   eco route after the swaps:       setup WNS -3.9 ps,         hold WNS -0.3 ps
   eco route after setup repair:    setup WNS +1.2 ps (50 cells resized, 45 of them to another threshold voltage)
   eco route: net10239 split at (127.0, 52.0) um, 94.0 um of wire in front of fv_data[117] (setup 1.2 ps)
   eco route after 1 wires split:   setup WNS +10.1 ps
   eco route after hold repair:     setup WNS +10.1 ps,        hold WNS +3.1 ps (2 hold buffers)
   eco route: 22 cells new or resized, 192 masters changed in all

Every signal net was then routed again along its guides. A first attempt
routed the 62 touched nets alone: it stopped on DRT-1231 at
``u_table.g_entry[2].entry_mask[29]/SE``, and after that net's wires were
destroyed too it stood at 3,337 violations after two iterations, as
hpf_lane-r10b had stalled, and was stopped.

Detailed routing of every signal net (10 threads) ended clean after the
first attempt's stop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23520.
   [INFO DRT-0199]   Number of violations = 4785.
   [INFO DRT-0199]   Number of violations = 4037.
   [INFO DRT-0199]   Number of violations = 278.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0982] eco route after: setup WNS -6.6 TNS -7.3 ps, hold WNS 14.2 TNS 0.0 ps (slow)
   [INFO FLW-0982] eco route after: setup WNS 52.7 TNS 0.0 ps, hold WNS 2.0 TNS 0.0 ps (fast)
   [INFO FLW-0983] eco route after: 0 slew and 0 capacitance violations, worst slew slack 32.8 ps

Routed, every ``key_q`` and ``length_q`` endpoint met. Three endpoints of
field-vector bit 130 now miss, none of them before. From a session on the
routed database and the stage's SPEF (slow corner):

.. code-block:: text

   fv_data[130]$_DFFE_PP_     clknet_leaf_172   setup -6.6 ps   (a port register: it keeps its clock)
   vector[1][130]$_DFFE_PP_   clknet_leaf_173   setup -0.5 ps
   vector[0][130]$_DFFE_PP_   clknet_leaf_173   setup -0.2 ps

The repair had timed them at +10.1 ps or better on global routes; routing
every net again moved these paths by about 17 ps. r10d was not signed off
in this round: the top's sign-off, which needs the machine's memory to
itself, took the time. The top is still built on hpf_lane-r10's views.

Note
----

A pin given only a hold uncertainty gained 28 ps of setup slack in this
run, because a pin's uncertainty replaces the clock's for setup as well.
