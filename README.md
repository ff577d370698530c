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
GDS and the whole sign-off run are not done yet, and the synthesized netlist is
six times the planned 50,000 cells (see Status). The picture shows the placed
cells by unit: WMRF blue, lanes orange, the rest of stage 2 yellow, stage 1
purple, stage 3 green, crossings red, macros dark grey.

## Targets and measured results

Measured figures name the commit and the run that made them. Runs are recorded in
`runs/` (the table of runs is `runs/runs.rst`).

| Target (requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| window interval, full load | 969 cycles (940 to accept a lane count) | 898 cycles | a894ca4, `signoff --only bench`, run `test=workload` (figure `bench_window_cycles`) |
| window latency, full load, no backpressure | 1,900 cycles | 1,243 cycles | a894ca4, same run (`bench_window_latency`) |
| pivot to next pivot | 16 cycles | 16 cycles at `LANES` = 4, held by an assertion in every bench run | d9bae0d, stage-2 unit bench; a894ca4, all twelve bench runs |
| bit-exact against the model | every beat | every beat of the 36 windows of the four cases, in all twelve runs | a894ca4, `signoff --only bench` |
| lanes | 4 or 5 | 4 (898 cycles; 5 lanes give 769 cycles and 15% more cells) | runs/synth_lanes.rst |
| placed cells | about 50,000 (estimate) | 309,314 cells at synthesis, 42,700 um2 | e672222, `make synth` (one ABC process a module) |
| starting utilization on the L | 52% | 51.5% at floorplan, 52.0% placed | 1660ece, placement run of runs/placement.rst |
| outline | 3:2 box less its north-east quarter | 415.584 x 278.640 um, notch from (207.792, 139.320), L 86,849 um2 | same run |
| SLVT share | 28% of cells | 21.8% | same run |
| scan | 16 chains | 16 chains of 1,582 or 1,583 flops, 2 lockup latches | same run |
| scan shift at 200 MHz, gate level | every chain | all 16 chains shift with their table length and polarity, in two and four states | database of the second run of runs/flow-placement.rst, `make scan_sim`, runs/gate-sim.rst |
| no control output unknown after reset, gate level | none | `est_last` unknown while `est_valid` is low; the other five control outputs known | same database, `make xprop_sim`, runs/gate-sim.rst; not met |
| registers over 48 loads replicated, with slack before and after | every such register | 762 registers, each with its slack before and after in `runs/replicated_registers.tsv` | same run |
| core clock at SS, placed | 941 ps, WNS within 5% (-47 ps) | WNS -1,224.9 ps, TNS -7,161 ns, with `repair_design`, on the current netlist (309,314 cells); the first netlist gave -1,305.7 ps; the worst stages are listed by unit | `make place`, RTL of 263f3b1, second run of runs/flow-placement.rst; not met |
| core clock at SS, placed without repair | (as CI places) | WNS -2,669.7 ps, TNS -15,863.7 ns, all from the unbuffered core reset | 1660ece, runs/placement.rst |
| setup and hold at SS and FF, routed | no violation | not run | |
| port budgets 330, 470 and 1,100 ps | met | not run after placement | |
| static IR drop | 3% per rail | not run | |
| layers | signals M1 to M7 | placement only; the grid ends on M7 | |
| SIGNOFF PASS at SS and FF | PASS | not run | |

## Status

The RTL is complete and passes its twelve bench runs against the bit-exact model
and the mutant bars (26 of 30 and 17 of 20). The block is six times the size that
the requirements estimated: sixteen complex multipliers of 32 x 24 bits and the
working-matrix register file's read multiplexers take most of it, see
`runs/synth_lanes.rst`. At this size the flow reaches a detail-placed database, but
`repair_design` did not finish, and placed timing without it is dominated by the
unbuffered synchronous core reset (`runs/placement.rst`). Open, in order:

- a reset distribution behind the core reset synchronizer, and the WMRF's read
  structure, whose select registers fan out to thousands of multiplexer inputs;
- repair and placed timing within 5% of the period;
- clock trees, routing, GDS and the whole sign-off run, which stand in
  `signoff/pending`;
- better tests for the seven surviving mutants (Sedona-CHEST verification, section Mutants).

CI takes about 75 minutes, against the 20 aimed at: synthesis takes about 14
minutes, the floorplan, power grid and placement of 309,000 cells about 40, the
bench and mutants 8, the floorplan check 5 and the early sign-off 8 (estimated
from the stage times of `runs/placement.rst`; no whole CI run was timed).

## Use

The test command is

    make test

It runs the model's self-checks, compares the generated cases with their
generator, and runs `signoff run signoff/chest.toml --only lock,design,bench,mutants`.
`make ci` adds synthesis, the floorplan, the power grid and global placement,
then `signoff --early` on the placed database and the floorplan and scan check
(`scripts/check_floorplan.tcl`). It is what `.ci/run` runs.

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
