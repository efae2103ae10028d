hpf_lane-r10e: a second ECO round after useful skew
====================================================

r10e is a copy of hpf_lane-r10d from its routed database, with
``flow/eco_route.tcl`` run on it as a second round (``HPF_ECO_ROUND = 2``,
log ``5_2_eco_route_r2.log``) at 12 threads, then fill, the final report,
GDS and the three timing views at 3 threads. The round makes no clock change
(``HPF_ECO_R2_SKEW = 0``), repairs to a 25 ps setup margin and an 8 ps hold
margin, and routes every signal net again.

Cause
-----

r10d met every ``key_q`` and ``length_q`` endpoint after useful skew, but
routing every net again moved three paths of field-vector bit 130 by about
17 ps, from +10.1 ps at the repair to -6.6 ps. From a session on r10d's
routed database and SPEF, the path into ``fv_data[130]`` crosses three long
wires of 46 to 65 ps at SS:

.. code-block:: text

   rebuffer14041/Y (BUFx10)  ->  _47753_/B    46.3 ps of wire, 140 ps slew
   load_slew14948/Y (BUFx16f) -> clone14196/A  61.9 ps of wire, 188 ps slew
   _52756_/Y (OA21x2)        ->  _54491_/B    64.9 ps of wire, 213 ps slew
   fv_data[130]$_DFFE_PP_/D   setup -6.6 ps (r10d, slow corner)

The first round had timed these wires on their global routes, and detailed
routing of every net took them longer.

Fix
---

The second round times every net on the routed SPEF and repairs to the wider
margin, then splits the long wires in front of the outputs still under it:

.. code-block:: text

   eco route before:               setup WNS -6.6 ps (slow), hold WNS +2.0 ps (fast)
   eco route after setup repair:   setup WNS +3.5 ps (RSZ-0062, not all to 25 ps)
   eco route after 12 wires split: setup WNS +9.0 ps
   eco route after hold repair:    setup WNS +9.0 ps, hold WNS +8.0 ps (33 hold buffers)
   eco route: 108 cells new or resized, 172 masters changed in all

Detailed routing of every signal net ended clean after 21 iterations
(22,962 violations after the first, 2 from the 12th to the 20th). The
stage's own extraction after routing:

.. code-block:: text

   [INFO FLW-0982] eco route after: setup WNS 6.3 TNS 0.0 ps, hold WNS 15.3 TNS 0.0 ps (slow)
   [INFO FLW-0982] eco route after: setup WNS 66.1 TNS 0.0 ps, hold WNS 7.4 TNS 0.0 ps (fast)
   [INFO FLW-0983] eco route after: 0 slew and 0 capacitance violations, worst slew slack 31.6 ps

Routing took 2.7 ps of the repair's 9.0 ps this time. A first attempt
stopped before routing with FLW-0993 at the eleventh split (``no single new
cell named eco_split_11*``). The second round's names began again at
``eco_split_1``, which the first round had left in the database, so the
name lookup was no longer unique. The names now carry the round and end in
a word (``eco_split_r2_N_buffer``); the cause of the doubled match was not
traced further.

Sign-off
--------

``signoff run signoff/hpf_lane.toml --record -j 3 -D run=r10e --out
build/so/hpf_lane-r10e`` (47 minutes, beside the top's detailed route):

.. code-block:: text

   PASS  slack        72 of 72 items passed
   setup/func/SS pass 0.007012 ns, action_q[22]$_DFF_P_/QN to fv_data[75]$_DFFE_PP_/D
   output_setup/func/SS pass 0.004753 ns, fv_data[113]$_DFFE_PP_/QN to fv_data[113]
   hold/func/FF pass 0.007388 ns, u_table.g_entry[2].entry_value[20]$_DFF_P_/QN to key_q[20]$_SDFF_PP0_/SI
   SIGNOFF PASS hpf_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lane's ``slack`` row was taken out of ``signoff/pending`` before the run.
Sign-off read setup 1.6 ps under the stage's own figure (+4.8 ps at the
``fv_data[113]`` output against +6.3 ps) and hold at FF equal to it.

==================================  =================  =================
figure (sign-off)                   hpf_lane-r10       hpf_lane-r10e
==================================  =================  =================
setup at SS                         -15.2 ps (15)      +4.8 ps
hold at FF                          +4.3 ps            +7.4 ps
slew pins over 320 ps at SS         0                  0 (worst 283.6 ps)
static drop VDD / VSS               0.38% / 0.35%      0.38% / 0.35%
power (workload)                    29.36 mW           29.39 mW
cell area                           6,424.9 um2        6,434.2 um2
DRC, LVS, routing                   pass               pass
==================================  =================  =================

hpf_lane-r10e is now the lane's ``main`` run. The top's run hpf_top-r28c
was repaired against hpf_lane-r10's timing views and takes r10e's GDS and
views from its fill stage on; r10e's pins and outline are r10's.

Views written again
-------------------

r10e's three timing views were written again with ``flow/abstract.tcl`` of
commit f7215d0 (driving cell's slew without its delay, derated input
checks). All 2,360 input checks of each view were timed without the derate
to the model's own values within 0.5 ps. The hold checks rose by 7.3 to
11.6 ps at FF and 11.2 to 16.7 ps at SS. hpf_top-r30 was repaired and
signed off against these views. The LEF did not change.

Views written a third time
--------------------------

r10e's views were written again with ``flow/abstract.tcl`` of commit
8c01138, one session a corner. The derated input checks are now tables over
the input transition (5, 20, 40, 80, 160 and 320 ps), the clock port is
timed at 30 ps (slow), 18 ps (fast) and 22 ps (typical), and every pin
carries the kit's 320 ps slew limit. All 2,360 checks of each view timed
without the derate gave back the model's own values within 0.5 ps. Against
the model's scalars, the tabled hold checks moved by -23.5 to +18.6 ps at FF
and -34.7 to +27.6 ps at SS over the six transitions, and the setup checks
by -1.3 to +47.3 ps at FF and +0.4 to +68.6 ps at SS (the large values at
320 ps). hpf_top-r31 was repaired against these views. The LEF did not
change.
