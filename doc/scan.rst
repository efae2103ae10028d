Arauca-HPF scan chains
======================

Every flop of the slice is a ``SDFH`` scan flop on one of 112 chains. Each
level is stitched on its own, in its own flow run: the parser lane on 16
chains, the filter on 16, and the top's own flops on 32. The top level
wires the partitions' ports to ``scan_in`` and ``scan_out`` bits 79:0 in the
RTL, as given in the Arauca-HPF specification, section Test, so the
partitions' chains need no further stitching.

How the chains are built
------------------------

Synthesis maps every flop to ``DFFHQNx1`` to ``DFFHQNx3``, and after the
floorplan the scan swap replaces each one by the ``SDFH`` flop of the same
drive and threshold voltage, with ``SE`` on ``scan_en``. The chains are
stitched by ``flow/scan_stitch.tcl``, which the flow runs as its
``POST_GLOBAL_PLACE_TCL`` hook, so the chain order follows the global
placement and the later repair and detailed placement steps see the final
scan nets.

The stitch works on the database as follows:

#. It takes as chain ports every ``scan_in`` bit that nothing reads and
   whose ``scan_out`` bit is tied to a constant. The RTL leaves those bits
   open, and synthesis ties each ``scan_out`` to a ``TIELO`` cell. At the top
   the partitions' bits are already connected, so only bits 111:80 qualify.
#. It traces the clock pin of every scan flop through buffers and clock
   gates to its clock port, and stops if any ``SE`` pin does not reach
   ``scan_en``.
#. It pairs every synchronizer first stage with its second stage (see below).
#. It shares the chains among the clock domains, one chain for each domain
   first and then one at a time to the domain with the longest chains, and
   balances the flop count of the chains within each domain.
#. It cuts each domain into stripes of equal flop count that run away from
   the edge that holds the scan pins. A chain runs out along the first half
   of its stripe and back along the second, in bands of two rows, so both of
   its ends stay near the pins. Stripes are matched to pins in the same order
   along the edge.
#. It connects the ``scan_in`` net (or the output of its port buffer) to the
   first ``SI``, each ``QN`` to the next ``SI``, and the last ``QN`` to the
   ``scan_out`` port buffer in place of the constant, and deletes the tie
   cell and buffers that drove the constant.
#. It writes the chain report ``scan_chains.rpt`` to the run's reports.

Each ``SDFH`` flop has only a ``QN`` output, so each flop inverts the bit it
shifts. A chain of odd length therefore delivers the pattern inverted at
``scan_out``, and the chain map gives this inversion for every chain.

Synchronizers
~~~~~~~~~~~~~

The first stage of a synchronizer must drive nothing but its second stage,
and a chain must never end on it. The stitch therefore keeps each pair
together, with the first stage immediately ahead of the second, so that the
first stage's ``QN`` drives only the second stage's ``D`` and ``SI``. The
pairs stay on their chains because the second stage feeds the logic, and an
unscanned second stage would leave that logic uncontrolled in capture.

A flop is taken as a first stage if its name contains ``first_stage`` (the
register of ``hpf_sync``), if its ``D`` comes through buffers and inverters
from a flop of another clock, or if its ``D`` comes from an input port
listed in ``SCAN_ASYNC_INPUTS``. The flow names only ``core_rst_n`` and
``presetn`` there, and only for ``hpf_top``, because the partitions'
``core_rst_n`` is synchronous. The stitch stops if a first stage drives more
or fewer than one flop, or if the two stages have different clocks.

Limits
------

=================  ======  ========  ===========================  =============
level              chains  capacity  flops in the flow run        longest chain
=================  ======  ========  ===========================  =============
``hpf_lane``       16      7,200     6,073 (hpf_lane-r9)          380
``hpf_filter``     16      7,200     6,334 (hpf_filter-r16)       396
``hpf_top``        32      14,400    13,825, 90 on ``pclk``       444
                                     (hpf_top-r22)
=================  ======  ========  ===========================  =============

A chain holds at most 450 flops, and every level is within its capacity. The
stitch builds balanced chains and warns (``FLW-0915`` and ``FLW-0919``) when
a level exceeds its capacity, and ``scripts/chain_map.py`` fails on every
chain over the limit. The chain ports of each level are ``LANE_CHAINS``,
``FILTER_CHAINS`` and ``TOP_CHAINS`` in ``hpf_pkg``.

The ``pclk`` flops of the APB bridge form a chain of their own among the
top's 32. Its bit follows from the stripe order, and the chain map names it.

Shift simulation
----------------

``scripts/scan_shift.sh`` shifts a random pattern through every chain of a
netlist with ``scan_en`` and ``test_mode`` at 1, the resets released and both
clocks running together. Each ``scan_out`` bit must return the pattern of
its ``scan_in`` bit after exactly the chain's length in cycles, inverted when
the chain's length is odd, for 128 cycles. The simulation uses Verilator with
cell models that Yosys builds from the slow-corner Liberty files, the clock
gate model ``tb/cells/ICGx1_ASAP7_75t_R.sv`` and the macro models in
``tb/models``.

Run it for one level as follows::

    scripts/scan_shift.sh hpf_lane
    scripts/scan_shift.sh hpf_filter
    scripts/scan_shift.sh hpf_top

Without further arguments it reads ``6_final.v`` and ``scan_chains.rpt``
from the flow run ``build/flow/LEVEL/main`` (set ``HPF_RUN`` for another
run). You can also give the netlist, or a database from which it writes one,
and the chain report of each level, the top's first, then the lane's, then
the filter's::

    scripts/scan_shift.sh hpf_lane build/flow/hpf_lane/main/results/asap7/hpf_lane/base/3_place.odb \
        build/flow/hpf_lane/main/reports/asap7/hpf_lane/base/scan_chains.rpt

The top's run simulates all 112 chains through the partitions' netlists. The
script prints its progress and ends with a line such as
``scan: 16 passed, 0 failed``. It exits with 1 on any failed chain, and also
when a file, a tool or the build is missing.

``tests/cases/scan/run.sh LEVEL NETLIST REPORT`` ties one flop's ``SI`` low in
the middle of a chain and passes only if the simulation then fails on that
chain and on no other.

``make scan-sim`` runs the top's shift simulation on the final netlists of
the main runs, with the partitions' netlists inside, and then this broken
chain case on the top. ``make bist-sim`` runs the March C- bench on the same
netlists, clean and with one stuck bit, as the Arauca-HPF specification
describes in section BIST simulation. Both build in ``build/sim``, and
``make signoff`` runs both among its own checks.

Chain map
---------

``scripts/chain_map.py`` builds the chain map of the slice from the three
levels' chain reports and checks them against the limits above::

    scripts/chain_map.py map runs/chain_map.tsv LANE_REPORT FILTER_REPORT TOP_REPORT

The map is a tab-separated file that starts with comment lines. It has one
``chain`` row for each of the 112 chains, then one ``flop`` row for each flop
of each level in shift order. The four lanes share the ``hpf_lane`` rows.

===============  ==============================================================
column           contents
===============  ==============================================================
``scan_in``      top-level input bit of the chain
``scan_out``     top-level output bit, always the same index
``instance``     partition instance (``u_lane0`` to ``u_lane3``, ``u_filter``),
                 or ``-`` for the top's own flops
``level``        level whose report the chain comes from
``level_chain``  chain port bit inside that level
``clock``        clock port of every flop on the chain
``length``       flop count
``inversion``    1 when ``scan_out`` gives the pattern inverted
``position``     in ``flop`` rows, 0 for the flop next to ``scan_in``
===============  ==============================================================

The chain report of each level has the same ``chain`` and ``flop`` rows for
that level alone, with the port bit inside the level, the estimated wire
length in um, and a role column that marks synchronizer stages.
