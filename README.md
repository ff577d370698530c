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
complete, and the flow reaches a detail-placed database. Clock trees, routing,
GDS and the whole sign-off run are not done yet, placed timing misses the clock by
304 ps, and the synthesized netlist is 4.5 times the planned 50,000 cells (see
Status). The picture shows the placed cells by unit: WMRF blue, lanes orange, the
rest of stage 2 yellow, stage 1 purple, stage 3 green, crossings red, macros dark
grey.

## Targets and measured results

Measured figures name the commit and the run that made them. Runs are recorded in
`runs/` (the table of runs is `runs/runs.rst`).

| Target (requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| window interval, full load | 969 cycles (940 to accept a lane count) | 902 cycles | 0ce2e9a, `signoff --only lock,design,bench`, run `test=workload` (figure `bench_window_cycles`) |
| window latency, full load, no backpressure | 1,900 cycles | 1,247 cycles | 0ce2e9a, same run (`bench_window_latency`) |
| pivot to next pivot | 16 cycles | the chain is 13 cycles and the largest interval 16 (step 6), held by an assertion in every bench run | 0ce2e9a, all twelve bench runs; doc/plan.rst, Stage 2 schedule |
| bit-exact against the model | every beat | every beat of the 39 windows of the four cases, in all twelve runs | 0ce2e9a, `signoff --only bench` |
| mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 18 of 20 (90%); the five survivors are read in the verification document | RTL of 88a0de8 with the bench of 0ce2e9a, `signoff --only mutants` |
| coverage | 90% of lines and of branches | 99.0% of lines, 97.8% of branches | 88a0de8, `signoff --only coverage` |
| lanes | 4 or 5 | 4 (898 cycles; 5 lanes give 769 cycles and 15% more cells) | runs/synth_lanes.rst |
| placed cells | about 50,000 (estimate); the size bound is 150,000 at synthesis | 224,800 cells at synthesis, 34,067 um2, 23,266 flops | 88a0de8, `make synth`, runs/pipelined-rtl.rst; not met |
| starting utilization on the L | 52% | 54.1% of the L placed, outline from 52% at floorplan | 88a0de8, `make place` and `make check`, runs/pipelined-rtl.rst |
| outline | 3:2 box less its north-east quarter | follows the netlist until RTL freeze; 372.384 x 248.400 um with the notch from (186.192, 124.200) | 88a0de8, runs/pipelined-rtl.rst |
| SLVT share | 28% of cells | 21.1% | 88a0de8, same run |
| scan | 16 chains within 5% | 16 chains of 1,454 or 1,455 flops, 2 lockup latches | 88a0de8, same run |
| scan shift at 200 MHz, gate level | every chain | all 16 chains shift with their table length and polarity, in two and four states | 32ca5a1, `make scan_sim` on the detail-placed database, runs/gate-sim.rst |
| no control output unknown after reset, gate level | none | all six control outputs known after reset (`est_last` was unknown on the database of 263f3b1 and is now loaded only with a taken beat) | 32ca5a1, `make xprop_sim` on the detail-placed database, runs/gate-sim.rst |
| registers over 48 loads replicated, with slack before and after | every such register | 878 registers, each with its slack before and after in the run's `reports/3_2_replicated.tsv`; 723 better, median +65 to +141 ps | 88a0de8, runs/pipelined-rtl.rst |
| core clock at SS, placed | 941 ps, WNS within 5% (-47 ps) | WNS -304.0 ps, TNS -156.9 ns, with `repair_design`; the rest is in stage 2 | 88a0de8, `make place`, runs/pipelined-rtl.rst; not met |
| clock-domain crossings | every crossing listed | the list passes on the placed database, and so does the structure check | 88a0de8, `signoff --only crossings,structure` on the detail-placed database |
| setup and hold at SS and FF, routed | no violation | not run | |
| port budgets 330, 470 and 1,100 ps | met | not run after placement | |
| static IR drop | 3% per rail | not run | |
| layers | signals M1 to M7 | placement only; the grid ends on M7 | |
| SIGNOFF PASS at SS and FF | PASS | not run | |

## Status

The RTL is complete and passes its twelve bench runs against the bit-exact model,
the mutant bars and the coverage bar. The stages that missed the clock by up to
1.3 ns were pipelined again: the lanes and the interpolator multiply with Booth
digits into carry-save trees, the WMRF's selects are one-hot and registered, and
each core unit takes a registered copy of the core reset. That took placed WNS at
SS from -1,225 ps to -304 ps and the netlist from 309,314 to 224,800 cells
(`runs/pipelined-rtl.rst`). Open, in order:

- placed timing within 5% of the period: the issue broadcast from the WMRF's read
  multiplexers to lanes up to 350 um apart, the estimate scaler, the issue
  decision and the diagonal write of `chest_seq`;
- the size bound of 150,000 cells, which the sixteen lane multipliers of 30 x 24
  bits and the WMRF's 8,712 flops with their multiplexers exceed at the
  specification's widths;
- clock trees, routing, GDS and the whole sign-off run, which stand in
  `signoff/pending`, and RTL freeze.

CI runs the tests beside the flow and aims at 20 minutes. A whole run of
`.ci/run` in a clean clone with an empty HOME, on commit f27356f, passed in 2,836 s
(47 minutes) while other runs shared the machine: the tests took about 9 minutes
beside synthesis (687 s), the floorplan (190 s), the power grid (352 s), global
placement (1,104 s), its legalized copy (49 s), the floorplan check and
`signoff --early` (about 7 minutes). On a quieter machine global placement took
656 s, so CI takes 35 to 47 minutes, against the 20 aimed at.

## Use

The test command is

    make test

It runs the model's self-checks, compares the generated cases with their
generator, and runs `signoff run signoff/chest.toml --only lock,design,bench,mutants,coverage`.
`make ci` runs it beside the flow through synthesis, the floorplan, the power grid
and global placement, then `signoff --early` on the global-placed database and the
floorplan and scan check (`scripts/check_floorplan.tcl`). It is what `.ci/run` runs.

The flow stages are `make synth`, `make floorplan`, `make global_place`,
`make replicate` and `make place`. Each writes a database under `build/flow/`
and reruns only when the content of its inputs changes. `make scan_sim` and
`make xprop_sim` simulate the netlist of the latest database in the shift mode and
through a reset (Sedona-CHEST verification, section Gate-level netlists); they
are not part of `make ci`. `THREADS` (default 8)
pins the thread count, so that a stage repeats exactly.

## Tools

The project needs these tools, installed as on the project's machines:

| Tool | Use |
|---|---|
| `signoff` (1.6d) | the project's sign-off: bench, mutants, timing and every layout check |
| Yosys 0.69 with `read_slang` | synthesis |
| OpenROAD 26Q2 | floorplan, power grid, placement, timing |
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
| `scripts/` | the floorplan and scan check, the netlist writer and the gate-level simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run records and the table of runs |
