# Sedona-CHEST

Sedona-CHEST is the joint serving-and-interferer DMRS channel estimator of an NR
handset modem, hardened on ASAP7 as one flat block, `chest`, with its core clock at
1.0625 GHz. For each window of two PRBs of one CDM group it builds the 12 x 12
pilot covariance of up to four ports, factors it as L D L^H, solves it for four
receive antennas and sends the joint channel estimates of every RE and antenna to
the equalizer. The block holds six SRAM macros in an L-shaped outline whose
north-east quarter belongs to the modem's FFT buffer and DMRS extractor.

![Placed block](runs/chest_placed.png)

The block is not signed off. The RTL, the reference model and the testbench are
complete, and the flow builds the clock trees and routes globally without
overflow. Detailed routing does not fit this machine's 48 GB at the present size:
it needs about 1 GB for each percent of its first iteration at 243,000 cells
(`runs/flow-clock-route.rst`), so there is no routed database, GDS or whole
sign-off run yet. The synthesized netlist has 151,065 cells, 3.0 times the planned
50,000. Placed timing at SS is within 1 ps of the clock. The picture shows the
placed cells by unit: WMRF blue, lanes orange, the rest of stage 2 yellow, stage 1
purple, stage 3 green, crossings red, macros dark grey.

## Targets and measured results

Measured figures name the commit and the run that made them. Runs are recorded in
`runs/` (the table of runs is `runs/runs.rst`).

| Target (requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| window interval, full load | 969 cycles (940 to accept a lane count) | 903 cycles | 345eb93, `signoff --only lock,design,bench`, run `test=workload` (figure `bench_window_cycles`) |
| window latency, full load, no backpressure | 1,900 cycles | 1,248 cycles | 345eb93, same run (`bench_window_latency`) |
| pivot to next pivot | 16 cycles | the chain is 13 cycles and the largest interval 16 (step 6), held by an assertion in every bench run | 345eb93, all twelve bench runs; doc/plan.rst, Stage 2 schedule |
| bit-exact against the model | every beat | every beat of the 39 windows of the four cases, in all twelve runs | 345eb93, `signoff --only bench` |
| mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30 (93%), 18 of 20 (90%); the four survivors are read in the verification document | 345eb93, `make test` |
| coverage | 90% of lines and of branches | 99.1% of lines, 97.9% of branches | 345eb93, `make test` |
| lanes | 4 or 5 | 4 (898 cycles; 5 lanes give 769 cycles and 15% more cells) | runs/synth_lanes.rst |
| placed cells | about 50,000 (estimate); the size bound is 150,000 at synthesis, buffers and ties aside | 151,065 cells at synthesis, 135,359 counted by the size check, 27,667 um2 | working tree of 3cc08a0, `make synth` in the run of runs/wmrf-sources.rst and `signoff --only size` |
| starting utilization on the L | 52% | 52.7% of the L placed, outline from 52% at floorplan | working tree of 3cc08a0, `make place` (runs/wmrf-sources.rst) and the floorplan check |
| outline | 3:2 box less its north-east quarter | follows the netlist until RTL freeze; 337.824 x 226.800 um with the notch from (168.912, 113.400) | working tree of 3cc08a0, same run and check |
| SLVT share | 28% of cells | 23.4% of placed cells | working tree of 3cc08a0, same run and check |
| scan | 16 chains within 5% | 16 chains of 1,482 or 1,483 flops, 2 lockup latches | working tree of 3cc08a0, same run and check |
| scan shift at 200 MHz, gate level | every chain | all 16 chains shift with their table length and polarity, in two and four states | 32ca5a1, `make scan_sim` on the detail-placed database, runs/gate-sim.rst |
| no control output unknown after reset, gate level | none | all six control outputs known after reset (`est_last` was unknown on the database of 263f3b1 and is now loaded only with a taken beat) | 32ca5a1, `make xprop_sim` on the detail-placed database, runs/gate-sim.rst |
| registers over 48 loads replicated, with slack before and after | every such register | 288 registers, each with its slack before and after in the run's `reports/3_2_replicated.tsv`, 247 of them better | working tree of 3cc08a0, runs/wmrf-sources.rst |
| core clock at SS, placed | 941 ps, WNS within 5% (-47 ps) | WNS -0.3 ps, TNS -0.3 ps, one endpoint, with the sizing step on placed wires; -146.6 ps with `repair_design` alone | working tree of 3cc08a0, `make place BUILD=build/c3 THREADS=4` from synthesis, runs/wmrf-sources.rst |
| clock-domain crossings | every crossing listed | the list passes on the placed database, and so does the structure check | 88a0de8, `signoff --only crossings,structure` on the detail-placed database |
| clock tree: port registers within 30 ps of the mean, insertion delay | 30 ps; 300 ps assumed by the port budgets | 23.8 ps at SS, 24.4 ps at FF; insertion 491.6 ps at SS, 318.4 ps at FF | 0d71ce2 on the database of 5a924bd, `make clock_check`, runs/flow-clock-route.rst; insertion not met |
| setup and hold at SS and FF, routed | no violation | not routed; on global-route parasitics setup -153.4 ps at SS, hold -0.1 ps at SS and -9.1 ps at FF, with no setup repair after placement | 8bef0f6 on the database of 345eb93 without the sizing step, clock and global-route stages, runs/flow-clock-route.rst |
| port budgets 330, 470 and 1,100 ps | met | not run after placement | |
| static IR drop | 3% per rail | not run | |
| layers | signals M1 to M7 | global routing on M2 to M7; the grid ends on M7; no detailed routes | c381f3a, runs/flow-clock-route.rst |
| SIGNOFF PASS at SS and FF | PASS | not run: detailed routing needs far more than the machine's 48 GB at this size | runs/flow-clock-route.rst |

## Status

The RTL is complete and passes its twelve bench runs against the bit-exact model,
the mutant bars and the coverage bar. Since the pipelined RTL of 88a0de8 the
issue, walk, lag and scaler decisions of stage 2 come from registers, the
diagonal saturation is off the write path, ABC maps in one delay round with
Brent-Kung carries, the WMRF stores its entries inverted, and its column buffer
and reciprocal reads take one-hot selects. That took the netlist from 224,800 to
176,488 cells (`runs/synthesis-cells.rst`) and placed WNS at SS from -304 to
-120 ps (`runs/select-fanout.rst`). The placement stage then resizes cells on
the placed wires, which leaves -3.8 ps. The rows of each WMRF lane now share
their write data, the column buffer reads have inputs only for the rows that
their streams name, and the window copy has no enable besides its clock gate,
which gives 151,065 cells (135,359 counted) and -0.3 ps after sizing
(`runs/wmrf-sources.rst`). The flow now builds
the clock trees and routes globally without overflow (`runs/flow-clock-route.rst`).
Open, in order:

- detailed routing, which needs about 1 GB for each percent of its first
  iteration at 243,000 cells and so does not fit in 48 GB. Without it there is
  no GDS, no whole sign-off run and no own checks on a final database. The cell
  count has to fall to about 100,000 after the clock stage;
- a clock tree of about 300 ps insertion (492 ps now), with the WMRF's gated
  branches closer to the free registers and scan chains stitched by clock group,
  so that hold repair needs fewer than the 24,344 buffers that two rounds took;
  then RTL freeze.

CI runs the tests beside the flow and aims at 20 minutes. CI on the landing of
daf8d54 passed in 1,885 s (31 minutes). A whole run of `.ci/run` in a clean clone
with an empty HOME, on commit 32d5eb2, passed in 2,110 s (35 minutes) while
clock-tree and placement runs shared the machine: synthesis 492 s, the floorplan
131 s, the power grid 286 s and global placement 773 s, beside the tests.

## Use

The test command is

    make test

It runs the model's self-checks, compares the generated cases with their
generator, and runs `signoff run signoff/chest.toml --only lock,design,bench,mutants,coverage`.
`make ci` runs it beside the flow through synthesis, the floorplan, the power grid
and global placement, then `signoff --early` on the global-placed database and the
floorplan and scan check (`scripts/check_floorplan.tcl`). It is what `.ci/run` runs.

The flow stages are `make synth`, `make floorplan`, `make global_place`,
`make replicate`, `make place`, `make cts`, `make grt`, `make route` and
`make final` (the final database, SPEF, netlist and GDS). Each writes its
database under `build/flow/` (or `BUILD`) and reruns only when the content of its
inputs or its settings change. The detail placement stage resizes cells on the placed
wires unless `PLACE_SIZING=0`. `make clock_check` measures the trees' insertion
and skew. `make scan_sim` and `make xprop_sim` simulate the netlist of the latest
database in the shift mode and through a reset (Sedona-CHEST verification,
section Gate-level netlists). `make signoff` builds everything to the GDS, runs
the project's own checks (`make own_checks`, `runs/own-checks.rst`) and then the
whole sign-off. `THREADS` (default 8) pins the thread count, so that a stage
repeats exactly.

## Tools

The project needs these tools, installed as on the project's machines:

| Tool | Use |
|---|---|
| `signoff` (1.6d) | the project's sign-off: bench, mutants, timing and every layout check |
| Yosys 0.69 with `read_slang` | synthesis |
| OpenROAD 26Q2 | floorplan, power grid, placement, clock trees, routing, timing, extraction |
| KLayout 0.30 | GDS streaming with the platform's layer map |
| Verilator 5.046 | the testbench, the scan shift simulation |
| Icarus Verilog 13 | four-state gate-level simulation |
| Python 3 (standard library) | reference model, case generator, float check |
| ASAP7 platform in `$FLOW_HOME/platforms/asap7` | cells, fakeram views, technology LEF |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `chest_pkg.sv` holds `LANES` and the formats |
| `tb/` | the top-level testbench `chest_tb`, the gate-level testbenches `chest_scan_tb` and `chest_xprop_tb`, and behavioural models of the ICG, the fakerams and the sequential cells in `tb/models/` |
| `model/` | bit-exact reference model, case generator, float check, self-checks |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | the flow's Tcl, by stage |
| `scripts/` | the floorplan and scan check, the clock skew and insertion check, the replicated-register check, the congestion picture, the netlist writer and the gate-level simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run records and the table of runs |
