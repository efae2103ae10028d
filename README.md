# Arauca-HPF

Arauca-HPF is the header parse and filter slice of a network tap chip, one
slice for each 400GbE port. It takes packets from the MAC as a 512-bit
AXI4-Stream, parses the first 256 bytes of each packet in one of four parser
lanes, looks the resulting key up in a hashed rule table, and releases every
packet to egress in arrival order with a verdict and a 16-bit tag. It is
built in ASAP7 at 1.0625 GHz as a top level (`hpf_top`) with two hardened
partitions: the parser lane (`hpf_lane`, placed four times) and the filter
(`hpf_filter`).

![Routed top level, run hpf_top-r22: the 2 x 2 lane array at the west, the filter, and the release strip and packet buffer at the east, with rows for the top's logic north and south](doc/images/hpf_top_routed.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings and their tests in [doc/design_review.rst](doc/design_review.rst),
and the flow in [doc/flow.rst](doc/flow.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| routed setup at SS, signoff | 0 ps | lane -15.2 ps (15 endpoints), filter +14.0 ps, top -51.0 ps (48 endpoints, March controller into the packet buffer's write registers) | hpf_lane-r10, hpf_filter-r17, hpf_top-r22 (signoff runs) |
| routed hold, signoff | 0 ps | lane +4.3 ps, filter +1.6 ps, top -65.1 ps at FF (945 endpoints; ingress port registers -38.2 ps) | same |
| placed WNS within about 5% of the period | -47 ps at every level | lane -27.0 ps, filter -3.2 ps, top -21.7 ps (`make report`, SS, ideal clocks) | hpf_lane-r6, hpf_filter-r8, hpf_top-r12 |
| minimum-size packets, five steps | at least 666 per 1,000 cycles | 666 | bench run workload |
| minimum-size packets, six steps | at least 560 per 1,000 cycles | 571 | bench run six_step |
| verdict latency | at most 40 cycles | 39 (193- and 256-byte eight-step packets) | bench run latency |
| March C- on every macro | at most 20,000 cycles | 2,567 (RTL); on the routed netlists, `BIST_DONE` reads 2,675 cycles after the APB start | bench run mbist; `make bist-sim` on hpf_top-r22 with hpf_lane-r9 and hpf_filter-r16 |
| SLVT share | at most 28% at each level | lane 19.3%, filter 6.9%, top 8.2% (routed netlists, `scripts/slvt_share.py`) | hpf_lane-r10, hpf_filter-r17, hpf_top-r22 |
| static IR drop | 0.6% in a partition, 1.4% at the top, 2% summed | lane 0.38%, filter 0.44%; top 3.08% VDD and 3.33% VSS fed at the bump array (missed; 2.56% and 2.66% strap-fed); summed at the filter 3.07% strap-fed (missed), at the lanes 1.14 to 1.44% | signoff runs of hpf_lane-r10, hpf_filter-r17; `signoff run --only ir` on hpf_top-r22 (`build/so/h7-ir`); `scripts/ir_split.py` on hpf_top-r22 and hpf_filter-r16 |
| DRC, LVS | clean | clean at every level (`drc`, `lvs` pass) | same |
| utilization | lane 54%, filter 52% at the start | lane 59.9%, filter 55.3% routed (sign-off `utilisation_pct`) | hpf_lane-r10, hpf_filter-r17 |
| outline | about 2:1 | 668.30 x 334.26 um (2.0:1), 223,387 um2, derived in the specification (Outline) | hpf_top-r4 onwards |
| scan chains | at most 450 flops | lane 16 of at most 380, filter 16 of at most 396, top 32 of at most 444; shift simulation passes through all 112 chains of the routed netlists | hpf_lane-r9, hpf_filter-r16, hpf_top-r22 (`scripts/scan_shift.sh`) |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26/30 and 16/20, filter 28/30 and 18/20, top 27/30 and 20/20 | sign-off runs of hpf_lane-r10, hpf_filter-r17 and hpf_top-r22 |
| RTL coverage | 90% of lines and branches | lane 100% and 100%, filter 100% and 100%, top 100% and 99.6% | signoff runs of hpf_lane-r10, hpf_filter-r17 and hpf_top-r22, and `--only coverage` in CI |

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
| `hpf_lane` | OPEN: 26 checks pass, the one miss is listed (`slack`) | setup -15.2 ps on 15 endpoints (`read_walk` to `key_q` and `length_q`); slew now passes (102 pins over the limit in r9, 0 after the sizing ECO) | hpf_lane-r10 |
| `hpf_filter` | **SIGNOFF PASS**: 27 checks pass | none: setup +14.0 ps, hold +1.6 ps, no pin over the slew limit, IR 0.44% | hpf_filter-r17 |
| `hpf_top` | OPEN: 23 checks pass, every miss is listed (`ir`, `slack`, `clocks`, `electrical`); `levels` is open because the lane is OPEN (the filter passes) | setup -51.0 ps (48 endpoints), hold -65.1 ps at FF (945 endpoints), port skew 104.7 ps, 295 slew and 1 capacitance misses, IR 3.08% VDD and 3.33% VSS fed at the bump array; 42,976 cells pass against 92,000; DRC, LVS, `equiv`, `rtl`, `gatesim` and `power` pass | hpf_top-r22 |

The `main` runs are hpf_lane-r10, hpf_filter-r17 and hpf_top-r22, all on the
current RTL. The top's figures are from its sign-off with the views of
hpf_lane-r9 and hpf_filter-r16, taken before the partitions' sizing ECO; the
ECO changed no clock net, and moved the partitions' mean clock insertion by
0.3 to 2.5 ps (`runs/hpf_lane-r10.rst`, `runs/hpf_filter-r17.rst`). The
top's next run, hpf_top-r26, is built with the balanced clock tree and the
new grid; its global routing converged, and the stage is being run again
after it stopped at its antenna step (`runs/hpf_top-r26.rst`).

## Open items

* Top clock and hold. hpf_top-r22's tree clocked the port registers up to
  104.7 ps from their mean and left hold at -65.1 ps on 945 endpoints, after
  a repair that stopped with RSZ-0064 at 248 buffers. hpf_top-r26 enters
  the clock at the middle of the north pins and balances every clock group
  after the tree (`flow/clock_balance.tcl`): after the tree, its port
  registers spread -29 to +60 ps at SS, and the hold repair stopped at
  -5.8 ps after 1,346 buffers (placement estimate). The balance is one
  corner only, and r26's lanes 0 and 2 reached their pins about 80 ps late
  at FF. The balance at global route is off, because the repair after it
  stopped with EST-0104. `scripts/port_clock.sh` on hpf_top-r22 still fails
  at FF (lanes 0 and 2 at +57.5 and +56.7 ps, behind about 420 ps of clock
  slew at their pins).
* Setup at the top (hpf_top-r22): -51.0 ps from the packet buffer's March
  controller into `write_first`, and -2.8 ps on three egress outputs.
  Holding the March engine beside the macros (hpf_top-r23) moved the egress
  keep logic west of the filter and cost 350 ps at placement, so the engine
  is placed freely, and r26 meets setup after the tree (+0.3 ps) and reads
  -14.2 ps on four endpoints after the repair at global route. The
  sizing ECO after routing (`flow/eco_route.tcl`) has not run on the top.
* Lane setup (hpf_lane-r10): -15.2 ps on 15 endpoints from `read_walk` to
  `key_q` and `length_q`. The ECO's repair estimated +9.8 ps, and the
  routed paths came out at least 25 ps slower; a second round (r10b)
  stopped on DRT-1231 and is not finished.
* Static IR drop at the top, now fed at the specification's bump array
  (`signoff/hpf_top.bumps.toml`, written by `scripts/bump_sources.py`):
  hpf_top-r22 drops 3.08% on VDD and 3.33% on VSS against 1.4% (strap-fed,
  2.56% and 2.66%). The top grid of `flow/hpf_top/pdn.tcl` takes the
  filter's current straight up where the analysis draws it, and on r22's
  placement it predicts 1.72% and 1.83% with the bumps (an estimate from an
  own analysis that reproduced sign-off's figure); the worst point is then
  in the release strip, where the tree's delay buffers stand. The filter's
  summed drop (`scripts/ir_split.py`) is 3.07% on r22.
* The top's electrical misses (hpf_top-r22: 295 slew, 1 capacitance).
  r26 repairs slew and capacitance after the tree and at global route with
  20% and 15% margins and rebuilds the scan enable tree after the tree.
* Flat timing (`scripts/flat_timing.sh`) now annotates every loaded net
  of both levels and all four lane copies; on hpf_top-r22 with hpf_lane-r9
  and hpf_filter-r16 it fails setup (-51.0 ps) and hold (-65.1 ps) as the
  top does, and across the lane boundary hold -32.0 ps (`u_vector_station1`
  into `u_lane1`) and setup -12.5 ps (`u_lane0/idle` into
  `u_bist_control`). The last reads +25.1 ps through the lane's view, and
  the cause of that gap is not found. The 3,195 drivers it counted before
  drive no load (the tree's dummy loads, five dangling placement buffers
  and two unread APB address bits).
* `signoff`'s `lef` check refuses ASAP7, so the top's abstract is checked
  by `scripts/lef_abstract_check.py` against its routed database (a
  `tool:` row in `signoff/pending`).
* `flow/eco.tcl` reads the SDC before the SPEF, which moved port paths by
  up to 25 ps against sign-off on hpf_filter-r16; the sizing ECO reads
  them the other way round and agrees with sign-off within 0.8 ps.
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
(`CI_THREADS`; 1,186 s on a clean clone of commit 121a2aa with other runs
beside it), most of it in the mutant runs.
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
