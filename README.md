# Sedona-CHEST

Sedona-CHEST is the joint serving-and-interferer DMRS channel estimator of an NR
handset modem, hardened on ASAP7 as one flat block, `chest`, with its core clock at
1.0625 GHz. For each window of two PRBs of one CDM group it builds the 12 x 12
pilot covariance of up to four ports, factors it as L D L^H, solves it for four
receive antennas and sends the joint channel estimates of every RE and antenna to
the equalizer. The block holds six SRAM macros in an L-shaped outline whose
north-east quarter belongs to the modem's FFT buffer and DMRS extractor.

![Routed block](runs/chest_routed.png)

The block is not signed off. The RTL, the reference model and the testbench are
complete, and the RTL is frozen at 8deceb0 with the outline of the Sedona-CHEST
specification, section Floorplan. The flow takes the block to a routed, streamed
GDS. On 489bb5b (`runs/routed.rst`) the netlist has 151,065 cells at synthesis
(135,359 counted by the size check), 163,894 after global routing, and detailed
routing, stopped after three iterations, leaves 24,390 violations. The whole
sign-off run on that database ends in SIGNOFF FAIL, with slack, clocks,
electrical, routing, DRC, LVS and the RTL comparison open (`runs/routed.rst`). The picture
shows the routed cells by unit: WMRF blue, lanes orange, the rest of stage 2
yellow, stage 1 purple, stage 3 green, crossings red, macros dark grey.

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
| placed cells | about 50,000 (estimate); the size bound is 150,000 at synthesis, buffers and ties aside | 151,065 cells at synthesis, 135,359 counted by the size check, 27,667 um2; 163,894 after global routing | 489bb5b, `make grt THREADS=12` from an empty folder and the whole sign-off run (size passes), runs/routed.rst |
| starting utilization on the L | 52% | 51.4% at floorplan (23,609 um2 of cells, 5,921 um2 of macros, 57,464 um2 of L); 56.1% routed | 489bb5b, same run, and the floorplan check on the final database |
| outline | 3:2 box less its north-east quarter | frozen at 8deceb0: 337.824 x 226.800 um with the notch from (168.912, 113.400), bounding box 76,618 um2 | 489bb5b, same run; doc/plan.rst, Floorplan |
| SLVT share | 28% of cells | 22.1% of the routed cells | 489bb5b, the floorplan check on the final database |
| scan | 16 chains within 5% | 16 chains of 1,432 to 1,511 flops (within 3.4%), 2 lockup latches, 215 links between clock groups | 489bb5b, same run (`reports/scan_chains.tsv`) |
| scan shift at 200 MHz, gate level | every chain | all 16 chains shift with their table length and polarity, in two and four states | 489bb5b, `make own_checks` on the final database, runs/routed.rst |
| no control output unknown after reset, gate level | none | all six control outputs known after reset | 489bb5b, `make own_checks` on the final database, runs/routed.rst |
| registers over 48 loads replicated, with slack before and after | every such register | 288 registers, each with its slack before and after in the run's `reports/3_2_replicated.tsv`, 248 of them better | 489bb5b, same run |
| core clock at SS, placed | 941 ps, WNS within 5% (-47 ps) | WNS -0.3 ps, TNS -0.3 ps, one endpoint, with the sizing step on placed wires; -146.6 ps with `repair_design` alone | 489bb5b, same run, runs/routed.rst |
| clock-domain crossings | every crossing listed | the crossings and structure checks pass on the routed netlist | 489bb5b, the whole sign-off run |
| clock tree: port registers within 30 ps of the mean, insertion delay | 30 ps; 300 ps assumed by the port budgets | 17.0 ps at SS and 21.1 ps at FF on the final SPEF (34.9 and 39.1 ps after the clock stage); insertion 440.0 ps at SS, 284.8 ps at FF; the clock stage of f14024b gives 11.0 and 15.1 ps after the tree, not routed | 489bb5b, `make own_checks`, runs/routed.rst; f14024b, runs/flow-clock-route.rst; insertion not met |
| setup and hold at SS and FF, routed | no violation | setup -102.1 ps in func at SS (195 endpoints, TNS -4.06 ns), met at TT and FF and in shift; hold -15.5 ps at SS, -24.0 ps at TT, -50.0 ps at FF (607 endpoints), in both modes, with no repair after detailed routing (setup 0.2 ps, hold -0.7 ps at FF on the global routes) | 489bb5b database, whole sign-off run (`signoff run signoff/chest.toml --record -j 6`), runs/routed.rst; not met |
| port budgets 330, 470 and 1,100 ps | met | the sdc check passes with these budgets in both modes; the port paths' slack is part of the row above | 489bb5b database, whole sign-off run, runs/routed.rst |
| static IR drop | 3% per rail, 3 mW per SRAM | 0.93% on VDD, 1.08% (7.56 mV) on VSS, with ideal supplies on the M7 pins; power 106.2 mW on the workload at TT, the fakerams' share an estimate | 489bb5b database, whole sign-off run, runs/routed.rst |
| layers | signals M1 to M7 | routed on M2 to M7, nothing on M1, M8 or M9; the grid ends on M7 | 489bb5b, `make route`, runs/routed.rst |
| SIGNOFF PASS at SS and FF | PASS | SIGNOFF FAIL: 12 checks pass (function, size, structure, crossings, equivalence, gate-level simulation, placement, grid among them); open are slack, clocks, electrical, routing (2,423 shorts), DRC, LVS (904 shorts) and the RTL comparison; ten more failed only on pending rows that the run made untrue | 489bb5b database, whole sign-off run, 6,710 s, runs/routed.rst and runs/signoff.csv |

## Status

The RTL passes its twelve bench runs against the bit-exact model, the mutant bars
and the coverage bar, on the synthesized and on the routed netlist. Since the
pipelined RTL of 88a0de8 the stage-2 decisions come from registers, ABC maps in
one delay round with Brent-Kung carries, the WMRF stores its entries inverted
and shares its write data between the rows of a lane, and the column buffer and
reciprocal reads take one-hot selects (`runs/synthesis-cells.rst`,
`runs/select-fanout.rst`, `runs/wmrf-sources.rst`). The netlist went from 224,800
to 151,065 cells, and placed WNS at SS from -304 ps to -0.3 ps with the
placement stage's sizing step. Scan chains are stitched by clock group, which
cut the hold buffers from 19,888 to 6,461 (`runs/flow-clock-route.rst`).

Open, in order:

- detailed routing, which stops with about 24,000 violations (end-of-line
  keep-outs and spacing on M2 to M4, the Rect Only rule on M4 and M5) and
  converges too slowly to clear them by iterations alone;
- timing on the routed parasitics, which is further from the clock than after
  global routing (`runs/routed.rst`);
- the clock tree's insertion delay, 446 ps at SS against the 300 ps that the
  port budgets assume. The port registers of core_clk now arrive within 11 ps
  of the mean at SS in the clock stage of f14024b, which was not routed.

CI runs the tests beside the flow and aims at 20 minutes. CI on the landing of
3cc08a0 passed in 1,774 s (30 minutes). A whole run of `.ci/run` in a clean clone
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
repeats exactly, and `ROUTE_ITERATIONS` bounds the detailed router's iterations
(default 64).

On 489bb5b with `THREADS=12 SYNTH_JOBS=8 ROUTE_ITERATIONS=2` the stages took
about 2 hours 55 minutes from an empty build folder to the GDS: 24 minutes to the placed
database, 10 for the clock stage, 19 for global routing, 112 for detailed
routing and 8 for the final stage and the GDS. The own checks then took 21
minutes. The whole sign-off run took 6,710 s with `-j 6` beside other runs; DRC,
LVS, the RTL comparison, timing and routing take most of it (`runs/routed.rst`). Detailed routing needs about 31 GB of
memory at 12 threads. `make signoff` leaves every stage's database, log and
reports under `build/flow/`, the GDS, DEF, SPEF and netlist of the final stage
there too, and the sign-off reports under `build/signoff/full/`.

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
