# Sedona-CHEST

Sedona-CHEST is the joint serving-and-interferer DMRS channel estimator of an NR
handset modem, hardened on ASAP7 as one flat block, `chest`, with its core clock at
1.0625 GHz. For each window of two PRBs of one CDM group it builds the 12 x 12
pilot covariance of up to four ports, factors it as L D L^H, solves it for four
receive antennas and sends the joint channel estimates of every RE and antenna to
the equalizer. The block holds six SRAM macros in an L-shaped outline whose
north-east quarter belongs to the modem's FFT buffer and DMRS extractor.

![Routed block](runs/chest_routed.png)

The block is not signed off. Every figure below comes from one recorded run,
`make signoff` at 8b7c52d (`runs/make-signoff.rst`), unless its row names another
run. That run ends in SIGNOFF FAIL with 22 checks passing. DRC and LVS are clean
there, and failed only on their pending rows, which the run left with nothing under
them and which f27b2f9 removes. Three items stay open: hold at FF (-4.6 ps at 2
endpoints, port-register paths behind a late clock), three router spacings at the
notch's west edge, and the RTL comparison, a `tool:` row. The project's own clock
check fails on core_clk insertion (436.2 ps against 300 ps) and the port-register
window (26.9 ps against 20 ps). Release 1.0 is 4d2f6ab, the block handed
over as not signed off: its views come from the final database of that run
(`make views`, doc/integration.rst), and `signoff run signoff/chest.toml
--release` on that run's build ends in SIGNOFF FAIL with 26 checks passing
(lock, drc, lvs and record among them) and rtl, routing and slack failed, as it
must while rows stay open. Since then d460e60 has changed global routing, 4db7439
the flavour ECO, 441eac6 the port timing of the route ECO, the flavour ECO and the
final stage, c9a4fa8 the clock stage, which now builds the tree by location,
6e446c8 the route ECO, which makes the upper levels of the `core_clk` tree SLVT,
and 1c8c457 split the route ECO in two stages. On a slower machine these changes
ran through the route ECO, where the block routed clean with setup +12.3 ps at
SS and hold -0.1 ps at FF at one endpoint on the flow's extraction
(`runs/route-eco.rst`, `runs/clock-tree-trial.rst`). That build did not outlive
its machine, and the flavour ECO, the final stage and sign-off were not run on
it. The RTL change of 9d9c5d2, the replication slack limit of 8d4ad1a and the
full routing after each repair of c7f7392 (global routing and route ECO) start
the flow again at synthesis: its run has passed global routing with setup -1.6 ps
at SS at one endpoint and hold met at FF, against -79.1 ps at 30 endpoints in the
run of c9a4fa8, with no overflow (`runs/flow-ports.rst`). Detailed routing, the
route ECO, the flavour ECO, the final stage and sign-off of this RTL remain.

The RTL is frozen at 8deceb0 with the outline of the Sedona-CHEST specification,
section Floorplan; 37b2b79 changed `chest_ahb` after the freeze, because
gate-level simulation of the routed netlist failed, and 39f96a6 changed only
assertions. 9d9c5d2 changed `chest_ingest`, `chest_cdc` and `chest_ahb` after
the layout of 8b7c52d: a pilot window is taken before its symbol window has
started and paired at that window's first beat, and after a fabric reset the AHB
slave holds its transfers until the status synchronizers show the core again, so
that the first STATUS read returns the core's state. The layout and sign-off
figures of 8b7c52d are of the RTL before that change. The picture shows the routed cells of 8b7c52d by unit: WMRF blue,
lanes orange, the rest of stage 2 yellow, stage 1 purple, stage 3 green, crossings
red, macros dark grey.

## Targets and measured results

Measured figures name the commit and the run that made them. Runs are recorded in
`runs/` (the table of runs is `runs/runs.rst`). "8b7c52d" is `make signoff
THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"` at that commit,
whose build carried the stage databases up to detailed routing from the runs of
89678f9 and 41c65ff, with inputs of the same content.

| Target (requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| window interval, full load | 969 cycles (940 to accept a lane count) | 903 cycles | 8b7c52d, whole sign-off (figure `bench_window_cycles`) |
| window latency, full load, no backpressure | 1,900 cycles | 1,248 cycles | 8b7c52d, whole sign-off (`bench_window_latency`) |
| pivot to next pivot | 16 cycles | the chain is 13 cycles and the largest interval 16 (step 6), held by an assertion in every bench run | 8b7c52d, bench (16 of 16); doc/plan.rst, Stage 2 schedule |
| bit-exact against the model | every beat | every beat of the 39 windows of the four cases, in all twelve runs, on the RTL, the synthesized and the routed netlist | 8b7c52d, whole sign-off (bench, gatesim 24 of 24) |
| mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30 (97%), 18 of 20 (90%); survivor 93 is argued equivalent, and 24 and its second-pass twin 109 are kept with their reason in the verification document | ce35114, `signoff run --only lock,design,bench,mutants,coverage -j 2` (the same on ec4f2a8) |
| coverage | 90% of lines and of branches | 99.2% of lines, 98.1% of branches | ce35114, `signoff run --only lock,design,bench,mutants,coverage -j 2` (also 8b7c52d, whole sign-off) |
| lanes | 4 or 5 | 4 (903 cycles; 5 lanes give 775 cycles and 15% more cells) | runs/synth_lanes.rst (cells); 98915dc, bench check at 4 and at 5 lanes, runs/lanes5-bench.rst (cycles) |
| placed cells | about 50,000 (estimate); the size bound is 150,000 at synthesis, buffers and ties aside | 150,959 cells at synthesis, 135,373 counted by the size check, 26,394 um2 of cells; 165,179 placed; doc/plan.rst, Cells by unit, reads the gap from the design | 8b7c52d, whole sign-off (size passes) |
| starting utilization on the L | 52% | 51.4% on the frozen L (23,600 um2 of cells, 5,921 um2 of macros, 57,464 um2 of L), 52.8% after detail placement and 56.5% routed | 54e6546, `make grt THREADS=3`; 88dba5e, the floorplan check on the placed database; 8b7c52d, the floorplan check on the final database |
| outline | 3:2 box less its north-east quarter, fixed at RTL freeze | frozen at 8deceb0: 337.824 x 226.800 um with the notch from (168.912, 113.400), bounding box 76,618 um2; fixed in the floorplan and checked by the floorplan check | 8b7c52d, whole sign-off (`die_area_um2`, goal met); doc/plan.rst, Floorplan |
| SLVT share | 28% of cells | 22.2% of the routed cells after the flavour ECO; 22.3% on the final database of c5961fe | 8b7c52d, the floorplan check on the final database; c5961fe, the floorplan check in `make own_checks` |
| scan | 16 chains within 5% | 16 chains of 1,440 to 1,509 flops, reordered by location in detail placement (links 81.6 to 55.3 mm) | 89678f9, the floorplan check and the detail placement log; 8b7c52d, the floorplan check passes |
| scan shift at 200 MHz, gate level | every chain | all 16 chains shift with their table length and polarity | 8b7c52d, `make own_checks` in `make signoff` |
| no control output unknown after reset, gate level | none | all six control outputs known after reset | 8b7c52d, same |
| registers over 48 loads replicated, with slack before and after | every such register | 286 registers: 248 keep their copies (243 of them with better slack, in the replication stage's `reports/3_2_replicated.tsv`) and 38 whose copies gained under 5 ps are left as they were (`reports/3_2_replication_undone.tsv`) | 89678f9, the replication stage; 8b7c52d, the replicated-register check passes |
| core clock at SS, placed | 941 ps, WNS within 5% (-47 ps) | with the wire RC calibrated on extraction: -69.8 ps after detail placement, +0.3 ps after the clock stage, -28.4 ps after repair on the global routes, against -32.4 ps extracted on the routed wires | 89678f9, stage logs (the same databases in the build of 8b7c52d) |
| clock-domain crossings | every crossing listed | the crossings and structure checks pass on the routed netlist | 8b7c52d, whole sign-off |
| clock tree: port registers near the mean, insertion delay | 20 ps for both clocks; 300 ps (core_clk) and 220 ps (fabric_clk) at SS | core_clk port registers within 26.9 ps of the mean at SS and 24.0 ps at FF (sign-off's port skew passes, limit 47.05 ps), insertion 436.2 ps at SS; fabric_clk 213.3 ps, 9.8 ps; clock pin slew 47.5 ps (sign-off clocks 16 of 16); on the final database of c5961fe: core_clk 252.3 ps at SS, port registers within 12.9 ps at SS and 13.2 ps at FF; fabric_clk 150.8 ps and 6.0 ps (met) | 8b7c52d, `make own_checks` and the whole sign-off; insertion and the 20 ps window not met; the clock stage of c9a4fa8 (tree built by location) reaches 289.5 ps and 12.1/13.2 ps with placement parasitics, not yet routed (runs/clock-tree-trial.rst, row 12); c5961fe, `make own_checks` (clock check passes) |
| setup and hold at SS and FF, routed | no violation | setup met: +15.3 ps at SS, +154.8 ps at TT, +227.2 ps at FF; hold -4.6 ps at FF at 2 endpoints in both modes, met at SS (+8.2 ps) and TT (+2.6 ps); on the final database of c5961fe hold is met at FF (+0.4 ps in the flow's timing) and setup at SS (+8.7 ps), and sign-off's slack passes every item but the emptied hold row | 8b7c52d, whole sign-off; hold not met; c5961fe, `signoff run --only lock,slack,clocks,electrical,routing` |
| port budgets 330, 470 and 1,100 ps | met | the sdc check passes with these budgets in both modes; the port paths' slack is part of the row above | 8b7c52d, whole sign-off |
| static IR drop | 3% per rail, 3 mW per SRAM | 1.04% (7.3 mV), with ideal supplies on the M7 pins; power 106.1 mW on the workload at TT (internal 59.2, switching 27.5, leakage 1.4, macros 36.0 mW), the fakerams' share an estimate | 8b7c52d, whole sign-off |
| layers | signals M1 to M7 | routed on M2 to M7 (1.40 m of wire), nothing on M1, M8 or M9; the grid ends on M7 | 8b7c52d, whole sign-off (wire length by layer) |
| SIGNOFF PASS at SS and FF | PASS | SIGNOFF FAIL: 22 checks pass; failed: drc and lvs, clean but listed on pending rows that had nothing under them (removed in f27b2f9); open: slack (hold at FF), routing (3 spacings at the notch's west edge) and the RTL comparison (a `tool:` row, with `make rtl_synth` standing in) | 8b7c52d, whole sign-off, runs/make-signoff.rst and runs/signoff.csv |

## Status

The RTL passes its twelve bench runs against the bit-exact model, the mutant bars
and the coverage bar (ce35114, whose bench checks the 721-cycle admission bound;
at five lanes the least gap is 758 cycles, `runs/lanes5-bench.rst`). The
gate-level runs on the synthesized and the routed netlist passed on 8b7c52d,
before the RTL change of 9d9c5d2. On the synthesized netlist of 9d9c5d2's RTL
all twelve pass, and so do all twelve on the netlist of that RTL's global
routing database (cb397a0, `signoff run --only lock,design,gatesim -j 3`,
`runs/flow-ports.rst`); its routed netlist, which the two ECOs change, has not
been simulated. The flow of c5961fe took that RTL to a final database on this
machine in 4.8 hours (`runs/flow-ports.rst`); its own checks pass with the clock
gate models of 8b63b4e, and a partial sign-off on it meets hold and setup and
leaves slew in `u_seq/u_wmrf` and the routing check open. Since the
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

Open, in order. The rows of `signoff/pending` name the items that they cover
(slew at SS, Metal Spacing on M4 and on M2, and the rtl check), so any other
miss fails a sign-off run. The flow of c5961fe (the RTL of 9d9c5d2) reached its
final database, and the figures of this list come from it
(`runs/flow-ports.rst`); the whole sign-off has not run on it.

- the whole sign-off of the layout of 9d9c5d2's RTL: `make own_checks` and
  `signoff run --only lock,slack,clocks,electrical,routing` have run on its
  final database; hold now passes at FF (+0.4 ps, sign-off's slack 36 of 37,
  failing only on the pending row that had nothing under it, now removed), and
  the clock check passes (core_clk 252.3 ps at SS, port registers within
  12.9 ps at SS and 13.2 ps at FF; fabric_clk 150.8 ps and 6.0 ps);
- slew at SS: 20 input pins in `u_seq/u_wmrf` reach 0.359 ns against 0.32 ns
  (electrical 11 of 13): the route ECO's slew repair judged them on the first
  route's wires, and the flavour ECO found no driver left to swap;
- the routing check: `drt::check_drc` on the final database finds 121 markers
  in the western strip (x under 63 um) that sign-off's routing check reads, and
  87 on the database of the first detailed route, which the router itself had
  closed with no violation; many lie on a few lines (y 48.98, 52.99 and
  205.95 um, x 52.99 um), cause not found; the router's own report of the
  ECO's detailed route holds one M2 spacing at the notch's south-west corner
  (`core_clk_gate_74_clock`);
- setup after global routing: the stage still has no setup repair after its
  last routing (-1.6 ps at SS at one endpoint in both runs of 9d9c5d2's RTL),
  which the route ECO repairs on the extracted wires;
- the rtl check, which leaves the register copies of replication unpaired
  (`tool:` row; `make rtl_synth` proves the synthesized netlist and equiv
  carries it on); the copies of three `u_cov` counters that never needed them
  turn the check to its merging reading, and without them 120 next states
  differ behind the copies of `u_seq/g_sel` (`runs/rtl-pairing.rst`);
  the replication stage leaves every register with more than 200 ps of slack
  before replication uncopied, and a trial replication database with that limit
  gives those 120 differences, with the 48 copies of
  `g_sel` the only unpaired netlist registers; in that trial two
  rows of the stage's own table disagree with the reloaded database
  (`u_out/spare_valid` and `u_interp/read_bank`), cause not found;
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
