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
GDS. On 73db71a (`runs/routed-eco.rst`) the netlist has 151,130 cells at
synthesis and 164,257 after global routing, and detailed routing leaves 35
violations after eleven iterations. The whole sign-off run on that database ends
in SIGNOFF OPEN: 21 checks pass, and the RTL comparison, routing, DRC, LVS,
slack, clocks and electrical stay open, each on the pending list. The flavour ECO of fd6b989 takes setup on the routed
wires from -82.8 to -41.0 ps. That run was made on an L one site column and one
row pair smaller than the frozen outline, which 54e6546 restores. The picture
shows the routed cells of 73db71a by unit: WMRF blue, lanes orange, the rest of stage 2
yellow, stage 1 purple, stage 3 green, crossings red, macros dark grey.

`make signoff` from a clean clone of 9ada867 (`runs/make-signoff.rst`, 4 h 11
min) ends in SIGNOFF FAIL: 20 checks pass; setup is -27.5 ps at SS after the
flavour ECO and hold is met; gatesim fails on the final netlist from two random
start states, where the AHB port stalls through the fabric reset (an RTL fault
at power-up, open); routing, DRC, clocks, electrical and the RTL comparison stay
open on the pending list, and LVS passes. The rows below that name 73db71a are
the earlier run.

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
| placed cells | about 50,000 (estimate); the size bound is 150,000 at synthesis, buffers and ties aside | 151,130 cells at synthesis, 135,446 counted by the size check, 27,658 um2; 164,257 after global routing | 73db71a, `make final THREADS=12 ROUTE_ITERATIONS=10` from an empty folder and the whole sign-off run (size passes), runs/routed-eco.rst |
| starting utilization on the L | 52% | 51.4% on the frozen L (23,600 um2 of cells, 5,921 um2 of macros, 57,464 um2 of L); the run of 73db71a started at 52.0% on a smaller L and was 57.0% used when routed | 54e6546, `make grt THREADS=3` from an empty folder; 73db71a, same run as above and the floorplan check on its final database |
| outline | 3:2 box less its north-east quarter, fixed at RTL freeze | frozen at 8deceb0: 337.824 x 226.800 um with the notch from (168.912, 113.400), bounding box 76,618 um2; fixed in the floorplan and checked by the floorplan check since 54e6546. The run of 73db71a sized it from its netlist and came out at 336.960 x 224.640 um | 54e6546, same run; 73db71a, same run as above; doc/plan.rst, Floorplan |
| SLVT share | 28% of cells | 21.9% of the routed cells, 22.0% after the flavour ECO | 73db71a and fd6b989, the floorplan check on each final database |
| scan | 16 chains within 5% | 16 chains of 1,440 to 1,511 flops (within 2.8% of the mean), 2 lockup latches, 217 links between clock groups | 73db71a, same run (`reports/scan_chains.tsv`) |
| scan shift at 200 MHz, gate level | every chain | all 16 chains shift with their table length and polarity | 73db71a, `make own_checks` on the final database, runs/routed-eco.rst |
| no control output unknown after reset, gate level | none | all six control outputs known after reset | 73db71a, `make own_checks` on the final database, runs/routed-eco.rst |
| registers over 48 loads replicated, with slack before and after | every such register | 287 registers, each with its slack before and after in the run's `reports/3_2_replicated.tsv`, 254 of them better | 73db71a, same run |
| core clock at SS, placed | 941 ps, WNS within 5% (-47 ps) | WNS 1.9 ps with the sizing step on placed wires | 73db71a, same run, runs/routed-eco.rst |
| clock-domain crossings | every crossing listed | the crossings and structure checks pass on the routed netlist | 73db71a, the whole sign-off run |
| clock tree: port registers within 30 ps of the mean, insertion delay | 30 ps; 300 ps assumed by the port budgets | 16.8 ps at SS and 16.9 ps at FF on the final SPEF, and the sign-off's port skew passes; insertion 453.2 ps at SS, 291.4 ps at FF; 3 clock pins over 60 ps of slew at TT (103.1 ps) | 73db71a, `make own_checks` and the whole sign-off run, runs/routed-eco.rst; insertion not met |
| setup and hold at SS and FF, routed | no violation | setup -82.8 ps in func at SS (149 endpoints, TNS -2.46 ns), met at TT and FF and in shift; hold -5.3 ps at SS, -5.2 ps at TT, -8.9 ps at FF (4 endpoints), in both modes. After the flavour ECO: setup -41.0 ps (16 endpoints, TNS -0.11 ns), hold met at SS and TT and -5.0 ps at FF (3 endpoints) | 73db71a database, whole sign-off run (`signoff run signoff/chest.toml --record -j 6`); fd6b989, `signoff run --only slack,clocks,electrical,parasitics`; runs/routed-eco.rst; not met |
| port budgets 330, 470 and 1,100 ps | met | the sdc check passes with these budgets in both modes; the port paths' slack is part of the row above | 73db71a database, whole sign-off run |
| static IR drop | 3% per rail, 3 mW per SRAM | 0.92% (6.43 mV) on VDD and 0.93% (6.54 mV) on VSS, with ideal supplies on the M7 pins; power 106.6 mW on the workload at TT (internal 59.2, switching 28.1, leakage 1.3, macros 35.9 mW), the fakerams' share an estimate | 73db71a database, whole sign-off run, runs/routed-eco.rst |
| layers | signals M1 to M7 | routed on M2 to M7, nothing on M1, M8 or M9; the grid ends on M7 | 73db71a, `make route`, runs/routed-eco.rst |
| SIGNOFF PASS at SS and FF | PASS | SIGNOFF OPEN: 21 checks pass (function, size, structure, crossings, equivalence, gate-level simulation, placement, macros, grid, power, IR, corners, parasitics, SDC among them); open on the pending list are slack, clocks (3 clock pins over 60 ps of slew), electrical (slew), routing (13 shorts at the edge pins, 33 router violations), DRC (8 M4 bends), LVS (2 shorts) and the RTL comparison | 73db71a database, whole sign-off run, 5,159 s, runs/routed-eco.rst and runs/signoff.csv |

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
cut the hold buffers from 19,888 to 6,461 (`runs/flow-clock-route.rst`). The
clock trunks keep the minimum width with double spacing, which let detailed
routing converge, and every port has a buffer (`runs/routed-eco.rst`).

Open, in order:

- setup on the routed wires, -41.0 ps at SS after the flavour ECO: before it the
  worst path lost 66 ps to skew between two leaves of core_clk and carried 205
  to 245 ps slews on weak drivers of long nets, which only sizing or buffering
  in an ECO with incremental routing can mend (`runs/routed-eco.rst`);
- hold, -5.0 ps at FF on three AHB inputs, and slew, 733 pins over 320 ps at SS
  after the ECO;
- the pilot and symbol pins on the notch's edges, where the GDS has two shorts
  to the rails and eight M4 bends, and 35 router violations;
- the cloned clock gate of `u_cdc` and its net, named with a hierarchical
  prefix, which the flow's SPEF reader and repair miss (103.1 ps of clock slew);
- the clock tree's insertion delay, 453.2 ps at SS against the 300 ps that the
  port budgets assume;
- the rtl check, which can't pair the copies that replication adds;
- the frozen outline of 54e6546 has been taken through global routing only.

CI runs the tests beside the flow and aims at 20 minutes. A whole run of
`.ci/run` in a clean clone with an empty HOME passed in 621 s on 73db71a, in
867 s on 54e6546 beside a sign-off run, and in 835 s on b570a67.

## Use

The test command is

    make test

It runs the model's self-checks, compares the generated cases with their
generator, and runs `signoff run signoff/chest.toml --only lock,design,bench,mutants,coverage`.
`make ci` runs it beside the flow through synthesis, the floorplan, the power grid
and global placement, then `signoff --early` on the global-placed database and the
floorplan and scan check (`scripts/check_floorplan.tcl`). It is what `.ci/run` runs.

The flow stages are `make synth`, `make floorplan`, `make global_place`,
`make replicate`, `make place`, `make cts`, `make grt`, `make route`, `make eco`
and `make final` (the final database, SPEF, netlist and GDS). Each writes its
database under `build/flow/` (or `BUILD`) and reruns only when the content of its
inputs or its settings change. The detail placement stage resizes cells on the placed
wires unless `PLACE_SIZING=0`. The ECO stage repairs setup and hold on the routed
database by swapping cells between the kit's flavours, which moves no cell and no
wire (`runs/routed-eco.rst`). `make clock_check` measures the trees' insertion
and skew. `make scan_sim` and `make xprop_sim` simulate the netlist of the latest
database in the shift mode and through a reset (Sedona-CHEST verification,
section Gate-level netlists). `make signoff` builds everything to the GDS, then runs
the project's own checks (`make own_checks`, `runs/own-checks.rst`) beside the
whole sign-off; `SIGNOFF_FLAGS` passes options to the command, such as `--record`
or `-j 6`. `THREADS` (default 8) pins the thread count, so that a stage
repeats exactly, and `ROUTE_ITERATIONS` bounds the detailed router's iterations
(default 64).

On 73db71a with `THREADS=12 ROUTE_ITERATIONS=10` the stages took about 2 hours
30 minutes from an empty build folder to the GDS: 12 minutes to the placed
database, 5 for the clock stage, 12 for global routing, 114 for detailed routing
(eleven iterations, 35 violations left) and 6 for the final stage and the GDS
(`runs/routed-eco.rst`). The ECO stage of fd6b989 takes 23 minutes more. The own
checks took 15 minutes with `THREADS=4`. Detailed routing needs about 32 GB of
memory at 12 threads. `make signoff` leaves every stage's database, log and
reports under `build/flow/`, the GDS, DEF, SPEF and netlist of the final stage
there too, and the sign-off reports under `build/signoff/full/`. The whole
sign-off run takes about two hours with `-j 6`.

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
