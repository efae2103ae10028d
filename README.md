# Arauca-HPF

Arauca-HPF is the header parse and filter slice of a network tap chip, one
slice for each 400GbE port. It takes packets from the MAC as a 512-bit
AXI4-Stream, parses the first 256 bytes of each packet in one of four parser
lanes, looks the resulting key up in a hashed rule table, and releases every
packet to egress in arrival order with a verdict and a 16-bit tag. It is
built in ASAP7 at 1.0625 GHz as a top level (`hpf_top`) with two hardened
partitions: the parser lane (`hpf_lane`, placed four times) and the filter
(`hpf_filter`).

![Placed top level, run hpf_top-r2: the 2 x 2 lane array at the west, the filter, and the release strip and packet buffer at the east](doc/images/hpf_top_placed.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings and their tests in [doc/design_review.rst](doc/design_review.rst),
and the flow in [doc/flow.rst](doc/flow.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 941 ps | placed WNS: lane -11.4 ps, filter -2.7 ps, top -330.7 ps | hpf_lane-r4, hpf_filter-r3, hpf_top-r2 (runs/) |
| placed WNS within about 5% of the period | -47 ps at every level | met for lane and filter, missed for the top | as above |
| minimum-size packets, five steps | at least 666 per 1,000 cycles | 666 | bench run workload |
| minimum-size packets, six steps | at least 560 per 1,000 cycles | 571 | bench run six_step |
| verdict latency | at most 40 cycles | 39 (193- and 256-byte eight-step packets) | bench run latency |
| March C- on every macro | at most 20,000 cycles | 2,567 | bench run mbist |
| SLVT share | at most 28% at each level | lane 16.6%, filter 11.2%, top 7.0% (first synthesis) | runs/first-synthesis.rst |
| cells at first synthesis | lane 20,000, filter 19,000, top 14,000 (estimates) | lane 39,841, filter 25,355, top 39,110 | runs/first-synthesis.rst |
| starting utilization | lane 54%, filter 52% | lane 54.0%, filter 52% | hpf_lane-r4, hpf_filter-r3 |
| outline | about 2:1 | 668.30 x 212.76 um (3.1:1), not yet fixed | doc/flow.rst |
| scan chains | at most 450 flops | 16 lane, 16 filter and 32 top chains; stitching not yet in the flow | doc/scan.rst |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 19 of 20 (met), lane 21 of 30 (missed), filter 25 of 30 and 13 of 20 (missed) | `signoff --only mutants` in a CI run of the final bench |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | `signoff run signoff/hpf_top.toml --only coverage` on the final bench, not yet in CI |
| static IR drop, DRC, LVS, routed timing | see the limits | not run | |

Every bench figure comes from `signoff run signoff/hpf_top.toml --only bench`
on the RTL, with the macros' behavioural models. SRAM timing in every figure
above rests on the kit's typical-only fakeram views with a 10% derate, so the
placed slacks are estimates.

**The design is not signed off.** Only the groups `lock`, `design`, `bench`
and `mutants` of the sign-off command and `--early` have been run; the
layout, timing, deck and project groups need routed databases, which the
next stage of the work builds.

## Open items

Each miss stands in `signoff/pending` or in the run records.

* The top misses placed timing by 330.7 ps (run hpf_top-r2). The gate of
  `ing_tready` and `egr_tvalid` and the ID ring's return across the slice
  were changed in the RTL after that run; the top's global placement did not
  converge (overflow 0.22, and 0.55 on the changed RTL), and the changed top
  has not been placed.
* The mutant scores of the lane and the filter are below the bars (listed
  in `signoff/pending`). The top's draw passes at 26 of 30, exactly on the
  bar.
* The top's outline comes out about 3.1:1, not the specified 2:1, because the
  lane measured about twice its estimate; the outline is not fixed yet.
* `RULE_WAYS` stays at 8. The cell totals at the first synthesis are 223,829
  at 8 ways and 221,678 at 6 ways (the filter alone 25,355 and 23,204), both
  about twice the 113,000 estimate, because the four lanes dominate. The rule
  that sets `RULE_WAYS` to bring the total nearest 113,000 gives 6, which
  would also drop the slice from 26 to 24 macros; that choice is open.
* The filter's `fv_valid` and `cfg_valid` inputs and the lane's field-vector
  output register also feed logic inside, so those ports are not registered
  on their own as the specification requires.
* Scan chains are stitched by `flow/scan_stitch.tcl`, which is not yet a hook
  of the flow; the top's 80 partition scan outputs are unconstrained until
  then.
* Not run: clock tree, routing, GDS, hand-off views, the layout, timing and
  deck groups of the sign-off command, coverage, gate-level simulation,
  flat timing, IR drop.
* The packet throughput sits exactly on its limit (666.7 packets per 1,000
  cycles, printed as 666), because the lanes run at their designed rate.

## Running it

The test command, which CI runs (`.ci/run`), is:

    make ci

It takes about 40 minutes on this machine, most of it in the mutant runs.
It runs the sign-off groups `lock`, `design`, `bench` and `mutants` at every
level, the lane through global placement with the landing checks, the
floorplan check and its failing cases, `signoff run --early` at every level,
and the four-state reset simulation with its failing case. It ends with a
line `ci: N passed, M failed`.

Other entry points:

| command | result |
|---|---|
| `make place LEVEL=hpf_lane RUN=main NUM_CORES=8` | a level through placement (see the flow document) |
| `make report LEVEL=... RUN=...` | setup and hold after placement with the sign-off derates |
| `signoff run signoff/hpf_top.toml --only bench --out build/so/bench` | the testbench on the RTL |
| `scripts/xcheck.sh` | the four-state reset simulation in Icarus |
| `scripts/scan_shift.sh LEVEL` | scan shift through every chain of a stitched netlist |

The reference model is the SystemVerilog package `tb/hpf_model_pkg.sv`. The
testbench `tb/hpf_tb.sv` predicts every packet's verdict, tag and egress
order with it, and runs its own self-check first (the CRC-16 check value and
hand-worked packets), so every bench run also runs the model.

## Tools

The project needs these tools on the path, as the chip image provides them:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command |
| OpenROAD-flow-scripts (`$FLOW_HOME`), `openroad`, `yosys` | synthesis and the physical flow |
| `verilator` | testbench and scan shift simulation |
| `iverilog`, `vvp` | four-state reset simulation |
| `make`, `python3`, `tclsh` | scripts |
