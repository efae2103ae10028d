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
| core clock at SS | 941 ps | see the run table in `runs/runs.csv`; routed figures below where reached | |
| placed WNS within about 5% of the period | -47 ps at every level | lane -27.0 ps, filter -3.2 ps (met); top -147.0 ps (missed, `egr_tready` to the egress register) | hpf_lane-r6, hpf_filter-r8, hpf_top-r7 |
| minimum-size packets, five steps | at least 666 per 1,000 cycles | 666 | bench run workload |
| minimum-size packets, six steps | at least 560 per 1,000 cycles | 571 | bench run six_step |
| verdict latency | at most 40 cycles | 39 (193- and 256-byte eight-step packets) | bench run latency |
| March C- on every macro | at most 20,000 cycles | 2,567 | bench run mbist |
| SLVT share | at most 28% at each level | lane 16.6%, filter 11.2%, top 11.1% (Yosys netlists, `scripts/slvt_share.py`) | first synthesis of each level |
| starting utilization | lane 54%, filter 52% | lane 54%, filter 53% | hpf_lane-r6, hpf_filter-r8 (floorplan log) |
| outline | about 2:1 | 668.30 x 334.26 um (2.0:1), derived in the specification (Outline) | hpf_top-r4 onwards |
| scan chains | at most 450 flops | lane 16 chains of 379 to 380, top 32 of about 390 | `reports/.../scan_chains.rpt` of hpf_lane-r5 and hpf_top-r4 |
| mutants caught | 85% of 30, 70% of 20 in control | top 26/30 and 19/20, filter 26/30 and 18/20 (met); lane 24/30 (missed) and 16/20 | `signoff --only mutants -j 2` on the final bench |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | `signoff run signoff/hpf_top.toml --only coverage`, in CI |
| static IR drop, DRC, LVS, routed timing | see the limits | see Sign-off status | |

Every bench figure comes from `signoff run signoff/hpf_top.toml --only bench`
on the RTL, with the macros' behavioural models. SRAM timing in every figure
above rests on the kit's typical-only fakeram views with a 10% derate, so the
slacks are estimates.

## Sign-off status

**The design is not signed off.**

No level has reached GDS yet, so the full `signoff run` (layout, timing,
power, IR, DRC and LVS groups) has not been run at any level. CI runs the
groups `lock`, `design`, `bench`, `mutants` and `coverage` and `--early` at
every level; the lane's mutant score is the one pending row.

| level | furthest stage | last figures | run |
|---|---|---|---|
| `hpf_lane` | detailed routing, stopped in its second iteration (22,938 violations after the first) | global route with no overflow; setup -0.5 ps and hold met after the tree's repair (2,901 hold buffers) | hpf_lane-r8 (hpf_lane-r6 for the route figures) |
| `hpf_filter` | global routing, 27 overflows left to the router | setup +0.29 ps, hold met after the tree's repair (3,471 hold buffers) | hpf_filter-r11 |
| `hpf_top` | global routing | setup -285 ps after a setup-only repair at the tree; hold not repaired | hpf_top-r8 |

## Open items

Each miss stands in `signoff/pending` or in the run records.

* GDS, hand-off views and the full sign-off run at every level (`make
  signoff`, `make handoff` are written but have not completed on this
  design). Flat timing, port clock balance, IR split and scan shift on the
  real levels have only run on their test cases.
* The top misses setup: the egress ready (`egr_tready`, 470 ps into the
  cycle) loads about 600 register enables (-147 ps placed, hpf_top-r7), the
  core reset pin reaches its synchronizer 285 ps late after the tree, and the
  tree skews the partitions against the top's registers by up to 594 ps. The
  RTL change for the egress path (two egress registers read in turn) is
  described in the run record and not made.
* The top's hold is not repaired: hold repair after the tree ran out of
  buffers at 12,939 (hpf_top-r7). It is left to an ECO stage.
* The lane's mutant score is 24 of 30 (80%, at least 85% needed), listed in
  `signoff/pending`; the survivors and why the bench can't reach them are
  in `runs/bench-mutants.rst`.
* The filter's front strip is 20 um wide (10 um at first),
  and its west way column is split in two pairs (run hpf_filter-r4 to r8).
* `RULE_WAYS` stays at 8. The cell totals are about twice the 113,000
  estimate at any way count, because the four lanes dominate; the rule that
  sets `RULE_WAYS` to bring the total nearest 113,000 gives 6, which would
  also drop the slice from 26 to 24 macros; that choice is open.
* The filter's `fv_valid` and `cfg_valid` inputs and the lane's field-vector
  output register also feed logic inside, so those ports are not registered
  on their own.
* The packet throughput sits exactly on its limit (666.7 packets per 1,000
  cycles, printed as 666).
* RTL freeze is not declared: the egress path above still calls for an RTL
  change.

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
