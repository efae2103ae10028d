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
| routed setup at SS, signoff | 0 ps | lane -10.7 ps (12 endpoints), filter +1.1 ps, top -51.0 ps (48 endpoints, March controller into the packet buffer's write registers) | hpf_lane-r9, hpf_filter-r16, hpf_top-r22 (signoff runs) |
| routed hold, signoff | 0 ps | lane +1.9 ps, filter +0.6 ps, top -65.1 ps at FF (945 endpoints; ingress port registers -38.2 ps) | same |
| placed WNS within about 5% of the period | -47 ps at every level | lane -27.0 ps, filter -3.2 ps, top -21.7 ps (`make report`, SS, ideal clocks) | hpf_lane-r6, hpf_filter-r8, hpf_top-r12 |
| minimum-size packets, five steps | at least 666 per 1,000 cycles | 666 | bench run workload |
| minimum-size packets, six steps | at least 560 per 1,000 cycles | 571 | bench run six_step |
| verdict latency | at most 40 cycles | 39 (193- and 256-byte eight-step packets) | bench run latency |
| March C- on every macro | at most 20,000 cycles | 2,567 | bench run mbist |
| SLVT share | at most 28% at each level | lane 19.3%, filter 7.0%, top 8.2% (routed netlists, `scripts/slvt_share.py`) | hpf_lane-r9, hpf_filter-r16, hpf_top-r22 |
| static IR drop | 0.6% in a partition, 1.4% at the top, 2% summed | lane 0.38%, filter 0.44%, top 2.66% (missed); at the packet buffer 0.68 to 0.71%; summed at the filter 3.07% (missed), at the lanes 1.14 to 1.44% | signoff runs of hpf_lane-r9, hpf_filter-r16, hpf_top-r22; `scripts/ir_split.py` on the same runs |
| DRC, LVS | clean | clean at every level (`drc`, `lvs` pass) | same |
| utilization | lane 54%, filter 52% at the start | lane 59.8%, filter 55.3% routed (sign-off `utilisation_pct`) | hpf_lane-r9, hpf_filter-r16 |
| outline | about 2:1 | 668.30 x 334.26 um (2.0:1), 223,387 um2, derived in the specification (Outline) | hpf_top-r4 onwards |
| scan chains | at most 450 flops | lane 16 of at most 380, filter 16 of at most 396, top 32 of at most 444; shift simulation passes through all 112 chains of the routed netlists | hpf_lane-r9, hpf_filter-r16, hpf_top-r22 (`scripts/scan_shift.sh`) |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26/30 and 16/20, filter 28/30 and 18/20, top 27/30 and 20/20 | sign-off runs of hpf_lane-r9, hpf_filter-r16 and hpf_top-r22 |
| RTL coverage | 90% of lines and branches | lane 100% and 100%, filter 100% and 100%, top 100% and 99.6% | signoff runs of hpf_lane-r9, hpf_filter-r16 and hpf_top-r22, and `--only coverage` in CI |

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
| `hpf_lane` | OPEN: 25 checks pass, every miss is listed (`slack`, `electrical`) | setup -10.7 ps on three field-vector outputs and -9.8 ps inside, 102 data pins over the slew limit | hpf_lane-r9 |
| `hpf_filter` | OPEN: 26 checks pass, every miss is listed (`electrical`) | 44 pins over the slew limit (worst 405 ps); setup +1.1 ps, hold +0.6 ps, IR 0.44%, routing, DRC and LVS pass | hpf_filter-r16 |
| `hpf_top` | OPEN: 23 checks pass, every miss is listed (`ir`, `slack`, `clocks`, `electrical`); `levels` is open because both partitions are OPEN | setup -51.0 ps (48 endpoints), hold -65.1 ps at FF (945 endpoints), port skew 104.7 ps, 295 slew and 1 capacitance misses, IR 2.66%; 42,976 cells pass against 92,000; DRC, LVS, `equiv`, `rtl`, `gatesim` and `power` pass | hpf_top-r22 |

The `main` runs are hpf_lane-r9, hpf_filter-r16 and hpf_top-r22, all on the
current RTL, and the top is built on the partitions' views and signed off
with them (`lane_run` and `filter_run` in `signoff/hpf_top.toml`).

## Open items

* Setup at the top (hpf_top-r22): -51.0 ps on 48 endpoints, from the
  packet buffer's March controller into its write registers, through a NOR2
  and an AOI21 that drive long wires and are SLVT already; egress outputs
  miss by 2.8 ps. The header bus, which missed by 408 ps in hpf_top-r18,
  now meets into every lane (+179 to +390 ps) with a station for each lane
  column, placed freely (`runs/hpf_top-r21.rst`).
* Hold at the top: -65.1 ps at FF on 945 endpoints in hpf_top-r22, most of
  them scan paths between `u_buffer` and `u_release` and the ingress port
  registers (-38.2 ps). The repair after the tree stopped with RSZ-0064
  after 248 buffers. The port registers are clocked up to 104.7 ps from
  their mean (196 ps in r18), and three `u_config` clock pins see 172.6 ps
  of slew at TT. Partition clock insertion against the top's tree
  (`scripts/port_clock.sh`) is within 47 ps at SS and at the filter, but
  off by 56.7 ps at lane 0 at the fast corner.
* The ECO (`flow/eco.tcl`) only swaps cells to SLVT. A hold ECO
  (`flow/eco_hold.tcl`, not in the flow) buffered 5,905 endpoints of the
  routed filter and its detailed route stopped with DRT-1231 in the third
  iteration (`runs/hpf_filter-r11.rst`), so hold misses after routing are not
  mended.
* The filter's slew misses (hpf_filter-r16): 44 pins over 320 ps at SS,
  on data nets that the filter repairs only at global route and on one
  scan-enable branch. The ECO after routing swaps threshold voltage only.
  Its setup (+1.1 ps) and hold (+0.6 ps) pass with almost no margin, and
  the flow's own extraction read the worst setup path 14 ps better than
  sign-off did, so two swaps taken from the sign-off report
  (`flow/hpf_filter/eco_fixed_swaps.tcl`) close it.
* Static IR drop: the top drops 2.66% against 1.4% (hpf_top-r22), worst at
  the filter's outline, and the filter's drop with the top's at its pins is
  3.07% against 2% (`scripts/ir_split.py`). At the packet buffer (R12) the
  drop is 0.68 to 0.71%.
* Flat timing (`scripts/flat_timing.sh`, hpf_top-r22 with hpf_lane-r9 and
  hpf_filter-r16, all eight sessions) fails: setup -51.0 ps (100 endpoints
  in func at SS), the same worst path as the top's own sign-off, and hold
  -65.1 ps at FF (2,335 endpoints in func), among them paths across the
  lane boundary such as `u_vector_station1` into `u_lane1` (-32.0 ps in
  mbist). It counts 3,195 drivers without full parasitics, the clock
  tree's dummy loads among them.
* The top's electrical misses (hpf_top-r22: 295 slew, 1 capacitance) are
  on the station and packet-buffer buses that the top repairs only at
  global route, and its scan-enable tree is still buffered only at
  placement.
* The timing ECO swaps clock gates to SLVT along with other cells; the scan
  shift simulation needed models of the LVT and SLVT clock gates for
  hpf_top-r22 (`tb/cells/ICGx1_ASAP7_75t_L_SL.sv`).
* The specification says the lane tests its extract actions together with the
  header banks; the RTL tests them in a third pass (2,567 cycles, within the
  limit). No test tells them apart.
* `RULE_WAYS` is 8, and that is settled. Six ways would move the cell
  total by about 1% and drop the slice to 24 macros and 384 rules.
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
