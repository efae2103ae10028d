# Arauca-HPF

Arauca-HPF is the header parse and filter slice of a network tap chip, one
slice for each 400GbE port. It takes packets from the MAC as a 512-bit
AXI4-Stream, parses the first 256 bytes of each packet in one of four parser
lanes, looks the resulting key up in a hashed rule table, and releases every
packet to egress in arrival order with a verdict and a 16-bit tag. It is
built in ASAP7 at 1.0625 GHz as a top level (`hpf_top`) with two hardened
partitions: the parser lane (`hpf_lane`, placed four times) and the filter
(`hpf_filter`).

![Placed top level, run hpf_top-r8: the 2 x 2 lane array at the west, the filter, and the release strip and packet buffer at the east, with rows for the top's logic north and south](doc/images/hpf_top_placed.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings and their tests in [doc/design_review.rst](doc/design_review.rst),
and the flow in [doc/flow.rst](doc/flow.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| routed setup at SS, signoff | 0 ps | lane -14.8 ps (4 endpoints), filter +4.8 ps, top: see Sign-off status | hpf_lane-r8, hpf_filter-r15, hpf_top-r12 (signoff runs) |
| routed hold, signoff | 0 ps | lane +1.8 ps, filter +0.5 ps, top -152.9 ps (field vectors between the lanes and the vector stations) | same |
| placed WNS within about 5% of the period | -47 ps at every level | lane -27.0 ps, filter -3.2 ps, top -21.7 ps (`make report`, SS, ideal clocks) | hpf_lane-r6, hpf_filter-r8, hpf_top-r12 |
| minimum-size packets, five steps | at least 666 per 1,000 cycles | 666 | bench run workload |
| minimum-size packets, six steps | at least 560 per 1,000 cycles | 571 | bench run six_step |
| verdict latency | at most 40 cycles | 39 (193- and 256-byte eight-step packets) | bench run latency |
| March C- on every macro | at most 20,000 cycles | 2,567 | bench run mbist |
| SLVT share | at most 28% at each level | lane 20.2%, filter 7.3%, top 14.6% (routed netlists, `scripts/slvt_share.py`) | hpf_lane-r8, hpf_filter-r15, hpf_top-r12 |
| static IR drop | 0.6% in a partition | lane 0.73%, filter 1.06% (missed) | signoff runs of hpf_lane-r8, hpf_filter-r15 |
| DRC, LVS | clean | clean at every level (`drc`, `lvs` pass) | same |
| utilization | lane 54%, filter 52% at the start | lane 59.5% routed | hpf_lane-r8 |
| outline | about 2:1 | 668.30 x 334.26 um (2.0:1), 223,387 um2, derived in the specification (Outline) | hpf_top-r4 onwards |
| scan chains | at most 450 flops | lane 16 of at most 380, filter 16 of at most 396, top 32 of at most 427; shift simulation passes through all 112 chains of the routed netlists | hpf_lane-r8, hpf_filter-r15, hpf_top-r12 (`scripts/scan_shift.sh`) |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26/30 and 16/20, filter 28/30 and 18/20, top 26/30 and 20/20 | `signoff --only mutants -j 2` on the final bench |
| RTL coverage | 90% of lines and branches | lane 100% and 100%, filter 100% and 100%, top 100% and 99.6% | signoff runs of hpf_lane-r8, hpf_filter-r15 and hpf_top-r12 with the bench of 73018a2, and `--only coverage` in CI |

Every bench figure comes from `signoff run signoff/hpf_top.toml --only bench`
on the RTL, with the macros' behavioural models. SRAM timing in every figure
above rests on the kit's typical-only fakeram views with a 10% derate, so the
slacks are estimates.

## Sign-off status

**The design is not signed off.** Each level has a GDS and a full
`signoff run` (`--record`, figures in `runs/signoff.csv`); every miss is
listed in `signoff/pending` with its figure.

| level | verdict | misses | run |
|---|---|---|---|
| `hpf_lane` | OPEN: 23 checks pass, every miss is listed (`slack`, `clocks`, `electrical`, `ir`) | setup -14.8 ps, one clock pin at 92.7 ps of slew, scan-enable slew, IR 0.73% | hpf_lane-r8 |
| `hpf_filter` | OPEN: 23 checks pass, every miss is listed (`routing`, `lvs`, `electrical`, `ir`) | one M4 short between two nets at the west way column, scan-enable slew, IR 1.06%; setup +4.8 ps and hold +0.5 ps pass | hpf_filter-r15 |
| `hpf_top` | OPEN: 19 checks pass, every miss is listed (`gatesim`, `size`, `equiv`, `rtl`, `power`, `ir`, `slack`, `clocks`, `electrical`, `levels`); three packet-buffer macros are clocked from gated leaves, so the routed top does not work | setup -746.6 ps on the payload bus, hold -152.9 ps, port skew 134 ps, 1,497 slew and 115 capacitance misses, 42,287 cells against 42,000; DRC and LVS pass | hpf_top-r12 |

The routed top was built on partition views written from the partitions'
clock-tree databases; its sign-off run reads their routed views.

## Open items

* The routed top (hpf_top-r12) clocks three packet-buffer macros from leaves
  behind clock gates, so it does not work (`equiv`, `rtl`, `gatesim` on the
  final netlist, and `power` and `ir`, whose workload fails there).
  `flow/sram_clock.tcl` now takes only ungated leaves, and every later top run
  placed all four macros so. The top's static IR drop at the packet buffer
  (R12) is therefore not yet measured.
* No later top run has reached sign-off (`runs/hpf_top-r15.rst`). The payload
  station is now held in the rows south of the filter (r12 missed setup by
  747 ps with the station spread across the slice). Held in the ingress
  strip, the ingress logic, the dispatcher and the header station made global
  routing overflow at the strip in r15b, r16 and r17, because the header bus
  is broadcast to the four lanes and runs along the strip between the mirrored
  west lanes. hpf_top-r18 places them freely and routed globally with no
  overflow; after its repair at global route setup stands at -202.6 ps on the
  header bus into lane 1 (-729.5 ps before), and it is in detailed routing.
* Hold at the top's port registers: -43.0 ps after the tree in hpf_top-r18,
  and the ingress port registers were clocked up to 134 ps from the port
  registers' mean in hpf_top-r12, later in the south of the strip
  (1.19 to 1.23 ns at SS) than in the middle (1.06 ns).
* The ECO (`flow/eco.tcl`) only swaps cells to SLVT. A hold ECO
  (`flow/eco_hold.tcl`, not in the flow) buffered 5,905 endpoints of the
  routed filter and its detailed route stopped with DRT-1231 in the third
  iteration (`runs/hpf_filter-r11.rst`), so hold misses after routing are not
  mended.
* The filter's routed database (hpf_filter-r15) has one M4 short between
  `g_way[0].macro_rdata[11]` and `net9454` at the west way column, which
  detailed routing left, so its `routing` and `lvs` fail. Its hold and port
  skew pass since the front strip has its own clock tree.
* Static IR drop misses the partitions' 0.6% (lane 0.73%, filter 1.06%).
* The scan-enable tree of the filter and the top is buffered only at
  placement, so the filter's SE pins see up to 550 ps of slew (320 ps
  allowed), and the top's electrical misses include it (hpf_top-r12).
* The lane's flow now rebuilds the scan-enable tree after the clock tree,
  buffers the scan ports, moves stray clock sinks to their leaves and adds a
  strap pair over the extract actions (hpf_lane-r9). r9 reached global route
  only (SE slew 73 ps, IR 0.33% in an own analysis), so the lane's sign-off
  figures above are still those of hpf_lane-r8, built by the earlier flow. The
  new strap pair changes the lane's supply pins, so the top must be built
  again on r9's views.
* The specification says the lane tests its extract actions together with the
  header banks; the RTL tests them in a third pass (2,567 cycles, within the
  limit). No test tells them apart.
* The floorplan check fails on the routed top of hpf_top-r12
  (`pins_clear_of_macros`: 306 egress pins within 3 um of a packet-buffer
  macro). The east SRAM column now stands 1.08 um inside the core, and the
  check passes on the placed hpf_top-r18.
* `RULE_WAYS` stays at 8. The cell totals are about twice the 113,000
  estimate at any way count, because the four lanes dominate; the rule that
  sets `RULE_WAYS` to bring the total nearest 113,000 gives 6, which would
  also drop the slice from 26 to 24 macros; that choice is open.
* The packet throughput sits exactly on its limit (666.7 packets per 1,000
  cycles, printed as 666).

## RTL freeze

The RTL is frozen at commit `d5f560c`, the last commit that changed `rtl/`.
From here, an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and its commit message gives it. With the freeze,
the outline of 668.30 x 334.26 um (223,387 um2) becomes a limit.

RTL changes since the freeze, each with its reason:

| commit | change | reason |
|---|---|---|
| `a8a4474` | a header bus station for each lane column (`u_west_header_station`, `u_east_header_station`) in place of one for all four lanes | hpf_top-r18, repair after global routing: setup -202.6 ps at `u_lane1/hdr_data[160]`; one station register drove the header pins of both lane columns, more than one partition width from the lanes of the east column |

Gate simulation had failed from random and all-ones power-up values at every
level. The bench started the power-up reset's closing window one edge before
the first edge that samples `core_rst_n`, and checked egress beats that
power-up values drove before the reset had acted. With both corrected
(commit `73018a2`), the lane's sign-off run passes `gatesim` on the
synthesized and the final netlist (24 of 24 items, hpf_lane-r8). The RTL
gates `ing_tready` and `egr_tvalid` as the specification describes (Clocks,
resets and modes).

## Running it

The test command, which CI runs (`.ci/run`), is:

    make ci

It takes about 30 minutes on this machine, most of it in the mutant runs.
It runs the sign-off groups `lock`, `design`, `bench`, `mutants` and
`coverage` at every level, the lane through global placement with the landing
checks, the floorplan check and its failing cases, `signoff run --early` at
every level, the four-state reset simulation, the own checks' failing cases
(SLVT share, BIST map, IR split, flat timing, port clock) and the BIST map
against the RTL. It ends with a line `ci: N passed, M failed`.

Other entry points:

| command | result |
|---|---|
| `make finish LEVEL=hpf_lane RUN=main NUM_CORES=5` | a level to GDS (see the flow document for every stage target) |
| `make signoff` | every level from the sources to GDS, then `signoff run` at every level and the own checks (`scripts/signoff_all.sh`) |
| `make handoff LEVEL=...` | GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode, pin order and port slack in `build/handoff/LEVEL` |
| `make report LEVEL=... RUN=...` | setup and hold after placement with the sign-off derates |
| `signoff run signoff/hpf_top.toml --only bench --out build/so/bench` | the testbench on the RTL |
| `scripts/xcheck.sh` | the four-state reset simulation in Icarus |
| `scripts/scan_shift.sh LEVEL` | scan shift through every chain of a stitched netlist |
| `python3 scripts/bist_map.py check` | the BIST macro map (`doc/bist_map.csv`) against the RTL |
| `scripts/flat_timing.sh`, `scripts/port_clock.sh` | flat timing across the levels, and partition clock insertion against the top's tree |

The reference model is the SystemVerilog package `tb/hpf_model_pkg.sv`. The
testbench `tb/hpf_tb.sv` predicts every packet's verdict, tag and egress
order with it, and runs its own self-check first (the CRC-16 check value and
hand-worked packets), so every bench run also runs the model.

A stage reruns when the content of its inputs changes: `scripts/restore_mtimes.py`
gives every unchanged source the date of the last build before make runs.

## Tools

The project needs these tools on the path, as the chip image provides them:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command |
| OpenROAD-flow-scripts (`$FLOW_HOME`), `openroad`, `yosys` | synthesis and the physical flow |
| `verilator` | testbench and scan shift simulation |
| `iverilog`, `vvp` | four-state reset simulation |
| `sta` | flat timing across the levels |
| `make`, `python3`, `tclsh` | scripts |
