# Arauca-HPF

Arauca-HPF is the header parse and filter slice of a network tap chip, one
slice for each 400GbE port. It takes packets from the MAC as a 512-bit
AXI4-Stream, parses the first 256 bytes of each packet in one of four parser
lanes, looks the resulting key up in a hashed rule table, and releases every
packet to egress in arrival order with a verdict and a 16-bit tag. It is
built in ASAP7 at 1.0625 GHz as a top level (`hpf_top`) with two hardened
partitions: the parser lane (`hpf_lane`, placed four times) and the filter
(`hpf_filter`).

![Routed top level, run hpf_top-r28c: the 2 x 2 lane array at the west, the filter, and the release strip and packet buffer at the east, with rows for the top's logic north and south](doc/images/hpf_top_routed.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings and their tests in [doc/design_review.rst](doc/design_review.rst),
and the flow in [doc/flow.rst](doc/flow.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| routed setup at SS, signoff | 0 ps | lane +4.8 ps, filter +14.0 ps, top -1.4 ps on one endpoint in func (`ing_tdata[442]` into `u_ingress.port_data[442]`; hpf_top-r28b: -6.3 ps on 40) | hpf_lane-r10e, hpf_filter-r17, hpf_top-r28c (signoff runs) |
| routed hold, signoff | 0 ps | lane +7.4 ps, filter +1.6 ps, top met in every mode and corner (hpf_top-r28b: -34.6 ps at FF on 101 endpoints) | same |
| placed WNS within about 5% of the period | -47 ps at every level | lane -27.0 ps, filter -3.2 ps, top -21.7 ps (`make report`, SS, ideal clocks) | hpf_lane-r6, hpf_filter-r8, hpf_top-r12 |
| minimum-size packets, five steps | at least 666 per 1,000 cycles | 666 | bench run workload |
| minimum-size packets, six steps | at least 560 per 1,000 cycles | 571 | bench run six_step |
| verdict latency | at most 40 cycles | 39 (193- and 256-byte eight-step packets) | bench run latency |
| March C- on every macro | at most 20,000 cycles | 2,567 (RTL); on the routed netlists, `BIST_DONE` reads 2,675 cycles after the APB start | bench run mbist; `make bist-sim` on hpf_top-r28c with hpf_lane-r10e and hpf_filter-r17 |
| SLVT share | at most 28% at each level | lane 20.0%, filter 6.9%, top 9.7% (routed netlists, `scripts/slvt_share.py`) | hpf_lane-r10e, hpf_filter-r17, hpf_top-r28c |
| static IR drop | 0.6% in a partition, 1.4% at the top, 2% summed | lane 0.38%, filter 0.44%; top 1.65% VDD and 1.90% VSS fed at the bump array, both in the release strip (missed; hpf_top-r22 on the old grid: 3.08% and 3.33%); summed at the filter 2.21% on VSS (missed), at the lanes 1.47 to 1.97% | signoff runs of hpf_lane-r10e, hpf_filter-r17 and hpf_top-r28c; `scripts/ir_split.py` on the same runs |
| DRC, LVS | clean | clean at every level (`drc`, `lvs` pass) | same |
| utilization | lane 54%, filter 52% at the start | lane 60.0%, filter 55.3% routed (sign-off `utilisation_pct`) | hpf_lane-r10e, hpf_filter-r17 |
| outline | about 2:1 | 668.30 x 334.26 um (2.0:1), 223,387 um2, derived in the specification (Outline) | hpf_top-r4 onwards |
| scan chains | at most 450 flops | lane 16 of at most 380, filter 16 of at most 396, top 32 of at most 444; shift simulation passes through all 112 chains of the routed netlists | hpf_lane-r10e, hpf_filter-r17, hpf_top-r28c (`make scan-sim`) |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26/30 and 16/20, filter 28/30 and 18/20, top 27/30 and 20/20 (`mutants` passes on hpf_top-r28c) | sign-off runs of hpf_lane-r10e, hpf_filter-r17 and hpf_top-r28c |
| RTL coverage | 90% of lines and branches | lane 100% and 100%, filter 100% and 100%, top 100% and 99.6% | signoff runs of hpf_lane-r10e, hpf_filter-r17 and hpf_top-r28c, and `--only coverage` in CI |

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
| `hpf_lane` | **SIGNOFF PASS**: 27 checks pass | none: setup +4.8 ps, hold +7.4 ps, no pin over the slew limit, IR 0.38% | hpf_lane-r10e |
| `hpf_filter` | **SIGNOFF PASS**: 27 checks pass | none: setup +14.0 ps, hold +1.6 ps, no pin over the slew limit, IR 0.44% | hpf_filter-r17 |
| `hpf_top` | OPEN: 27 checks pass, `levels`, `clocks`, `electrical`, DRC and LVS among them; open and listed: `slack`, `ir` | setup -1.4 ps at SS on one endpoint in func; IR 1.65% VDD and 1.90% VSS at the bump array; hold (+0.4 ps), port skew (46.0 ps, limit 47.05), clock slew and slew are met | hpf_top-r28c |

The `main` runs are hpf_lane-r10e, hpf_filter-r17 and hpf_top-r28c, all on
the current RTL. hpf_lane-r10e is hpf_lane-r10 after two more rounds of the
sizing ECO on the routed database, the first with a later clock on the
failing `key_q` and `length_q` registers (r10d), the second with wider
margins on the routed wires (`runs/hpf_lane-r10d.rst`,
`runs/hpf_lane-r10e.rst`). hpf_top-r28c is hpf_top-r28b after a second ECO
round that times the routed clock, mends the hold misses that the repair
leaves with delay cells, and routes every net again
(`runs/hpf_top-r28c.rst`). Its repair read hpf_lane-r10's timing views, and
its fill, GDS and sign-off take hpf_lane-r10e's, whose pins and outline are
r10's. The second rounds ran the flow of commit f565c23; the figures of
this README come from the runs named in each row.

## Open items

* Top setup (hpf_top-r28c): -1.4 ps at SS on `ing_tdata[442]` into
  `u_ingress.port_data[442]`, one endpoint in func. The ECO's hold mending
  gave that input a fourth delay cell, and its first guess of the cell's
  delay at SS was low, so the path kept 6.7 ps of setup by the ECO's
  reading instead of the 20 ps margin. Hold is met in every mode and corner
  (hpf_top-r28b: -34.6 ps at FF on 101 endpoints).
* The ingress port registers are the latest of the top's port registers,
  and their inputs are timed from the reference register with no clock path
  in common, so their window between setup at SS and hold at FF is narrow
  (90 ps of setup against 15 ps of hold missing on `port_data[442]` before
  the second round). A clock target for the ingress leaves ahead of the
  register mean would widen it and is not built.
* Static IR drop at the top: 1.65% on VDD and 1.90% on VSS on hpf_top-r28c,
  both in the release strip at the east, against 1.4%; the grid there has
  not changed since hpf_top-r26. By an own analysis of r28b's database, half
  of the drop at the worst point lies in the M1 and M2 rails, whose row ends
  east of `u_buffer.u_ram0` and `u_ram1` have no M5 strap within 5 um. The
  bump sources
  (`signoff/hpf_top.bumps.toml`) are generated by `scripts/bump_sources.py`
  and checked against the top's final grid by the own checks. The filter's
  summed drop (`scripts/ir_split.py`) is 2.21% on VSS on hpf_top-r28c, against
  2%. The denser grid (`HPF_DENSE_GRID`, `runs/hpf_top-r29.rst`) is estimated
  at 1.14% on VDD and 1.27% on VSS by the same own analysis; its run reached
  global route and is not yet routed in detail.
* Flat timing (`scripts/flat_timing.sh`) on hpf_top-r28c with hpf_lane-r10e
  and hpf_filter-r17 passes shift and capture at SS and fails the other six
  sessions: setup -8.0 ps in func and -10.0 ps in mbist at SS on three
  ingress inputs, and hold -8.5 ps at FF in every mode on 31 endpoints
  across the boundary, from `u_vector_station1` into the filter's lane 1
  queue (hpf_top-r28a: setup -25.7 ps, hold -90.7 ps). The filter's own
  sign-off meets hold by 1.6 ps, and flat timing reads its inside paths
  worse.
* Surviving mutants: the top's draw leaves 3, 9 and 19 (a filter
  configuration stage, a dispatcher byte-count constant and a filter queue
  fill bit), and the lane and filter theirs (`runs/bench-mutants.rst`); each
  still needs a test that catches it. The `mutants` check passes at every
  level.
* `signoff`'s `lef` check refuses ASAP7 (tried again with version 1.6d: "asap7
  has no deck for drawn layouts"), so the top's abstract is checked by
  `scripts/lef_abstract_check.py` against its routed database (a `tool:` row
  in `signoff/pending`).
* The hand-off views of all three levels, their pin and budget tables and
  the chain map are made from the main runs (`make handoff-level`, `make
  handoff-maps`, `make handoff-lef`, which passes). The scan and BIST
  simulations pass on the main runs' netlists (`make scan-sim`: 112 of 112
  chains, the broken chain refused; `make bist-sim`: all 26 macros,
  `BIST_DONE` 2,675 cycles after the start, the stuck bit flags
  `u_lane2.u_actions` alone).
* The timing ECO swaps clock gates to SLVT along with other cells; the scan
  shift simulation needed models of the LVT and SLVT clock gates for
  hpf_top-r22 (`tb/cells/ICGx1_ASAP7_75t_L_SL.sv`).
* The packet throughput sits exactly on its limit (666.7 packets per 1,000
  cycles, printed as 666).

`RULE_WAYS` is 8, and that question is closed: six ways would move the cell
total by about 1% and drop the slice to 24 macros and 384 rules.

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

It takes about 20 minutes on this machine at its default of ten threads
(`CI_THREADS`; 1,540 s at six threads on a clean clone of commit 140cff9,
with an empty HOME and the top's sign-off beside it), most of it in the
mutant runs.
It runs the sign-off groups `lock`, `design`, `bench`, `mutants` and
`coverage` at every level, the lane through global placement with the landing
checks, the floorplan check and its failing cases, `signoff run --early` at
every level, the four-state reset simulation, the own checks' failing cases
(SLVT share, BIST map, IR split, flat timing, port clock, bump sources) and the BIST map
against the RTL. It ends with a line `ci: N passed, M failed`.

Other entry points:

| command | result |
|---|---|
| `make finish LEVEL=hpf_lane RUN=main NUM_CORES=5` | a level to GDS (see the flow document for every stage target) |
| `make signoff` | every level from the sources to GDS, then `signoff run` at every level and the own checks (`scripts/signoff_all.sh`) |
| `make handoff` | for every level in `build/handoff/LEVEL`: GDS, LEF, Liberty of SS and FF, netlist, SPEF, SDC of each mode; the pin and budget tables, the chain map and the BIST map in `doc/handoff` (see the integration notes) |
| `make scan-sim`, `make bist-sim` | scan shift through all chains and March C- on all 26 macros, on the routed netlists of the main runs, each with a case that must fail |
| `make report LEVEL=... RUN=...` | setup and hold after placement with the sign-off derates |
| `signoff run signoff/hpf_top.toml --only bench --out build/so/bench` | the testbench on the RTL |
| `scripts/xcheck.sh` | the four-state reset simulation in Icarus |
| `scripts/scan_shift.sh LEVEL` | scan shift through every chain of a stitched netlist |
| `python3 scripts/bist_map.py check` | the BIST macro map (`doc/handoff/bist_map.csv`) against the RTL |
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
