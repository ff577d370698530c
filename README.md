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
specification, section Floorplan. 37b2b79 changed `chest_ahb` after the freeze,
because gate-level simulation of the routed netlist failed: a response register
that powered up holding a transfer kept the AHB port stalled through the fabric
reset. The flow takes the block to a routed, streamed GDS.

`make signoff` from a clean clone of 37b2b79 (`runs/make-signoff.rst`, 4 h 19
min) ends in SIGNOFF FAIL with 19 checks passing. Gate-level simulation now
passes all its runs; its pending row, which nothing matched, and one LVS short
at a symbol pin beside a VSS strap made the verdict FAIL, and both rows are now
corrected. Setup is -22.0 ps at SS after the flavour ECO and hold is met.
Routing, DRC, slack, clocks, electrical and the RTL comparison stay open on the
pending list. Most of the routing, DRC and LVS faults lie at edge pins beside the
grid, which 88dba5e moves onto clear tracks; that placement has been taken
through global routing only. The picture shows the routed cells of 37b2b79 by
unit: WMRF blue, lanes orange, the rest of stage 2 yellow, stage 1 purple,
stage 3 green, crossings red, macros dark grey.

## Targets and measured results

Measured figures name the commit and the run that made them. Runs are recorded in
`runs/` (the table of runs is `runs/runs.rst`).

| Target (requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| window interval, full load | 969 cycles (940 to accept a lane count) | 903 cycles | 37b2b79, whole sign-off run, run `test=workload` (figure `bench_window_cycles`), runs/make-signoff.rst |
| window latency, full load, no backpressure | 1,900 cycles | 1,248 cycles | 37b2b79, same run (`bench_window_latency`) |
| pivot to next pivot | 16 cycles | the chain is 13 cycles and the largest interval 16 (step 6), held by an assertion in every bench run | 345eb93, all twelve bench runs; doc/plan.rst, Stage 2 schedule |
| bit-exact against the model | every beat | every beat of the 39 windows of the four cases, in all twelve runs, on the RTL, the synthesized and the routed netlist | 37b2b79, whole sign-off run (bench, gatesim) |
| mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30 (97%), 19 of 20 (95%) with the bench of 7c549fd; the survivors 23 and 94 are read in the verification document | 7c549fd, `signoff --only mutants,coverage -j 2`; 37b2b79's bench: 28 of 30, 19 of 20 (whole sign-off run) |
| coverage | 90% of lines and of branches | 99.1% of lines, 97.9% of branches | 37b2b79 and 7c549fd, as above |
| lanes | 4 or 5 | 4 (898 cycles; 5 lanes give 769 cycles and 15% more cells) | runs/synth_lanes.rst |
| placed cells | about 50,000 (estimate); the size bound is 150,000 at synthesis, buffers and ties aside | 150,994 cells at synthesis, 135,334 counted by the size check, 26,372 um2 of cells; 166,358 placed | 37b2b79, whole sign-off run (size passes) |
| starting utilization on the L | 52% | 51.4% on the frozen L (23,600 um2 of cells, 5,921 um2 of macros, 57,464 um2 of L), 52.8% after detail placement and 56.5% routed | 54e6546, `make grt THREADS=3`; 88dba5e, the floorplan check on the placed database; 37b2b79, the floorplan check on the final database |
| outline | 3:2 box less its north-east quarter, fixed at RTL freeze | frozen at 8deceb0: 337.824 x 226.800 um with the notch from (168.912, 113.400), bounding box 76,618 um2; fixed in the floorplan and checked by the floorplan check | 37b2b79, whole sign-off run (`die_area_um2`); doc/plan.rst, Floorplan |
| SLVT share | 28% of cells | 21.9% of the routed cells after the flavour ECO | 37b2b79, the floorplan check on the final database |
| scan | 16 chains within 5% | 16 chains of 1,440 to 1,505 flops (within 2.9% of the mean, 1,482) | 37b2b79, the floorplan check on the final database |
| scan shift at 200 MHz, gate level | every chain | all 16 chains shift with their table length and polarity | 37b2b79, `make own_checks` in `make signoff` |
| no control output unknown after reset, gate level | none | all six control outputs known after reset | 37b2b79, same |
| registers over 48 loads replicated, with slack before and after | every such register | 285 registers, each with its slack before and after in the run's `reports/3_2_replicated.tsv`, 243 of them better | 37b2b79, same |
| core clock at SS, placed | 941 ps, WNS within 5% (-47 ps) | WNS -3.9 ps (TNS -8.9 ps) with the sizing step on placed wires, -1.4 ps after the clock stage, -28.2 ps after repair on the global routes | 37b2b79, stage logs of `make signoff` |
| clock-domain crossings | every crossing listed | the crossings and structure checks pass on the routed netlist | 37b2b79, whole sign-off run |
| clock tree: port registers near the mean, insertion delay | 20 ps for both clocks; 300 ps (core_clk) and 220 ps (fabric_clk) at SS | core_clk port registers within 39.6 ps of the mean at SS and 37.0 ps at FF on the final SPEF (sign-off's port skew passes at 39.6 ps); insertion 471.7 ps at SS, 303.8 ps at FF; 3 clock pins over 60 ps of slew at TT (116.9 ps) | 37b2b79, `make own_checks` and the whole sign-off run; not met |
| setup and hold at SS and FF, routed | no violation | setup -22.0 ps in func at SS (22 endpoints, TNS -0.147 ns) after the flavour ECO, met at TT and FF and in shift; hold met in both modes (+2.1 ps at SS, +8.1 ps at TT, +1.4 ps at FF) | 37b2b79, whole sign-off run (`signoff run signoff/chest.toml --record -j 6`); not met |
| port budgets 330, 470 and 1,100 ps | met | the sdc check passes with these budgets in both modes; the port paths' slack is part of the row above | 37b2b79, whole sign-off run |
| static IR drop | 3% per rail, 3 mW per SRAM | 1.45% (10.2 mV), with ideal supplies on the M7 pins; power 106.9 mW on the workload at TT (internal 59.8, switching 27.8, leakage 1.4, macros 35.9 mW), the fakerams' share an estimate | 37b2b79, whole sign-off run |
| layers | signals M1 to M7 | routed on M2 to M7, nothing on M1, M8 or M9; the grid ends on M7 | 37b2b79, whole sign-off run (wire length by layer) |
| SIGNOFF PASS at SS and FF | PASS | SIGNOFF FAIL: 19 checks pass (function, gate-level simulation in all its runs, size, structure, crossings, equivalence, placement, macros, grid, power, IR, corners, parasitics, SDC among them); failed: lvs (1 short, VSS to sym_window[1]) and gatesim (its stale pending row only); open on the pending list: slack, clocks (3 clock pins over 60 ps of slew), electrical (965 pins over the slew limit at SS), routing (20 violations), DRC (4 markers at two pins) and the RTL comparison | 37b2b79, whole sign-off run, runs/make-signoff.rst and runs/signoff.csv |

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

- the edge pins beside the grid: on 37b2b79 sixteen of the 20 router violations,
  the LVS short and both DRC classes lie at M5 pins next to the ends of VSS
  straps. 88dba5e places every pin on a clear track and the floorplan check
  fails a pin beside a supply shape; that placement has been taken through
  global routing only (`runs/make-signoff.rst`);
- setup on the routed wires, -22.0 ps at SS after the flavour ECO, and slew,
  965 pins over 320 ps at SS. Repair on the global routes leaves 22 of them even
  with a 20% margin, and a trial repair on the routed wires lost the extracted
  parasitics and repaired hold on wire-load estimates, so it is not in the flow;
- the cloned clock gate of `u_cdc`, named with a hierarchical prefix that the
  flow's SPEF reader misses (116.9 ps of clock slew at TT); 88dba5e names it
  flat;
- the clock tree's insertion delay, 471.7 ps at SS against the 300 ps that the
  port budgets assume, and its port registers 39.6 ps from the mean against 20;
- the rtl check, which leaves 17,910 register next states unpaired and can't
  pair the copies that replication adds;
- the mutant survivors 23 and 94, and RTL assertions in `chest_seq` that fire
  before the core reset from some random start values (Sedona-CHEST
  verification).

CI runs the tests beside the flow and aims at 20 minutes. A whole run of
`.ci/run` in a clean clone with an empty HOME passed in 621 s on 73db71a, in
867 s on 54e6546 beside a sign-off run, in 835 s on b570a67, in 774 s on
37b2b79 beside a sign-off run, and in 742 s on 61ffd21.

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

`make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 6"` from
a clean clone of 37b2b79 took 4 hours 19 minutes: 15 minutes to the placed
database, 8 for the clock stage, 55 for global routing (beside other runs), 78 for
detailed routing (ten iterations, 22 violations left), 13 for the flavour ECO and
5 for the final stage and the GDS, then 84 for the own checks beside the whole
sign-off run (`runs/make-signoff.rst`). Detailed routing needs about 31 GB of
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
| `scripts/` | the floorplan and scan check, the clock skew and insertion check, the replicated-register check, the cell count by unit, the congestion picture, the netlist writer and the gate-level simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run records and the table of runs |
