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

| target | limit | measured | run |
|---|---|---|---|
| routed setup at SS, signoff | 0 ps | lane +10.1 ps, filter +14.0 ps, top +6.3 ps (hpf_top-r28c: -1.4 ps on one endpoint) | hpf_lane-r11, hpf_filter-r17, hpf_top-r30 (signoff runs; r17 and r30 are of the RTL of `7455ee3`) |
| routed hold, signoff | 0 ps | lane +4.8 ps, filter +1.6 ps, top +4.3 ps through the earlier partition views and -3.0 ps (FF) through the corrected ones | same; the top's second figure from `build/so/r30-newviews` |
| slew at every pin, signoff | 320 ps | lane none over (worst 292.4 ps), filter none over; top none over through the earlier views, 208 pins over at SS through the corrected ones (worst 933 ps at `u_lane3/hdr_data[9]`) | same |
| placed WNS within about 5% of the period | -47 ps at every level | lane -27.0 ps, filter -3.2 ps, top -21.7 ps (`make report`, SS, ideal clocks) | hpf_lane-r6, hpf_filter-r8, hpf_top-r12 |
| minimum-size packets, five steps | at least 666 per 1,000 cycles | 666 | bench run workload |
| minimum-size packets, six steps | at least 560 per 1,000 cycles | 571 | bench run six_step |
| verdict latency | at most 40 cycles | 39 (193- and 256-byte eight-step packets) | bench run latency |
| March C- on every macro | at most 20,000 cycles | 2,567 (RTL); on the routed netlists, `BIST_DONE` reads 2,675 cycles after the APB start | bench run mbist; `make bist-sim` on hpf_top-r30 with hpf_lane-r10e and hpf_filter-r17 |
| SLVT share | at most 28% at each level | lane 23.62%, filter 6.9%, top 9.7% (routed netlists, `scripts/slvt_share.py`) | hpf_lane-r11, hpf_filter-r17, hpf_top-r30 |
| static IR drop | 0.6% in a partition, 1.4% at the top, 2% summed | lane 0.38%, filter 0.44%; top 0.90% VDD and 1.14% VSS fed at the bump array (hpf_top-r28c on the sparser grid: 1.65% and 1.90%); summed at each partition at most 1.29% (the filter, VSS) | signoff runs of hpf_lane-r11, hpf_filter-r17 and hpf_top-r30; `scripts/ir_split.py` on hpf_lane-r10e, hpf_filter-r17 and hpf_top-r30 |
| DRC, LVS | clean | clean at every level (`drc`, `lvs` pass) | same |
| utilization | lane 54%, filter 52% at the start | lane 60.0%, filter 55.3% routed (sign-off `utilisation_pct`) | hpf_lane-r11, hpf_filter-r17 |
| placed cells | about 113,000 (an estimate of the requirements) | 295,629: the top's own 72,046, four lanes of 46,727 and the filter's 36,675, about twice the estimate because the four lanes carry most of the cells (first synthesis) | hpf_top-r30, hpf_lane-r10, hpf_filter-r17 (run records, placed cells) |
| outline | about 2:1 | 668.30 x 334.26 um (2.0:1), 223,387 um2, derived in the specification (Outline) | hpf_top-r4 onwards |
| scan chains | at most 450 flops | lane 16 of at most 380, filter 16 of at most 396, top 32 of at most 444; shift simulation passes through all 112 chains of the routed netlists | hpf_lane-r10e, hpf_filter-r17, hpf_top-r30 (`make scan-sim`) |
| mutants caught | 85% of 30, 70% of 20 in control | lane 26/30 and 16/20, filter 28/30 and 18/20, top 27/30 and 20/20 (`mutants` passes on hpf_top-r30) | sign-off runs of hpf_lane-r11, hpf_filter-r17 and hpf_top-r30 |
| RTL coverage | 90% of lines and branches | lane 100% and 100%, filter 100% and 100%, top 100% and 99.6% | signoff runs of hpf_lane-r11, hpf_filter-r17 and hpf_top-r30, and `--only coverage` in CI |

Every bench figure comes from `signoff run signoff/hpf_top.toml --only bench`
on the RTL, with the macros' behavioural models. SRAM timing in every figure
above rests on the kit's typical-only fakeram views with a 10% derate, so the
slacks are estimates.

## Sign-off status

**The design is not signed off.** Commit `0ac44b5` mends three RTL defects
that bench tests found (see RTL freeze), two of them in the top's own logic
and one in the lane's transition table, commit `19edbb8` gives each lane
its own header station, and commit `2cd59b8` keeps the ingress port's
packet state through a core reset. The lane of the mended RTL is signed off
(hpf_lane-r11), and the filter, whose RTL is unchanged, is signed off
again on a layout built on this machine (hpf_filter-r19). The top of the
current RTL (hpf_top-r33, the `main` run) is through its second routed
ECO round and is not signed off. hpf_top-r32, the top of the RTL of `19edbb8`, was
routed and finished but missed hold at one ingress input and the port
clock skew limit at FF; its build folder is kept as
`build/flow/hpf_top/r32` (see Open items). The earlier layouts
(hpf_lane-r10e, hpf_filter-r17, hpf_top-r30) are of the RTL of `7455ee3`,
so the figures in the tables of this README that name them belong to that
RTL. Their databases are not on the build machine that now runs the flow.

The layout of the current RTL is built by `make` from an empty build
folder, at the `make signoff` thread count:

| level | run | stage | record |
|---|---|---|---|
| `hpf_lane` | hpf_lane-r11 | **SIGNOFF PASS** (27 checks, `build/so/hpf_lane-r11`): setup +10.1 ps, hold +4.8 ps, no pin over 320 ps (worst 292.4 ps), IR 0.38%, SLVT share 23.62%, coverage 100% and 100%, mutants 26/30 and 16/20 | `runs/hpf_lane-r11.rst` |
| `hpf_filter` | hpf_filter-r19 (its RTL is unchanged; hpf_filter-r18 with hold swaps on its routed database) | **SIGNOFF PASS** (27 checks, `build/so/hpf_filter-r19`): setup +18.9 ps, hold +3.4 ps, IR 0.46%, utilisation 55.3%, coverage 100% and 100%, mutants 28/30 and 18/20; its views are written from it | `runs/hpf_filter-r18.rst`, `runs/hpf_filter-r19.rst` |
| `hpf_top` | hpf_top-r33 (the `main` run: RTL of `2cd59b8`, on the views of hpf_lane-r11 and hpf_filter-r19) | routed clean from an empty build folder (0 violations, no global-route overflow); the first ECO round, started again by hand from the routed database with the clock repeaters kept off the partitions' branches (commit `7578184`, see the record), routed clean with setup -15.0 ps and hold -53.2 ps at FF on the flow's extraction, no hold miss into a partition, and the ingress port registers at most 30.8 ps after the port registers' mean at FF (own session, not the sign-off's set); the second round routed clean with setup -37.1 ps (TNS -100.1 ps) and hold -6.6 ps at FF (TNS -20.7 ps) on the flow's extraction; the third round, the window stage, the final swaps and finish have not run; not signed off | `runs/hpf_top-r33.rst` |
| `hpf_top` (RTL of `19edbb8`) | hpf_top-r32 (`build/flow/hpf_top/r32`) | finished; `signoff run --only slack,electrical,clocks,routing` after its ECO rounds (`build/so/hpf_top-r32a`): `clocks` fails (the ingress port registers up to 53.3 ps after the mean at FF against 47.05, two pclk pins at 74.4 ps of slew at TT against 60); on the final database (`build/so/hpf_top-r32b`): `electrical` passes, setup +11.6 ps, hold -4.3 ps at FF on 1 ingress input | `runs/hpf_top-r32.rst` |

Before the mends, hpf_top-r30 passed `signoff run` (29 checks) against
partition views that were wrong in two ways, both found and
fixed in the views since: their input checks were scalars timed at 37 ps of
input slew, 8.6 ps optimistic for hold where the top drives an input fast,
and their pins carried no slew limit. Timed against the corrected views
(`signoff run --only slack,electrical`, `build/so/r30-newviews`), r30 fails:
hold -3.0 ps at FF on 27 endpoints into the filter's `fv_data` (flat timing:
-2.0 ps at the same inputs), and 208 pins over the 320 ps slew limit at SS,
206 of them partition inputs, worst `u_lane3/hdr_data[9]` at 933 ps. A
fourth ECO round (hpf_top-r31) made both worse once it routed again. The
misses are listed in `signoff/pending`. The sign-off of the RTL of
`7455ee3`:

| level | verdict | misses | run |
|---|---|---|---|
| `hpf_lane` | **SIGNOFF PASS**: 27 checks pass | none: setup +4.8 ps, hold +7.4 ps, no pin over the slew limit, IR 0.38% | hpf_lane-r10e |
| `hpf_filter` | **SIGNOFF PASS**: 27 checks pass | none: setup +14.0 ps, hold +1.6 ps, no pin over the slew limit, IR 0.44% | hpf_filter-r17 |
| `hpf_top` | **SIGNOFF PASS** against the earlier views (29 checks); against the corrected views **FAIL** on `slack` and `electrical` | hold -3.0 ps (FF, 27 endpoints); 208 pins over 320 ps (SS); setup +6.3 ps | hpf_top-r30 (`build/so/hpf_top-r30`, `build/so/r30-newviews`) |

| own check | result | run |
|---|---|---|
| flat timing (`scripts/flat_timing.sh`) | fails hold at FF by 2.0 ps on 26 endpoints in every mode, from `u_vector_station0` into the filter's lane 0 queue; passes setup and hold at SS in all four modes | hpf_top-r30 with hpf_lane-r10e and hpf_filter-r17 |
| the top's abstract (`scripts/lef_abstract_check.py`, standing in for the sign-off's `lef` check) | passes against the routed database; the `lef` check itself refuses ASAP7 (tried again with 1.6d) | `make handoff-lef` on hpf_top-r30 |
| IR split (`scripts/ir_split.py`) | passes, at most 1.29% | the same runs |
| port clock (`scripts/port_clock.sh`) | passes, worst +38.7 ps (filter, FF) against 47 ps | the same runs, with the earlier views |
| scan shift, BIST (`make scan-sim`, `make bist-sim`) | 112 of 112 chains, the broken chain refused; all 26 macros, the stuck bit flags `u_lane2.u_actions` alone | the same runs |
| SLVT share, bump sources | pass | the same runs |

The runs of that sign-off were hpf_lane-r10e, hpf_filter-r17 and
hpf_top-r30, on the RTL of `7455ee3`. hpf_lane-r10e is hpf_lane-r10 after two more rounds of the
sizing ECO on the routed database (`runs/hpf_lane-r10d.rst`,
`runs/hpf_lane-r10e.rst`). hpf_top-r30 is hpf_top-r28c after a third ECO
round that builds the denser power grid on the routed database, balances
setup against hold through the delay cells of the ingress inputs, and
routes every net again (`runs/hpf_top-r30.rst`). The partitions' views were
written a third time from r10e and r17 with the corrected view script
(commit `8c01138`); r30 was repaired and signed off against the second
ones. The third round ran the flow of commit `c182016`; the figures of this
README come from the runs named in each row.

## Open items

* Slew at the partition inputs: hpf_top-r30 had 208 pins over 320 ps at
  SS against the corrected views, most of them the header buses to the
  upper lanes, which one station register drove for both lanes of a row
  (hpf_top-xc). With a header station for each lane (`19edbb8`),
  hpf_top-r32 has no pin over its slew or capacitance limit once routed
  (`electrical` passes, `build/so/hpf_top-r32a`).
* Hold at the ingress inputs and the port clock skew (hpf_top-r32): after
  its three ECO rounds, hold missed by 18.4 ps at FF on 267 ingress inputs,
  and the `clocks` check read the ingress port registers up to 53.3 ps
  after the port registers' mean at FF (45 of 2,328 over 47.05 ps) and two
  pclk pins of `u_reset.u_apb_sync` at 74.4 ps of slew at TT against 60
  (`build/so/hpf_top-r32a`). Cause, from own timing sessions on r32: the
  tree builder's last buffers above the west edge's leaves drove spines of
  up to 150 um, whose far pins saw up to 216 ps of slew at SS and about
  70 ps of wire delay, which does not scale with the corner, so a branch
  balanced at SS ran late at FF. The hold window stage
  (`flow/eco_window.tcl`) and the final swaps took r32 to hold -4.3 ps at
  FF on one input (`build/so/hpf_top-r32b`). The first ECO round now puts
  repeaters on those wires ahead of the clock balance
  (`hpf_balance::repeat_branches`, commits `c3174d7` and `7578184`); on the
  first attempt in hpf_top-r33, an own session at FF read the ingress port
  registers at most 27.0 ps after the mean of the port registers that it
  found (not the sign-off's set), but the repeaters on the partitions'
  branches made the partition inputs miss hold, and the step now leaves
  those branches alone. The `clocks` check has not run on r33.
* Flat hold at FF (hpf_top-r30): -2.0 ps on 26 endpoints across the
  boundary from `u_vector_station0` into the filter's lane 0 queue. Cause
  found: the filter's view held its input checks at 37 ps of input slew and
  an ideal clock pin, where the top drives `fv_data[73]` at 9.5 ps and its
  clock pin at 12.7 ps; the hold check there is 8.6 ps larger than the
  view's scalar (probe on hpf_filter-r17, `runs/hpf_top-r31.rst`). The
  views' input checks are now tables over the input transition, and the top
  reads -3.0 ps there against them, as flat timing does. The top is not yet
  repaired against them.
* The partition views were optimistic for hold at their inputs until
  hpf_top-r30: the model counted the input's driving cell (20.6 ps at the
  filter's `fv_data[442]`) and left out the 5% derate (11.9 ps). The views
  take the driving cell's slew without its delay, and
  `scripts/derate_view.py` puts the derated input checks into them. The
  top's own hand-off views carry the pins' slew limit but still leave the
  derate and the input-slew tables out, because its input delays refer to
  a reference pin that OpenSTA cannot replace (`HPF_VIEW_DERATE = 0`, see
  the integration notes).
* The ingress port registers are the latest of the top's port registers,
  and their inputs are timed from the reference register with no clock path
  in common, so their window between setup at SS and hold at FF is narrow
  (about 14 ps at `port_data[442]` on hpf_top-r28c). The third ECO round
  balances the two through the inputs' delay cells.
* Surviving mutants: the top's draw leaves 3, 9 and 19 (a filter
  configuration stage, a dispatcher byte-count constant and a filter queue
  fill bit), and the lane and filter theirs (`runs/bench-mutants.rst`). A
  cycle-by-cycle comparison of every top output found 9 and 19 equivalent
  at the ports in all twelve bench runs, and 3 visible only as a write
  acknowledged about one `pclk` cycle early, which the interface allows. No
  test from the ports catches them; the `mutants` check passes at every
  level.
* `signoff`'s `lef` check refuses ASAP7 (tried again with version 1.6d: "asap7
  has no deck for drawn layouts"), so the top's abstract is checked by
  `scripts/lef_abstract_check.py` against its routed database (a `tool:` row
  in `signoff/pending`).
* The hand-off views, their pin and budget tables and the chain map are
  made from the main runs (`make handoff-level`, `make handoff-maps`, `make
  handoff-lef`). The lane's hand-off views and tables were built again from
  hpf_lane-r11 (`make handoff-level LEVEL=hpf_lane`; the tables name its
  build folder, `hpf_lane-main`, and their pins and budgets are unchanged
  from hpf_lane-r10e). The filter's were built again from hpf_filter-r19
  (`make handoff-level LEVEL=hpf_filter`; pins and budgets unchanged from
  hpf_filter-r17). The top's are still those of hpf_top-r30.
* The timing ECO swaps clock gates to SLVT along with other cells; the scan
  shift simulation needed models of the LVT and SLVT clock gates for
  hpf_top-r22 (`tb/cells/ICGx1_ASAP7_75t_L_SL.sv`).
* The packet throughput sits exactly on its limit (666.7 packets per 1,000
  cycles, printed as 666).
* Release 1.0 is not made: the top of the current RTL is not signed off.
  `make` builds the layouts from an empty build folder at the
  `make signoff` thread count; from its first routed ECO round to its views
  the lane took about 3 h 50 min here, and a stage resumes when its inputs
  keep their content.
* Bench tests of the mends: the ingress tests (`ING_ENABLE` cleared during
  the discard after a core reset, with the rest streaming or held at beat
  60, and cleared after a reset in a pause at beat 3 or 21, before the rest
  arrives) check that the port takes the cut packet to its `tlast` and no
  first beat after it, but not the half rate of `ing_tready` on the way,
  nor the port's state after power-up, which the interface leaves
  undefined until the first accepted beat; the rest of a cut packet still
  waits on the free-ID and free-slot condition, which no test drives; the
  entry-rewrite test relies on writes that land at a step's edge (it failed
  from the first write on the RTL before the mend, and its set-up check
  only shows that both words were seen).
* The bench's twelve runs took 18.7 s of wall time together by the
  simulator's own count in the CI rehearsal of c3174d7 (455 us simulated,
  beside the top's routing), against the 40 s that the sign-off's bench
  asks for; the `bench` step itself took 190 s with its compile.
* Each routed ECO round of the lane lost its repair's gain once every net
  was routed again (hpf_lane-r11: +10.2 to -28.8 ps, +25.2 to -27.0 ps);
  the final threshold-voltage swaps closed it without routing (101 cells,
  SLVT share 23.62% of the 28% limit).
* The routed ECO stages rerun when `flow/eco_route.tcl` changes in content,
  but not when `flow/eco_common.tcl` does, which they also source. The
  mend of leftover violations and the macro keep-out strips went into
  `eco_common.tcl` while hpf_lane-r11's second round was running; with no
  leftover violation and no keep-out set for the lane they leave its result
  as it was, and the lane's rounds were not run again for them.
* A routed ECO round that fails leaves the earlier ECO stages unmarked, so
  the next `make` runs them again on the database that they already
  changed (on hpf_filter-r18 the swap ECO then swapped nothing).

`RULE_WAYS` is 8, and that question is closed: six ways would move the cell
total by about 1% and drop the slice to 24 macros and 384 rules.

## RTL freeze

The RTL was frozen at commit `d5f560c`; the last commit that changed `rtl/`
is `2cd59b8`. An RTL change needs a reason from a sign-off report, a review
finding or a failing test, and its commit message gives it. With the freeze,
the outline of 668.30 x 334.26 um (223,387 um2) becomes a limit.

RTL changes since the freeze, each with its reason:

| commit | change | reason |
|---|---|---|
| `a8a4474` | a header bus station for each lane column (`u_west_header_station`, `u_east_header_station`) in place of one for all four lanes | hpf_top-r18, repair after global routing: setup -202.6 ps at `u_lane1/hdr_data[160]`; one station register drove the header pins of both lane columns, more than one partition width from the lanes of the east column |
| `0ac44b5` | `hpf_config` keeps the read answer through a core reset; `hpf_lane_table` compares an entry's state against the word 0 that the match cycle uses; `hpf_ingress` counts the discarded rest of a cut packet as a packet in progress when the enable bit is clear | three failing bench tests (commit `1f20bd2`, runs `resets`, `review` and `errors`): a read cut by a core reset returned zero without `apb_pslverr`, a step saw the old state with the new next state of a rewritten entry, and ingress closed in the middle of the packet that it was discarding |
| `19edbb8` | a header bus station for each lane (`u_lane0_header_station` to `u_lane3_header_station`) in place of one for each lane column | hpf_top-xc, global route on early partition views: the east column's header nets ran 1.72 times their pins' half-perimeter, and 95 header inputs of lanes 1 and 3 were over 320 ps before repair (worst 1,373 ps), because lanes 1 and 3 face each other's header pins across the row channel and one register drove both; with a station for each lane (hpf_top-xe) the header nets total 30.8 mm against 109.9 mm, and 19 inputs are over 320 ps (worst 508 ps) |
| `2cd59b8` | `hpf_ingress` keeps the accepted stream's packet boundary (`stream_open`) through a core reset | a failing bench test (the `errors` run, two cases added in the same commit): after a core reset that cut a packet while the MAC paused inside it, a clear of `ING_ENABLE` before the rest arrived closed the port in mid-packet (at beat 3 of 80 and beat 21 of 76), while the slice still waited to discard the rest up to its `tlast` |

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
(`CI_THREADS`; with an empty HOME on clean clones: 2,002 s at four
threads on commit 627043d, 2,712 s at three on 5b3eae5 and 4,576 s at one
on c3174d7, each beside the top's routing on 14 threads), most of it in the
mutant runs.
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
