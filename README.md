# Sedona-CHEST

Sedona-CHEST is the joint serving-and-interferer DMRS channel estimator of an NR
handset modem, hardened on ASAP7 as one flat block, `chest`, with its core clock at
1.0625 GHz. For each window of two PRBs of one CDM group it builds the 12 x 12
pilot covariance of up to four ports, factors it as L D L^H, solves it for four
receive antennas and sends the joint channel estimates of every RE and antenna to
the equalizer. The block holds six SRAM macros in an L-shaped outline whose
north-east quarter belongs to the modem's FFT buffer and DMRS extractor.

![Routed block](runs/chest_routed.png)

The block is not signed off. The RTL of dfb6ebd was laid out from synthesis with
the flow of 567f697 (`runs/flow-first-beat.rst`), and its route ECO and the
stages after it ran again with the flow of 254fb5b (`runs/route-eco-clock.rst`).
The router left no violation, the flow's timing on the final database meets
setup at SS (+11.7 ps) and hold at FF (+2.2 ps), and no pin is over its slew
limit. `make signoff` at 254fb5b ran every check: 23 pass, and the three that
fail do so only on pending rows with nothing under them (the test-enable slew at
FF, the clock pin slew at TT and the M2 spacing at the notch), which a32f6bf
removes. Two checks stay open on their rows: drc on one V1.S.2 marker, and rtl
on its `tool:` row. The project's own checks pass there, the clock check among
them (port registers within 14.0 ps of core_clk's mean at SS). `make signoff` at
a32f6bf, with those rows gone, gives SIGNOFF OPEN: 26 checks pass, and drc and
rtl stay open on their rows (`runs/route-eco-clock.rst`, `runs/signoff.csv`).
Release 1.0 is 4d2f6ab, the block handed over as not signed off, with views from
the final database of 8b7c52d (`make views`, doc/integration.rst), the layout of
the RTL before 9d9c5d2 and dfb6ebd (`runs/make-signoff.rst`).

The RTL is frozen at 8deceb0 with the outline of the Sedona-CHEST specification,
section Floorplan. 37b2b79 changed `chest_ahb` after the freeze, because
gate-level simulation of the routed netlist failed, and 39f96a6 changed only
assertions. 9d9c5d2 changed `chest_ingest`, `chest_cdc` and `chest_ahb`: a pilot
window is taken before its symbol window has started and paired at that window's
first beat, and after a fabric reset the AHB slave holds its transfers until the
status synchronizers show the core again. dfb6ebd changed `chest_ingest`: a held
pilot window is paired at every symbol window's first beat, also one that
carries `last`, and is dropped when its symbol window fails framing there. The
picture shows the routed cells of the run of dfb6ebd by unit: WMRF blue, lanes
orange, the rest of stage 2 yellow, stage 1 purple, stage 3 green, crossings red,
macros dark grey.

## Targets and measured results

Measured figures name the commit and the run that made them. Runs are recorded in
`runs/` (the table of runs is `runs/runs.rst`). "8b7c52d" is `make signoff
THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"` at that commit,
whose build carried the stage databases up to detailed routing from the runs of
89678f9 and 41c65ff, with inputs of the same content.

| Target (requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| window interval, full load | 969 cycles (940 to accept a lane count) | 903 cycles | 6211396, `signoff run --only lock,design,bench` (figure `bench_window_cycles`); 8b7c52d, whole sign-off |
| window latency, full load, no backpressure | 1,900 cycles | 1,248 cycles | 6211396, `signoff run --only lock,design,bench` (`bench_window_latency`); 8b7c52d, whole sign-off |
| pivot to next pivot | 16 cycles | the chain is 13 cycles and the largest interval 16 (step 6), held by an assertion in every bench run | 8b7c52d, bench (16 of 16); doc/plan.rst, Stage 2 schedule |
| bit-exact against the model | every beat | every beat of the four cases' windows and of the framing, STATUS and first-beat parts, in all twelve runs, on the RTL, the synthesized and the routed netlist | 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`) (bench 16 of 16, gatesim 24 of 24) |
| mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30 (97%), 18 of 20 (90%); survivor 93 is argued equivalent, and 24 and its second-pass twin 109 are kept with their reason in the verification document | 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`) (mutants 2 of 2); the same on ce35114 |
| coverage | 90% of lines and of branches | 99.18% of lines, 98.09% of branches | ceea90c, `signoff run --only lock,design,bench,coverage` (verification document, Coverage); 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`) (coverage 3 of 3) |
| lanes | 4 or 5 | 4 (903 cycles; 5 lanes give 775 cycles and 15% more cells) | runs/synth_lanes.rst (cells); 98915dc, bench check at 4 and at 5 lanes, runs/lanes5-bench.rst (cycles) |
| placed cells | about 50,000 (estimate); the size bound is 150,000 at synthesis, buffers and ties aside | 150,959 cells at synthesis, 135,373 counted by the size check, 26,394 um2 of cells; 165,179 placed; doc/plan.rst, Cells by unit, reads the gap from the design | 8b7c52d, whole sign-off (size passes) |
| starting utilization on the L | 52% | 51.4% on the frozen L (23,635 um2 of cells, 5,921 um2 of macros, 57,464 um2 of L), 54.8% routed | dfb6ebd, the floorplan stage of its flow run; 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`), the floorplan check |
| outline | 3:2 box less its north-east quarter, fixed at RTL freeze | frozen at 8deceb0: 337.824 x 226.800 um with the notch from (168.912, 113.400), bounding box 76,618 um2; fixed in the floorplan and checked by the floorplan check | 8b7c52d, whole sign-off (`die_area_um2`, goal met); doc/plan.rst, Floorplan |
| SLVT share | 28% of cells | 22.4% of the 161,009 routed cells after the flavour ECO | 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`), the floorplan check in `make own_checks` |
| scan | 16 chains within 5% | 16 chains of 1,440 to 1,509 flops, reordered by location in detail placement (links 81.6 to 55.3 mm) | 89678f9, the floorplan check and the detail placement log; 8b7c52d, the floorplan check passes |
| scan shift at 200 MHz, gate level | every chain | all 16 chains shift with their table length and polarity | 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`), `make own_checks` |
| no control output unknown after reset, gate level | none | all six control outputs known after reset | 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`), `make own_checks` |
| registers over 48 loads replicated, with slack before and after | every such register | 284 registers: 188 keep their copies (187 of them with better slack, in the replication stage's `reports/3_2_replicated.tsv`), 96 are left as they were (49 over 200 ps of slack before replication, 47 whose copies gained under 5 ps, `reports/3_2_replication_undone.tsv`) | 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`), the replicated-register check passes |
| core clock at SS, placed | 941 ps, WNS within 5% (-47 ps) | with the wire RC calibrated on extraction: -69.8 ps after detail placement, +0.3 ps after the clock stage, -28.4 ps after repair on the global routes, against -32.4 ps extracted on the routed wires | 89678f9, stage logs (the same databases in the build of 8b7c52d) |
| clock-domain crossings | every crossing listed | the crossings and structure checks pass on the routed netlist | 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`) |
| clock tree: port registers near the mean, insertion delay | 20 ps for both clocks; 300 ps (core_clk) and 220 ps (fabric_clk) at SS | core_clk insertion 253.2 ps at SS and 174.0 ps at FF, port registers within 14.0 ps of the mean at SS and 14.3 ps at FF; fabric_clk 157.8 ps, port registers within 8.7 ps at SS and 7.4 ps at FF | 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`), `make own_checks` |
| setup and hold at SS and FF, routed | no violation | met in both modes at SS and FF (sign-off's slack 36 of 36); +11.7 ps setup at SS and +2.2 ps hold at FF in the flow's timing | 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`) |
| port budgets 330, 470 and 1,100 ps | met | the sdc check passes with these budgets in both modes; the port paths' slack is part of the row above | 8b7c52d, whole sign-off |
| static IR drop | 3% per rail, 3 mW per SRAM | 0.83% on VSS (5.8 mV) and 0.68% on VDD (4.8 mV), with ideal supplies on the M7 pins; power 98.5 mW on the workload at TT, the fakerams' share an estimate | a32f6bf, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`, its report's ir and power figures); the power figure the same at 254fb5b |
| layers | signals M1 to M7 | routed on M2 to M7 (1.41 m of wire: M2 0.25, M3 0.43, M4 0.40, M5 0.14, M6 0.18, M7 0.01 m), nothing on M1, M8 or M9; the grid ends on M7 | the ECO's detailed route of the flow of 254fb5b (its log, wire length by layer); 254fb5b, `make signoff` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`) (wire length 1.41 m) |
| SIGNOFF PASS at SS and FF | PASS | not signed off, SIGNOFF OPEN: 26 checks pass; open on their pending rows: drc (one V1.S.2 marker) and rtl (a `tool:` row, with `make rtl_synth` standing in); frozen, antenna, rebuilt, levels, faults and record have nothing to judge. At 254fb5b the same layout gave SIGNOFF FAIL only on three pending rows with nothing under them | a32f6bf, `make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"` on the layout of dfb6ebd with the flow of 254fb5b (`runs/route-eco-clock.rst`), runs/signoff.csv; 254fb5b, the same with `-j 9` |

## Status

The RTL of dfb6ebd passes its twelve bench runs against the bit-exact model
(903 cycles of interval and 1,248 of latency at four lanes, 775 and 1,120 at
five), the mutant bars with the same three survivors, and the coverage bar
(99.18% of lines, 98.09% of branches). The framing run's first-beat part fails
on the RTL before dfb6ebd and passes on it (doc/verification.rst, section Runs).
The flow of 567f697 took that RTL to a final database in 4.5 hours
(`runs/flow-first-beat.rst`), and the route ECO of 254fb5b and the stages after
it took the same first route to a new one in 1.8 hours (`runs/route-eco-clock.rst`).
`make signoff` on that build simulated its routed netlist at gate level: gatesim
passes all 24 runs, the twelve bench runs on the synthesized and on the routed
netlist, and the project's scan shift, four-state reset and clock checks pass.
Since the pipelined RTL of 88a0de8 the stage-2 decisions come
from registers, ABC maps in one delay round with Brent-Kung carries, the WMRF
stores its entries inverted and shares its write data between the rows of a
lane, and the column buffer and reciprocal reads take one-hot selects
(`runs/synthesis-cells.rst`, `runs/select-fanout.rst`, `runs/wmrf-sources.rst`).
Scan chains are stitched by clock group (`runs/flow-clock-route.rst`). The clock
trunks keep the minimum width with double spacing, and every port has a buffer
(`runs/routed-eco.rst`).

Open, in order. The rows of `signoff/pending` name the items that they cover,
so any other miss fails a sign-off run.

- DRC: one V1.S.2 marker (V1 corner-to-corner spacing) at (137.97, 28.72) um,
  at the same place in the routes of 567f697 and 254fb5b: the router reaches
  the CLK pin of the ICGx4DC `u_seq/u_wmrf/g_row_a[10].u_diag_gate/u_icg` from
  the pin's M1 with a VIA12 20.6 nm corner to corner from one of that pin's own
  V1 shapes, against 23 nm. The technology LEF gives the router one V1 spacing
  of 18 nm and no corner rule, so it can't see the rule. The drc check ran on
  157 of the die's 782 windows, so other such markers may lie elsewhere;
- clock pin slew: sign-off finds every clock pin within 60 ps at TT, but the
  flow's SS reading keeps four WMRF port registers of one leaf net at 60.1 to
  62.7 ps, since the route ECO leaves port registers on their leaf net and
  the second route lays every clock wire again. A clock ECO on the routed
  database that moved them to a copy of their leaf buffer was stopped when the
  router, routing three nets among the others' wires, counted 2.7 million
  violations (`runs/route-eco-clock.rst`);
- the rtl check, which leaves the register copies of replication unpaired
  (`tool:` row; `make rtl_synth` proves the synthesized netlist and equiv
  carries it on): on the layout of 254fb5b 120 next states differ, all behind the copies of
  `u_seq/g_sel`, as on the trial replication database of `runs/rtl-pairing.rst`;
  in that trial two rows of the replication stage's own table disagree with the
  reloaded database (`u_out/spare_valid` and `u_interp/read_bank`), cause not
  found;
- setup after global routing: the stage has no setup repair after its last
  routing (-12.7 ps at SS at one endpoint in the run of 567f697), which the route ECO
  repairs on the extracted wires;
- the hand-off views and doc/integration.rst are still those of release 1.0
  (8b7c52d);
- mutant survivors 24 and 109 (the former 23 and its second-pass twin), a
  difference that the specification does not bound.

CI runs the tests beside the flow and aims at 20 minutes. A whole run of
`.ci/run` in a clean clone with an empty HOME passed in 716 s on c5961fe,
beside the global routing of a flow run; earlier runs, on this and on slower
machines and some beside a flow or sign-off run, took 621 to 1,237 s.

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
`make route_eco_repair`, `make route_eco`, `make eco` and `make final` (the final
database, SPEF, netlist and GDS). Each writes its
database under `build/flow/` (or `BUILD`) and reruns only when the content of its
inputs or its settings change. The detail placement stage resizes cells on the placed
wires unless `PLACE_SIZING=0`. The route ECO stage repairs what a flavour swap can't
on the extracted wires of the first route (an early clock gate, clock pins and
nets over their slew limit, setup with a margin for the second route, hold) and
swaps the upper levels of the `core_clk` tree to SLVT, legalizes the new cells
around the others and routes them globally (`make route_eco_repair`); `make
route_eco` then routes the block in detail again (`runs/route-eco.rst`). The ECO stage then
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
