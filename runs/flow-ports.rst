Flow run of the port changes
============================

The RTL of 9d9c5d2 (pilot windows before their symbols, STATUS after a fabric
reset) and the replication slack limit of 8d4ad1a start the flow again at
synthesis. The build folder of the earlier run, which had passed the route ECO,
did not outlive its machine. Stages ran in a worktree at 54c96d3 with the RTL of
9d9c5d2 applied, which gives every stage up to the clock stage the same inputs as
c7f7392, and from global routing on at c7f7392, with ``THREADS=12
ROUTE_ITERATIONS=10`` (``make route_eco_repair``).

=====================  ============  ===========  =========================================
Stage                  Elapsed (s)   Peak (GB)    Result
=====================  ============  ===========  =========================================
synthesis              315.7         1.4          150,967 cells
floorplan              92.9          1.8
grid                   146.2         2.0
global placement       423.5         2.6
replication            318.4         2.0          195 registers keep 440 copies; 92 left
                                                  alone, 50 of them over the 200 ps limit
detail placement       532.1         2.3
clock stage            768.2         3.3          setup +6.3 ps at SS, hold +1.1 ps at FF;
                                                  core_clk mean 291.4 ps at SS
global routing         1,081.0       5.0          stopped, GRT-0116 (below)
global routing         6,419.8       5.1          setup -1.6 ps at SS (1 endpoint), hold
                                                  +1.4 ps at FF; no overflow
=====================  ============  ===========  =========================================

The replication check (``scripts/check_replicated.py``) on this run's tables::

    replicated: 195 registers, 192 with better slack after replication, 92 undone (50 over the slack limit)

Global routing first stopped after its repair design step (600 buffers, 128
cells resized), in the incremental routing of the touched nets::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The full routing before it had no overflow (99th percentile of the gcell share
0.69). A session on the unrepaired routes of the same run, repaired again (604
buffers, 122 resized), ended the incremental routing of 1,804 nets with no
overflow, so the overflow was not reproduced and its place is not known. Since
c7f7392 the stage closes the incremental mode and routes every net again after
each repair, as it does first (7 minutes each). In the second run neither of
those routings left an overflow.

The full routing after the hold repair also removes the loss that the
incremental routing handed on in the run of the tree built by location
(``runs/clock-tree-trial.rst``):

==========================  =====================  =====================
After                       That run (c9a4fa8)     This run (c7f7392)
==========================  =====================  =====================
global routing, SS setup    -59.7 ps               -56.2 ps
repair, SS setup            -79.1 ps, 30 endp.     -1.6 ps, 1 endpoint
repair, FF hold             -3.0 ps, 2 endp.       +1.4 ps
hold buffers of the stage   539                    944 (858 endpoints)
==========================  =====================  =====================

The worst path after repair is inside lane 1 (``s0_a_q[21]`` to ``s1_q[33]``).
The routes cover 1,716,268 um.

Synthesized netlist
-------------------

The synthesized netlist of this run was copied into the build folder of a
worktree at e4ed125, whose bench holds the pilots-first and STATUS parts, and
judged alone::

    signoff run signoff/chest.toml --only lock,design,size,gatesim -j 3

- size passes: 150,961 cells, 135,364 of them counted (buffers and ties aside)
  against 150,000, and 23,715 registers.
- gatesim passes all twelve runs on the synthesized netlist, each from three
  random starts and from all ones (443 s). Its item for the final netlist fails,
  since that run had no final database; the routed netlist is judged by the
  whole sign-off.

Second run from synthesis, on c5961fe
-------------------------------------

The build folder of the run above did not outlive its machine either, so the
flow started again at synthesis, in a worktree at c5961fe, whose stage inputs
have the same content as those of the run above, with ``make route_eco_repair
THREADS=12 ROUTE_ITERATIONS=10``. This machine is faster:

=====================  ============  ===========
Stage                  Elapsed (s)   Peak (GB)
=====================  ============  ===========
synthesis              161.8         1.4
floorplan              64.0          1.8
grid                   108.4         2.0
global placement       292.9         2.6
replication            197.3         2.0
detail placement       357.8         2.3
clock stage            478.3         3.3
global routing         4,533.1       5.1
=====================  ============  ===========

Every figure that both runs report is the same: 150,967 instances at the
floorplan, 195 registers that keep their copies and 92 left alone (50 over the
slack limit), setup +6.3 ps at SS and hold +1.1 ps at FF after the clock stage,
and after global routing 600 buffers of the repair design step, 944 hold
buffers, setup -1.6 ps at SS at one endpoint, hold +1.4 ps at FF, no overflow
and 1,716,268 um of routes. None of the three full routings (the first and one
after each repair) left an overflow.

The netlist of this run's global routing database (after replication, scan
stitching, the clock tree, the repair buffers and the hold buffers) was linked
in place of the final database in a worktree at cb397a0 and simulated::

    signoff run signoff/chest.toml --only lock,design,gatesim -j 3

gatesim passes 24 of 24 items in 764 s: the twelve runs on the synthesized
netlist and the twelve on that netlist, each from three random starts and from
all ones. The route ECO and the flavour ECO still change the netlist after this
stage, so the final netlist is judged by the whole sign-off.

The same chain went on to detailed routing and the route ECO's repair:

=====================  ============  ===========  =========================================
Stage                  Elapsed (s)   Peak (GB)    Result
=====================  ============  ===========  =========================================
detailed routing       4,264.6       29.6         66,004 violations after iteration 0,
                                                  12,756 after iteration 1, none at the
                                                  end; 1,424,713 um of wire on M2 to M7,
                                                  1,945,009 vias, no antenna violation
route ECO repair       985.8         14.9         on the extracted wires: setup -5.6 ps at
                                                  SS (1 endpoint), hold -0.3 ps at FF
                                                  (1 endpoint) before repair; setup
                                                  +15.5 ps at SS after it
=====================  ============  ===========  =========================================

In the route ECO repair the 100 core_clk tree cells above the gate level went to
SLVT, which took the mean insertion from 280.3 to 252.5 ps at SS (182.4 to
173.5 ps at FF). The port registers of every clock gate lay within -12.6 to
+10.8 ps of the mean at SS, so no delay buffer went in front of a gate. 53 groups
of clock pins over 50 ps of slew moved to new buffers, the slew repair added 59
buffers on 46 nets, the setup repair resized 18 cells (16 of them to a faster
flavour), and the hold repair added 45 buffers; 179 cells are new or changed.
The stage removed the signal wires of 161,696 nets for the ECO's detailed route.

The ECO's detailed route, the flavour ECO and the final stage followed
(``make eco``, then ``make final``, ``THREADS=12 ROUTE_ITERATIONS=10``):

=====================  ============  ===========  =========================================
Stage                  Elapsed (s)   Peak (GB)    Result
=====================  ============  ===========  =========================================
ECO detailed route     4,202.4       30.4         51,201 violations after iteration 0; 2
                                                  from iteration 7 on, one M2 spacing at
                                                  the notch's west edge reported twice
                                                  (below); setup +3.9 ps at SS, hold
                                                  -11.6 ps at FF (8 endpoints)
flavour ECO, setup     312.4         7.5          setup +8.7 ps at SS after its swap list
flavour ECO, apply     1,004.3       18.6         30 cells changed flavour (1 for setup,
                                                  11 for slew, 22 for hold); setup
                                                  +8.7 ps at SS, hold +0.4 ps at FF, no
                                                  endpoint violates; SLVT 22.3% of cells
final                  288.7         5.1          the same timing on the extracted wires
GDS                    23.9          1.7
=====================  ============  ===========  =========================================

The router's remaining violation is a Metal Spacing on M2 between the
notch's obstruction and the clock net ``core_clk_gate_74_clock``, in the box
(168.899, 116.280) to (168.912, 116.298), 2.9 um above the notch's foot. That net
runs from its gate at (176.7, 112.9), east of the notch's west edge and below its
foot, to leaf buffers west of the edge at y 103.9 to 136.1 um, so it turns round
the notch's south-west corner. The cells nearest the edge there end at x =
168.534 um.

Most hold misses after the ECO's detailed route ran from
``u_ingest/g_y[7].row_inverted`` to ``u_seq/u_wmrf/g_row_a[7].g_yzw[2]`` (-11.6 ps
to -1.6 ps at FF); the hold repair of the route ECO repair had ended at +6.0 ps
at FF (45 buffers), timed while its new cells' nets had no extracted wire. The flavour ECO's hold rounds met them, 14 of the
22 hold swaps on registers (13 launching, 1 capturing).

``runs/chest_final_c5961fe.png`` is this run's ``6_final.png``
(``scripts/layout_picture.py``).

Checks on the final database of c5961fe
---------------------------------------

``make own_checks THREADS=4`` in the build of this run, at c5961fe:

- floorplan check: pass; utilization 54.7% of the L, SLVT 36,020 of 161,279
  cells (22.3%).
- clock check (``scripts/clock_skew.tcl`` on ``6_final.spef``): pass.

  ==========  ======  ==========  ==============  =============================
  Clock       Corner  Insertion   Spread          Port registers from the mean
  ==========  ======  ==========  ==============  =============================
  core_clk    SS      252.3 ps    228.3-299.6 ps  12.9 ps (341 registers)
  core_clk    FF      173.2 ps    148.8-220.3 ps  13.2 ps
  fabric_clk  SS      150.8 ps    146.8-156.8 ps  6.0 ps (218 registers)
  fabric_clk  FF      92.2 ps     88.7-95.2 ps    3.5 ps
  ==========  ======  ==========  ==============  =============================

- replicated-register check: pass.
- scan shift and four-state reset checks: both failed at elaboration, since the
  clock stage sizes the clock gates (ICGx2 to ICGx8DC, 277 gates) and the checks
  had a model of ICGx1 alone. With models of the other sizes (8b63b4e), run from
  a worktree at that commit on this database, scan shift passes all 16 chains
  (1,440 to 1,505 flops, 373 s) and the four-state reset check 6 of 6 (81 s). The
  same models written from one macro (570b1c8) give 16 of 16 (427 s) and 6 of 6
  (73 s) again.

Part of sign-off on the same build, at c5961fe::

    signoff run signoff/chest.toml --only lock,slack,clocks,electrical,routing -j 10 --out build/signoff/partial17

- slack: 36 of 37 items pass. Hold is met at FF in both modes (+0.4 ps at FF in
  func, +9.4 ps at TT), so the only failure is the pending row for hold at FF,
  which has nothing under it.
- electrical: 11 of 13 pass. slew/func/SS and slew/shift/SS fail: 20 input pins
  in ``u_seq/u_wmrf`` (``_77999_/B`` and others) see up to 0.359 ns against
  0.32 ns. The flavour ECO's slew rounds had left the same 20 pins over, with no
  driver left to swap; the route ECO's slew repair had judged them on the first
  route's wires.
- clocks: 16 of 16 pass (2,825 s).
- routing: not finished when this record was written. Ten strip runs had ended
  with 121, 15, 15, 59, 40, 17, 2, 1, 6 and 18 markers. Its first strip (x under
  62.976 um) holds 121 markers (67 Lef58EolKeepOut, 21 Corner Spacing, 17
  Lef58SpacingEndOfLine, 14 Metal Spacing, 2 Min Width; on M1 to M5), and its
  second (to 102.096 um) 15.

The same check on the same strip, run with ``runs/strip_drc.tcl`` (the router's
``drt::check_drc`` on the strip's gcell grid) on the stage databases, gives 121
markers on ``5_3_route_eco.odb`` (the ECO's detailed route, before the flavour
ECO), 121 on ``6_final.odb``, and 87 on ``5_2_route.odb``, whose detailed routing
ended with no violation in the router's own count. So the markers come from the
detailed routes, not from the flavour ECO or the final stage. Many lie on a few
lines (y 48.96 to 49.01, 52.97 to 53.01 and 205.94 to 205.96 um, x 52.99 to
53.01 um), tens of um long, and are 8 to 32 nm in size; their cause has not been
found.

The routing check alone on the same final database, in a worktree at 2d1bb54
(``signoff run signoff/chest.toml --only routing -j 2``, 2,224 s), lays its
strips on three gcell grids (13, 17 and 21 um over 7) and finds 329, 267 and 44
markers on them. Its help (layout, routing) says that a bare ``drt::check_drc``
reports false markers at its tiles' edges and that the check leaves those out, so
the strip counts above and those of ``runs/strip_drc.tcl`` are not violations. A
marker seen on every grid is one: a single marker is left::

    FAIL  routing      5 of 7 items passed, 2224 s
            fail pending/rules/Metal*Spacing/M4: nothing fails under the pending row chest:routing:rules/Metal*Spacing/M4: remove the row
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: core_clk_gate_74_clock and obstruction: ... at 168.906 116.289 um

It is the spacing that the ECO's detailed route reported itself. The clock net
runs from M4 down to M2 at x 167.913 um, along M2 to a via at x 168.885 um and
then on M3 down the margin between the core edge (168.642 um) and the notch
(168.912 um) to y 113.292 um. The via's M2 enclosure ends 13 nm from the notch's
obstruction. The M4 row is removed. Since 567f697 the ECO's detailed route has
obstructions on M2, M3 and M5 to M7 over that margin, from 0.1 um east of the
core edge to the notch and from 0.1 um above the core's corner to the die's top
edge, and removes them once it has routed. M4 stays open for the edge pins.

The 20 slew pins hang on NAND2x1 drivers in ``u_seq/u_wmrf`` with 29 fF of wire
(``_77866_`` drives ``_56314_``, 28.8 fF on the first route and 29.1 fF on the
second). On the first route's database and extraction the same pins read 497 ps
at SS before the stage's ``repair_design`` and after it, which reported 46 slew
violations, inserted 59 buffers and passed over these nets (EST-0027: it judges
wires by its own estimate). So the wires did not change between the routes.
Since 567f697 the route ECO reads the extracted slews after ``repair_design``
against 288 ps and puts a buffer (BUFx6f) at the driver of every net over that,
driving all its loads: 29 nets on that database in a trial of the step.
