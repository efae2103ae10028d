hpf_top-xc: the header buses of hpf_top-xa on their global routes
=================================================================

Verdict: experiment, global route only, with no repair after it. The
global routes detour the east header buses 1.72 times their pins'
half-perimeter. Before any repair, 95 header inputs of lanes 1 and 3 are
over the 320 ps slew limit, the worst at 1,373 ps.

The run starts from hpf_top-xa's clock tree (``4_cts.odb``): the top of
commit 3842534 (RTL of 0ac44b5), against the early partition views
(``runs/hpf_top-xa.rst``). ``do-5_1_grt`` ran at one thread with
``SKIP_INCREMENTAL_REPAIR = 1`` (``build/flow/hpf_top/xc``). That left out
the repair for slew and setup after global routing, which had held xa for
over an hour, so that ``flow/grt_probe.tcl`` could run on the global routes
as they came.

Cause
-----

xa read setup -125.4 ps at the start of the repair after global routing.
At placement it had read +0.5 ps, and -37.2 ps after the clock tree. r30
had shown the east header buses detouring after detailed routing
(``runs/hpf_top-r31.rst``). This run asks whether the detours are already
there in the global routes.

Results
-------

Global routing converged with no overflow after 25 extra iterations: 28 min
12 s of global routing and 2,980 s for the stage, 1,559,062 um over 73,018
nets. No layer's usage is over 18.3% (M2).

Partition inputs over 320 ps on the global routes, before any repair
(``grt_probe.rpt``):

=========  ======  =========================
partition  inputs  worst
=========  ======  =========================
u_lane1    39      hdr_data[296], 1,305.6 ps
u_lane3    56      hdr_data[296], 1,373.2 ps
u_filter   2       fv_data[766], 485.8 ps
u_lane0    1       cfg_addr[6], 340.6 ps
u_lane2    1       cfg_addr[6], 341.3 ps
=========  ======  =========================

Header nets (the nets on the lanes' ``hdr_*`` pins) against their pins'
half-perimeter:

======  ====  =============  ==============  =====  =========  =======
column  nets  global routes  half-perimeter  ratio  over 1.5x  over 2x
======  ====  =============  ==============  =====  =========  =======
west    644   49.1 mm        36.2 mm         1.36   142        20
east    602   60.8 mm        35.3 mm         1.72   165        68
======  ====  =============  ==============  =====  =========  =======

The probe of this commit measured only the 558 nets whose names hold no
escaped bus bracket, since ``report_wire_length`` looks nets up by name. The
table was measured from the run's ``route.guide`` by a script run by hand
(read_guides, then ``grt::report_net_wire_length`` on each net's database
object). The probe now does the same in the stage (commit 40669e9).

The worst header net is ``east_hdr_data[296]``, with 531.2 um of global
route against a half-perimeter of 64.5 um. Its station cell stands in the
row channel at (220.8, 167.2) um, and its pins are at y 143.2 um on lane 1 and
y 191.1 um on lane 3, both at x 204.1 um. The branch to lane 3 runs south on
M7 over lane 1 to the array's south edge (y 64 um), west to x 178 um, north
on M7 over lane 0 to y 228 um, and back south to its pin. Lane 3 is placed
mirrored, so the header pins of lanes 1 and 3 face each other across the
row channel. Bit 0 is at y 119.1 um on lane 1 and 215.2 um on lane 3. Each
bit's two pins lie about 0.16 um closer together than the bit before's, to
about 11 um apart beside the channel. A station register that serves both
lanes therefore needs a wire over the whole span of its bit. The spans add
up to about 28 mm along the column channel (10.8 um wide), whose lower
layers also carry lane 0's and lane 2's field-vector pins eastward. That
sum is an estimate from the pin positions. The global router found room by
running round over the lanes on M7.

Not done
--------

No repair ran after global routing, so the slews above are those that the
repair starts from. The setup paths on the global routes were not
reported. A trial of the probe's setup table on this run's database ran
with placement parasitics and is not a figure of this run.
