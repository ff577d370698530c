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
because gate-level simulation of the routed netlist failed; 39f96a6 changed only
assertions, which now wait for the first core reset. The flow takes the block to
a routed, streamed GDS, and `make views` writes the hand-off views from it.

`make signoff` from a clean clone of 89678f9 (`runs/make-signoff.rst`, 4 h 11
min) ends in SIGNOFF FAIL with 20 checks passing, setup met at SS, TT and FF and
DRC and LVS clean; hold, clock port skew and slew, 2 slew pins, two router
markers at the notch and the RTL comparison stay open there. The route ECO stage
added since (41c65ff, `runs/route-eco.rst`) ran on the routed database of
89678f9 and through the whole sign-off: SIGNOFF FAIL with 22 checks passing. Clocks
and electrical pass there, setup misses by 2.3 ps at one endpoint and hold by
3.6 ps at 3 endpoints at FF, and drc, lvs and routing fail because the stage
wrote its database after extraction, which drops the router's patches. ebe70fe
writes it before extraction. The next run of the stage (61fc797, with a setup
repair before hold) failed at its placement check after the second detailed
route, because upsized cells stayed locked in the legalization; ef48ae8 mends
that, and the stage has not yet completed a run with either fix
(`runs/route-eco.rst`). The picture shows
the routed cells of 89678f9 by unit: WMRF blue, lanes orange, the rest of stage 2
yellow, stage 1 purple, stage 3 green, crossings red, macros dark grey.

## Targets and measured results

Measured figures name the commit and the run that made them. Runs are recorded in
`runs/` (the table of runs is `runs/runs.rst`).

| Target (requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| window interval, full load | 969 cycles (940 to accept a lane count) | 903 cycles | 89678f9, whole sign-off run, run `test=workload` (figure `bench_window_cycles`), runs/make-signoff.rst |
| window latency, full load, no backpressure | 1,900 cycles | 1,248 cycles | 89678f9, same run (`bench_window_latency`) |
| pivot to next pivot | 16 cycles | the chain is 13 cycles and the largest interval 16 (step 6), held by an assertion in every bench run | 345eb93, all twelve bench runs; doc/plan.rst, Stage 2 schedule |
| bit-exact against the model | every beat | every beat of the 39 windows of the four cases, in all twelve runs, on the RTL, the synthesized and the routed netlist | 89678f9, whole sign-off run (bench, gatesim) |
| mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30 (97%), 19 of 20 (95%); survivor 94 is argued equivalent and 23 is kept with its reason in the verification document | 89678f9, whole sign-off run |
| coverage | 90% of lines and of branches | 99.2% of lines, 98.1% of branches | 89678f9, whole sign-off run |
| lanes | 4 or 5 | 4 (898 cycles; 5 lanes give 769 cycles and 15% more cells) | runs/synth_lanes.rst |
| placed cells | about 50,000 (estimate); the size bound is 150,000 at synthesis, buffers and ties aside | 150,959 cells at synthesis, 135,373 counted by the size check, 26,381 um2 of cells; 165,028 placed; doc/plan.rst, Cells by unit, reads the gap from the design | 89678f9, whole sign-off run (size passes) |
| starting utilization on the L | 52% | 51.4% on the frozen L (23,600 um2 of cells, 5,921 um2 of macros, 57,464 um2 of L), 52.8% after detail placement and 56.5% routed | 54e6546, `make grt THREADS=3`; 88dba5e, the floorplan check on the placed database; 89678f9, the floorplan check on the final database |
| outline | 3:2 box less its north-east quarter, fixed at RTL freeze | frozen at 8deceb0: 337.824 x 226.800 um with the notch from (168.912, 113.400), bounding box 76,618 um2; fixed in the floorplan and checked by the floorplan check | 89678f9, whole sign-off run (`die_area_um2`, goal met); doc/plan.rst, Floorplan |
| SLVT share | 28% of cells | 22.2% of the routed cells after the flavour ECO | 89678f9, the floorplan check on the final database |
| scan | 16 chains within 5% | 16 chains of 1,440 to 1,509 flops, reordered by location in detail placement (links 81.6 to 55.3 mm) | 89678f9, the floorplan check on the final database and the detail placement log |
| scan shift at 200 MHz, gate level | every chain | all 16 chains shift with their table length and polarity | 89678f9, `make own_checks` in `make signoff` |
| no control output unknown after reset, gate level | none | all six control outputs known after reset | 89678f9, same |
| registers over 48 loads replicated, with slack before and after | every such register | 286 registers: 248 keep their copies (243 of them with better slack, in the run's `reports/3_2_replicated.tsv`) and 38 whose copies gained under 5 ps are left as they were (`reports/3_2_replication_undone.tsv`) | 89678f9, same, and the replication log |
| core clock at SS, placed | 941 ps, WNS within 5% (-47 ps) | with the wire RC calibrated on extraction: -69.8 ps after detail placement, +0.3 ps after the clock stage, -28.4 ps after repair on the global routes, against -32.4 ps extracted on the routed wires | 89678f9, stage logs of `make signoff` |
| clock-domain crossings | every crossing listed | the crossings and structure checks pass on the routed netlist | 89678f9, whole sign-off run |
| clock tree: port registers near the mean, insertion delay | 20 ps for both clocks; 300 ps (core_clk) and 220 ps (fabric_clk) at SS | after the route ECO: core_clk port registers within 25.7 ps of the mean at SS and 19.2 ps at FF (sign-off's port skew passes, limit 47.05 ps), insertion 436.6 ps at SS; fabric_clk 212.7 ps, 9.6 ps; clock pin slew met at TT (sign-off clocks 16 of 16). 89678f9 had 58.6 ps and 21 pins over 60 ps of slew | 41c65ff, `make own_checks` and the whole sign-off run; insertion and the 20 ps window not met; a tree built by location reached 306.8 ps at the clock stage (runs/clock-tree-trial.rst) |
| setup and hold at SS and FF, routed | no violation | after the route ECO and the flavour ECO: setup -2.3 ps in func at SS at 1 endpoint; hold -3.6 ps at FF at 3 endpoints, met at SS and TT. 89678f9: setup met (+0.7 ps), hold -7.0 ps at 17 endpoints at FF | 41c65ff, whole sign-off run (`signoff run signoff/chest.toml --record -j 10`); not met |
| port budgets 330, 470 and 1,100 ps | met | the sdc check passes with these budgets in both modes; the port paths' slack is part of the row above | 89678f9, whole sign-off run |
| static IR drop | 3% per rail, 3 mW per SRAM | 1.04% (7.3 mV), with ideal supplies on the M7 pins; power 106.1 mW on the workload at TT (internal 59.2, switching 27.5, leakage 1.4, macros 36.0 mW), the fakerams' share an estimate | 89678f9, whole sign-off run |
| layers | signals M1 to M7 | routed on M2 to M7, nothing on M1, M8 or M9; the grid ends on M7 | 89678f9, whole sign-off run (wire length by layer) |
| SIGNOFF PASS at SS and FF | PASS | SIGNOFF FAIL: 22 checks pass (clocks and electrical among them); failed: drc and lvs, whose GDS lost 26 M2 wires and the router's patches when the route ECO wrote its database after extraction; open on the pending list: slack, routing (the same cause, and net119 at the notch) and the RTL comparison (a `tool:` row, with `make rtl_synth` standing in). 89678f9: FAIL with 20 checks passing, DRC and LVS clean | 41c65ff, whole sign-off run, runs/make-signoff.rst and runs/signoff.csv |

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

- the route ECO and sign-off must run again with the database written before
  extraction (ebe70fe), the setup repair (61fc797) and the legalization that
  leaves resized cells free (ef48ae8); the run of 61fc797 stopped at the
  placement check after its 64-minute detailed route, and until a run completes
  the routed database of 89678f9 is the clean one;
- hold at FF at 3 `u_cdc` endpoints (-3.6 ps) in the run of 41c65ff: the flavour
  ECO of 436f4bd slows the launching register of such a scan hop and, run alone
  on that run's route ECO database, gives +3.5 ps; setup at one endpoint
  (-2.3 ps), for which the route ECO now repairs setup at a 15 ps margin (+16.1 ps
  on the first route's wires in the run of 61fc797);
- the clock trees: core_clk insertion 436.6 ps at SS against the 300 ps of the
  Clock tree section; the trial tree by location (`runs/clock-tree-trial.rst`)
  reaches 306.8 ps at the clock stage but not the port window;
- net119's M4 at the notch's keep-out, left by every detailed route so far: the
  net runs about 100 um along the notch's west edge from its input buffer to
  `u_ingest/pilot_in_data[105]`, placed below the notch; an M4 strip along the
  edge (61fc797) did not keep it off, so the register's place is the fix to make;
- the rtl check, which leaves the register copies of replication unpaired
  (`tool:` row; `make rtl_synth` proves the synthesized netlist and equiv
  carries it on);
- mutant survivor 23, a difference that the specification does not bound.

CI runs the tests beside the flow and aims at 20 minutes. A whole run of
`.ci/run` in a clean clone with an empty HOME passed in 621 s on 73db71a, in
867 s on 54e6546 beside a sign-off run, in 835 s on b570a67, in 774 s on
37b2b79 beside a sign-off run, in 742 s on 61ffd21, in 730 s on 8254c47, in 786 s on 42b3ef5 beside a
sign-off run, and in 679 s on ef48ae8.

## Use

The test command is

    make test

It runs the model's self-checks, compares the generated cases with their
generator, and runs `signoff run signoff/chest.toml --only lock,design,bench,mutants,coverage`.
`make ci` runs it beside the flow through synthesis, the floorplan, the power grid
and global placement, then `signoff --early` on the global-placed database and the
floorplan and scan check (`scripts/check_floorplan.tcl`). It is what `.ci/run` runs.

The flow stages are `make synth`, `make floorplan`, `make global_place`,
`make replicate`, `make place`, `make cts`, `make grt`, `make route`,
`make route_eco`, `make eco` and `make final` (the final database, SPEF, netlist
and GDS). Each writes its
database under `build/flow/` (or `BUILD`) and reruns only when the content of its
inputs or its settings change. The detail placement stage resizes cells on the placed
wires unless `PLACE_SIZING=0`. The route ECO stage repairs what a flavour swap can't
on the extracted wires of the first route (an early clock gate, clock pins and
nets over their slew limit, setup with a margin for the second route, hold), legalizes the new cells around the others and
routes the block in detail again (`runs/route-eco.rst`). The ECO stage then
repairs setup and hold by swapping cells between the kit's flavours, which moves
no cell and no wire (`runs/routed-eco.rst`). `make clock_check` measures the trees' insertion
and skew. `make scan_sim` and `make xprop_sim` simulate the netlist of the latest
database in the shift mode and through a reset (Sedona-CHEST verification,
section Gate-level netlists). `make signoff` builds everything to the GDS, then runs
the project's own checks (`make own_checks`, `runs/own-checks.rst`) beside the
whole sign-off; `SIGNOFF_FLAGS` passes options to the command, such as `--record`
or `-j 6`. `THREADS` (default 8) pins the thread count, so that a stage
repeats exactly, and `ROUTE_ITERATIONS` bounds the detailed router's iterations
(default 64).

`make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"` from
a clean clone of 89678f9 took 4 hours 11 minutes: 19 minutes to the placed
database, 7 for the clock stage, 40 for global routing, 77 for detailed routing
(ten iterations, 4 violations left), 24 for the flavour ECO and 5 for the final
stage and the GDS, then 80 for the own checks beside the whole sign-off run
(`runs/make-signoff.rst`). Detailed routing needs about 31 GB of memory at 12
threads. `make views` writes the hand-off views of the final database into
`build/flow/views/` (doc/integration.rst, section Views), and `make rtl_synth`
runs sign-off's RTL comparison on the synthesized netlist. `make signoff` leaves every stage's database, log and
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
