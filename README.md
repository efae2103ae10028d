# Arauca-HPF

Arauca-HPF is the header parse and filter slice of a network tap chip, one
slice for each 400GbE port. It takes packets from the MAC as a 512-bit
AXI4-Stream, parses the first 256 bytes of each packet in one of four parser
lanes, looks the resulting key up in a hashed rule table, and releases every
packet to egress in arrival order with a verdict and a 16-bit tag. It is
built in ASAP7 at 1.0625 GHz as a top level (`hpf_top`) with two hardened
partitions: the parser lane (`hpf_lane`, placed four times) and the filter
(`hpf_filter`).

![Routed top level, run hpf_top-r32 (the RTL of 19edbb8, final database): the 2 x 2 lane array at the west, the filter, and the release strip and packet buffer at the east, with rows for the top's logic north and south](doc/images/hpf_top_routed.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings and their tests in [doc/design_review.rst](doc/design_review.rst),
and the flow in [doc/flow.rst](doc/flow.rst).

## Targets and results

The lane and filter figures are of their signed-off layouts of the current
RTL. The top's are of hpf_top-r30, the last top that passed `signoff run`,
whose RTL (`7455ee3`) predates the two mends of the top's logic (see
Sign-off status).

| target | limit | lane | filter | top | run |
|---|---|---|---|---|---|
| routed setup at SS | 0 ps | +10.1 ps | +19.2 ps | +6.3 ps | hpf_lane-r11, hpf_filter-r20, hpf_top-r30 (`signoff run`) |
| routed hold at FF | 0 ps | +4.8 ps | +5.4 ps | -3.0 ps against the corrected partition views | same |
| slew at every pin | 320 ps | none over (worst 292.4 ps) | none over | 208 pins over against the corrected views (worst 933 ps) | same |
| placed WNS, ideal clocks | -47 ps (about 5% of the period) | -27.0 ps | -3.2 ps | -21.7 ps | hpf_lane-r6, hpf_filter-r8, hpf_top-r12 (`make report`) |
| SLVT share | at most 28% | 23.62% | 6.53% | 9.7% | hpf_lane-r11, hpf_filter-r20, hpf_top-r30 (`scripts/slvt_share.py`) |
| static IR drop | 0.6% in a partition, 1.4% at the top | 0.38% | 0.46% | 0.90% VDD, 1.14% VSS | hpf_lane-r11, hpf_filter-r20, hpf_top-r30 (`signoff run`) |
| IR drop summed at each partition | 2% | | at most 1.29% (VSS) | | hpf_lane-r10e, hpf_filter-r17, hpf_top-r30 (`scripts/ir_split.py`) |
| DRC, LVS | clean | clean | clean | clean | same |
| utilization | lane 54%, filter 52% at the start | 60.0% routed | 55.3% routed | | hpf_lane-r11, hpf_filter-r20 |
| scan chains | at most 450 flops | 16 of at most 380 | 16 of at most 396 | 32 of at most 444 | hpf_top-r30 with hpf_lane-r10e and hpf_filter-r17 (`make scan-sim`, 112 of 112 chains) |
| mutants caught | 85% of 30, 70% of 20 in control | 26/30, 16/20 | 28/30, 18/20 | 27/30, 20/20 | `signoff run` of hpf_lane-r11, hpf_filter-r20, hpf_top-r30 |
| RTL coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 99.6% | same |

| target | limit | measured | run |
|---|---|---|---|
| minimum-size packets, five steps | at least 666 per 1,000 cycles | 666 | bench run `workload` |
| minimum-size packets, six steps | at least 560 per 1,000 cycles | 571 | bench run `six_step` |
| verdict latency | at most 40 cycles | 39 (193- and 256-byte eight-step packets) | bench run `latency` |
| March C- on every macro | at most 20,000 cycles | 2,567 on the RTL; 2,675 from the APB start on the routed netlists | bench run `mbist`; `make bist-sim` on hpf_top-r30 |
| placed cells | about 113,000 (an estimate of the requirements) | 295,629: the top's 72,046, four lanes of 46,727 and the filter's 36,675 | hpf_top-r30, hpf_lane-r10, hpf_filter-r17 (run records) |
| outline | about 2:1 | 668.30 x 334.26 um (2.0:1), 223,387 um2 | derived in the specification (Outline) |

The bench figures come from `signoff run signoff/hpf_top.toml --only bench`
on the RTL, with the macros' behavioural models. SRAM timing in every figure
rests on the kit's typical-only fakeram views with a 10% derate, so the
slacks, power and IR figures are estimates. Of the runs named in this
README, only hpf_filter-r20 has its database on the build machine. The
figures come from the run records in `runs/` and the recorded sign-off
figures in `runs/signoff.csv`.

## Sign-off status

**The design is not signed off.** The top of the current RTL (last RTL
commit `2cd59b8`) has no finished layout.

| level | RTL | last finished layout | verdict |
|---|---|---|---|
| `hpf_lane` | current (last changed in `0ac44b5`) | hpf_lane-r11 | **SIGNOFF PASS**, 27 checks |
| `hpf_filter` | current (unchanged since `d5f560c`) | hpf_filter-r20, built on the current build machine | **SIGNOFF PASS**, 28 checks |
| `hpf_top` | `19edbb8`, which carries `0ac44b5` but not `2cd59b8` | hpf_top-r32 | not signed off: hold -4.3 ps at FF on one ingress input, and the `clocks` check fails on the ingress port registers' skew (53.3 ps against 47.05 ps at FF) and two `pclk` pins' slew (74.4 ps against 60 ps at TT) |
| `hpf_top` hand-off views | `7455ee3`, which carries neither `0ac44b5` nor `2cd59b8` | hpf_top-r30 | passed `signoff run` (29 checks) against the partitions' earlier views, fails hold (-3.0 ps at FF) and slew (208 pins) against the corrected ones |

The top's hand-off views therefore have both defects that the mends remove
(the interface document's APB and Ingress sections give the rules): a read
that a core reset cuts can complete with OKAY status and zero data, and the
ingress port can close in mid-packet when `ING_ENABLE` is cleared while the
slice discards the rest of a packet that a core reset cut.

The build machine was replaced, and its build folder was lost with the
databases of hpf_lane-r11, hpf_filter-r19 and every top. `make signoff`
builds every level again from an empty build folder at its default thread
count, and a stopped run resumes from its last finished stage. hpf_filter-r20 is finished and signed off. hpf_lane-r12 has
repeated hpf_lane-r11's figures through its first routed ECO round and is
in its second. The top of the current RTL, hpf_top-r34, follows the lane's
views on fourteen threads. The top was last taken through its second
routed ECO round as hpf_top-r33, before its database was lost. The run
records in `runs/` give each run's stages.

Each open sign-off item stands in `signoff/pending` with its figure.

## Open items

* The top of the current RTL: finish hpf_top-r34, sign it off, close flat
  timing across the levels, run the scan and BIST simulations on it, and
  build the top's hand-off views, pin tables and bump sources from it.
* Port clock skew and `pclk` slew at the top. The tree builder's last
  buffers above the west edge's leaves drive wires of up to 150 um, whose
  far pins see high slew and a wire delay that does not scale with the
  corner, so a branch balanced at SS runs late at FF. The first routed ECO
  round puts a repeater on each such wire before the clock balance
  (`hpf_balance::repeat_branches`), and leaves the branches to partition
  clock pins alone. The `clocks` check has not run on a top with it.
* Hold at the ingress inputs. Their launch clock is the reference pin, with
  no clock path in common with the capturing registers, so the window
  between setup at SS and hold at FF is narrow. The window stage
  (`flow/eco_window.tcl`) and the final hold swaps work on it after the
  ECO rounds.
* Flat timing (`scripts/flat_timing.sh`) last ran on hpf_top-r30, where it
  failed hold at FF by 2.0 ps on 26 endpoints into the filter's lane 0
  queue, as the corrected views predict.
* The top's own hand-off views carry the pins' slew limit but leave out the
  5% derate and the input-slew tables of the partitions' views, because the
  top's input delays refer to a reference pin that OpenSTA cannot replace
  (`HPF_VIEW_DERATE = 0`, see the integration notes).
* Surviving mutants: the top's draw leaves 3, 9 and 19 (a filter
  configuration stage, a dispatcher byte-count constant and a filter queue
  fill bit). A cycle-by-cycle comparison of every top output found 9 and 19
  equivalent at the ports in all twelve bench runs, and 3 visible only as a
  write acknowledged about one `pclk` cycle early, which the interface
  allows. No test from the ports catches them. The lane's and filter's
  survivors are listed in `runs/bench-mutants.rst`.
* `signoff`'s `lef` check refuses ASAP7 ("asap7 has no deck for drawn
  layouts"), so `scripts/lef_abstract_check.py` holds the top's abstract to
  its routed database instead (a `tool:` row in `signoff/pending`).
* Bench tests of the mends check that the port takes a cut packet to its
  `tlast` and no first beat after it, but not the half rate of `ing_tready`
  on the way, nor the port's state after power-up, which the interface
  leaves undefined until the first accepted beat. The rest of a cut packet
  still waits on the free-ID and free-slot condition, which no test drives.
  The entry-rewrite test relies on writes that land at a step's edge.
* The packet throughput sits exactly on its limit (666.7 packets per 1,000
  cycles, printed as 666).
* The bench's twelve runs take 18.7 s of simulated-time wall clock by the
  simulator's own count (CI rehearsal of `c3174d7`, 455 us simulated),
  against the 40 s that the sign-off's bench allows.
* Each routed ECO round of the lane loses most of its repair's gain once
  every net is routed again. The final threshold-voltage swaps close setup
  without routing (hpf_lane-r11).
* The routed ECO stages rerun when `flow/eco_route.tcl` changes in content,
  but not when a file that it sources (`flow/eco_common.tcl`,
  `flow/clock_balance.tcl`, `flow/useful_skew.tcl`) or the level's
  `config.mk` does. A routed ECO round that fails leaves the earlier ECO
  stages unmarked, so the next `make` runs them again on the database that
  they already changed.
* Release 1.0 is not made.

These ECO mechanisms remain in the scripts, but no level's `config.mk`
turns them on, so neither `make` nor CI runs them. The commit is the last
one whose flow ran them in a main run.

| mechanism | switch | last run | commit |
|---|---|---|---|
| fourth routed ECO round with the split of routed wires in front of partition inputs (`flow/eco_route.tcl`) | `HPF_ECO_ROUNDS = 4`, `HPF_ECO_PIN_SLEW_SPLIT` | hpf_top-r31 | `39d2f57` |
| clock balance at global route (`flow/pre_global_route.tcl`) | `HPF_GRT_CLOCK_BALANCE_PASSES` | hpf_top-r26 | `83970b0` |
| setup-only repair after the clock tree (`flow/post_cts.tcl`) | `HPF_CTS_HOLD_REPAIR = 0` | hpf_top-r8 | `d5f560c` |
| trim of the routed clock tree (`flow/clock_balance.tcl`) | `HPF_ECO_CLOCK_TRIM` | none finished (hpf_top-r28b stopped in its incremental route) | `c6bf334` |
| east header station held at a fixed place (`flow/hpf_top/macros.tcl`) | `HPF_EAST_STATION` other than `free` | hpf_top-r21 | `e3cad75` |
| a lock that serializes detailed routing between runs (`flow/eco_common.tcl`) | `HPF_ROUTE_LOCK` | hpf_filter-r17 | `c149b62` |

The filter's routing ECO (`flow/eco_reroute.tcl` with
`flow/hpf_filter/reroute.tcl`) still runs in the filter's flow, but the
first routed ECO round routes every net again, including the one it mends.

## RTL freeze

The RTL was frozen at commit `d5f560c`, and the outline of
668.30 x 334.26 um became a limit then. An RTL change needs a reason from a
sign-off report, a review finding or a failing test, and its commit message
gives the story.

| commit | change | reason |
|---|---|---|
| `a8a4474` | a header bus station for each lane column | hpf_top-r18: setup -202.6 ps at `u_lane1/hdr_data[160]`, one station register driving both columns |
| `0ac44b5` | `hpf_config` keeps the read answer through a core reset; `hpf_lane_table` compares an entry's state with the word 0 of the same edge; `hpf_ingress` counts the discarded rest of a cut packet as a packet in progress | bench runs `resets`, `review` and `errors` (commit `1f20bd2`) failed on the RTL before it |
| `19edbb8` | a header bus station for each lane | hpf_top-xc: 95 header inputs of lanes 1 and 3 over 320 ps before repair (worst 1,373 ps) |
| `2cd59b8` | `hpf_ingress` keeps the accepted stream's packet boundary (`stream_open`) through a core reset | bench run `errors`: ingress closed in mid-packet after a core reset in a MAC pause |

The bench's power-up reset window and its egress checks were corrected in
commit `73018a2`, after which gate simulation passes from random and
all-ones power-up values. The RTL gates `ing_tready` and `egr_tvalid` as
the specification describes (Clocks, resets and modes).

## Running it

The test command, which CI runs (`.ci/run`), is:

    make ci

It takes about 15 minutes on the build machine at its default of ten
threads (`CI_THREADS`), most of it in the mutant runs, and 4,576 s on one
thread beside the top's routing (clean clone of `c3174d7`, empty HOME).
It runs the sign-off groups `lock`, `design`, `bench`, `mutants` and
`coverage` at every level, the lane through global placement with the landing
checks, the floorplan check and its failing cases, `signoff run --early` at
every level, the four-state reset simulation, the own checks' failing cases
(SLVT share, BIST map, IR split, flat timing, port clock, bump sources, derated views) and the BIST map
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
