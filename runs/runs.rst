Runs
====

One row a run that decided something. Synthesis runs give cells and area. Timing
columns are empty where the run did not reach a stage that times the design.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - first synthesis, LANES 4
     - working tree before d9bae0d
     - synthesis
     -
     -
     -
     -
     -
     - 302,132 cells, 41,900 um2
     - synth_lanes.rst
   * - first synthesis, LANES 5
     - working tree before d9bae0d
     - synthesis
     -
     -
     -
     -
     -
     - 346,888 cells, 46,900 um2
     - synth_lanes.rst
   * - synthesis, one ABC process a module
     - e672222
     - synthesis
     -
     -
     -
     -
     -
     - 309,314 cells, 42,700 um2
     - synth_lanes.rst
   * - placement as CI places it, no repair
     - 1660ece (netlist of e672222)
     - detail placement
     - -2,669.7
     - -15,863.7
     -
     -
     -
     - 309,314 cells before placement, 45,177 um2 placed
     - placement.rst
   * - placement with repair
     - 1660ece (netlist of e672222)
     - global placement, in repair_design
     -
     -
     -
     -
     -
     -
     - placement.rst (stopped)
   * - placement with repair, netlist of the first synthesis
     - working tree before d9bae0d
     - detail placement
     - -1,305.7
     - -8,205
     -
     -
     -
     - 302,443 cells, 45,515 um2 placed
     - flow-placement.rst
   * - placement with repair, second netlist
     - 263f3b1
     - detail placement
     - -1,224.9
     - -7,161
     -
     -
     -
     - 309,314 cells at synthesis
     - flow-placement.rst
   * - scan shift and four-state reset, gate level
     - database of the second placement run (RTL of 263f3b1)
     - detail placement (netlist)
     -
     -
     -
     -
     -
     - 317,395 instances, 308,806 without taps
     - gate-sim.rst
   * - synthesis of the pipelined RTL
     - d020493
     - synthesis
     -
     -
     -
     -
     -
     - 221,223 cells, 33,700 um2
     - pipelined-rtl.rst
   * - placement with repair, pipelined RTL
     - d020493
     - detail placement
     - -475.6
     - -235.2
     -
     -
     -
     - 36,837 um2 placed
     - pipelined-rtl.rst
   * - synthesis and placement with repair, pipelined RTL
     - 32ca5a1
     - detail placement
     - -325.0
     - -139.9
     -
     -
     -
     - 226,663 cells, 34,241 um2; 37,395 um2 placed
     - pipelined-rtl.rst
   * - synthesis and placement with repair, reduction stage
     - 88a0de8
     - detail placement
     - -304.0
     - -156.9
     -
     -
     -
     - 224,800 cells, 34,067 um2; 37,518 um2 placed
     - pipelined-rtl.rst
   * - synthesis and placement with repair, one ABC round, Brent-Kung carries
     - working tree of daf8d54
     - detail placement
     - -194.2
     - -20.6
     -
     -
     -
     - 187,580 cells, 30,441 um2; 33,449 um2 placed
     - synthesis-cells.rst
   * - clock tree and global routing, no setup repair
     - c381f3a (database of 88a0de8)
     - global routing
     - -376.7
     - -323.5
     - -116.7 ps at SS, -93.5 ps at FF; 16,680 hold buffers
     - 0
     -
     - 40,356 um2 after repair
     - flow-clock-route.rst
   * - detailed routing, twice (glibc, jemalloc)
     - c381f3a (database of 88a0de8)
     - stopped at 10% of the first iteration, 18 GB
     -
     -
     -
     -
     - 0 at 10%
     -
     - flow-clock-route.rst
   * - synthesis and placement with repair, stage-2 decisions from registers, WMRF inverted
     - 5a924bd
     - detail placement
     - -361.0
     - -36.1
     -
     -
     -
     - 181,895 cells (160,680 counted by the size check), 30,595 um2; 33,621 um2 placed, 53.3% of the L
     - synthesis-cells.rst
   * - clock tree with two hold rounds, global routing, no setup repair
     - 0d71ce2 (database of 5a924bd)
     - global routing
     - -438.5
     - -64.7
     - -19.2 ps at SS, -17.0 ps at FF; 24,344 hold buffers
     - 0
     -
     - 36,823 um2 after repair
     - flow-clock-route.rst
   * - synthesis and placement with repair, one-hot buffer and reciprocal selects
     - 345eb93
     - detail placement
     - -120.0
     - -1.6
     -
     -
     -
     - 176,488 cells (156,020 counted), 30,286 um2; 33,171 um2 placed
     - select-fanout.rst
   * - detail placement with sizing on placed wires
     - 6f8ba9f (replicated database of 345eb93)
     - detail placement
     - -3.8
     - -0.007
     -
     -
     -
     - 176,488 cells, 30,286 um2; 33,171 um2 placed, 53.3% of the L
     - select-fanout.rst
   * - clock tree with two hold rounds, global routing, no setup repair
     - 8bef0f6 (database of 345eb93 without the sizing step)
     - global routing
     - -153.4
     - -9.2
     - -0.1 ps at SS, -9.1 ps at FF; 23,059 hold buffers
     - 0
     -
     - 36,293 um2 after repair
     - flow-clock-route.rst
   * - synthesis and placement with sizing, shared WMRF write data and trimmed reads
     - working tree of 3cc08a0
     - detail placement
     - -0.3
     - -0.0003
     -
     -
     -
     - 151,065 cells (135,359 counted), 27,667 um2; 30,308 um2 placed, 52.7% of the L
     - wmrf-sources.rst
   * - clock stage with chains stitched by clock group, setup repair
     - flow of this change on the synthesized netlist of 3cc08a0, ``THREADS=4``
     - clock tree
     - -0.1
     -
     - 14.3 ps at SS, 6.8 ps at FF; 5,258 hold buffers in one round (18,320 in two with chains by location)
     -
     -
     -
     - flow-clock-route.rst
   * - clock stage with SLVT clock buffers, chains by clock group (not adopted)
     - trial on the same database
     - clock tree
     - -0.2
     -
     - 11.4 ps at SS, -23.8 ps at FF; 4,692 hold buffers
     -
     -
     -
     - flow-clock-route.rst
   * - flow from an empty folder to detailed routing, chains by location (stopped in the fourth router iteration)
     - 3cc08a0, ``THREADS=12``
     - detailed routing
     - 0.1 (global routes)
     -
     - 11.6 ps at SS, 0.9 ps at FF on the global routes; 19,888 hold buffers
     - 0
     - 22,492 router violations after three iterations
     - 205,383 cells after global routing
     - routed.rst
   * - flow from an empty folder to the GDS, chains by clock group, whole sign-off run
     - 489bb5b, ``THREADS=12 ROUTE_ITERATIONS=2``
     - GDS
     - -102.1 (final stage's extraction)
     - -4.1
     - -17.5 ps at SS, -50.0 ps at FF; 6,461 hold buffers
     - 0
     - 24,390 router violations; DRC and LVS open
     - 163,894 cells, 32,251 um2
     - routed.rst
   * - whole sign-off run on the routed database of 489bb5b (``--record -j 6``, 6,710 s): SIGNOFF FAIL
     - 489bb5b database, 5ab124a configuration
     - sign-off
     - -102.1 (func, SS)
     - -4.06
     - -15.5 ps at SS, -24.0 ps at TT, -50.0 ps at FF
     - 0
     - 2,423 shorts, 23,284 routing violations; DRC, LVS, rtl, clocks and electrical open
     - 26,153 um2 of cells; 106.2 mW; drop 1.08%
     - routed.rst
   * - flow from an empty folder to the GDS, trunks at the minimum width, port buffers
     - 73db71a, ``THREADS=12 ROUTE_ITERATIONS=10``
     - GDS
     - -82.8 (final stage's extraction); 1.3 on the global routes
     - -2.5
     - -3.1 ps at SS, -10.3 ps at FF; 8,779 hold buffers
     - 0
     - 35 router violations after eleven iterations
     - 164,257 cells, 32,370 um2
     - routed-eco.rst
   * - whole sign-off run on the routed database of 73db71a (``--record -j 6``, 5,159 s): SIGNOFF OPEN
     - 73db71a
     - sign-off
     - -82.8 (func, SS)
     - -2.46
     - -5.3 ps at SS, -5.2 ps at TT, -8.9 ps at FF
     - 0
     - 13 shorts and 33 routing violations at the edge pins; DRC 8 M4 bends; LVS 2 shorts
     - 26,273 um2 of cells; 106.6 mW; drop 0.93%
     - routed-eco.rst
   * - flavour ECO on the routed database of 73db71a, ``signoff --only slack,clocks,electrical,parasitics`` (2,716 s)
     - fd6b989
     - sign-off, timing checks
     - -41.0 (func, SS)
     - -0.11
     - met at SS and TT, -5.0 ps at FF
     - 0
     -
     - 75 cells swapped, SLVT 22.0%
     - routed-eco.rst
   * - frozen outline, flow from an empty folder to global routing
     - 54e6546, ``THREADS=3``
     - global routing
     - -13.8 (global routes)
     -
     - 27.5 ps at SS, 5.9 ps at FF; 8,955 hold buffers
     - 0
     -
     - 32,344 um2
     - routed-eco.rst
   * - make signoff from a clean clone, whole sign-off
     - 9ada867, ``THREADS=12 ROUTE_ITERATIONS=10``
     - final, whole sign-off (FAIL: gatesim)
     - -27.5 (func SS)
     - -0.083
     - met, +1.8 ps at FF
     - 0
     - 2 (M5.S.2)
     - 165,228 placed cells
     - make-signoff.rst
   * - make signoff with the route ECO, stage databases to the clock stage from 89678f9, whole sign-off
     - 41c65ff, ``THREADS=12 ROUTE_ITERATIONS=10``
     - final, whole sign-off (FAIL: drc and lvs, the router's patches dropped by the route ECO's extraction)
     - -2.3 (func SS)
     - -0.002
     - -3.6 ps at FF, 3 endpoints
     - 0
     - 26 missing M2 wires, 5 rules
     - 165,179 placed cells
     - make-signoff.rst, route-eco.rst
   * - make signoff with setup repair in the route ECO and an M4 strip at the notch, stage databases to detailed routing from 41c65ff
     - 61fc797, ``THREADS=12 ROUTE_ITERATIONS=10``
     - route ECO (failed at its placement check: 4 overlaps of upsized cells; nothing written)
     - +16.1 (SS, first route's wires, after the setup repair)
     -
     -
     -
     - 7 router violations (net119 at the notch on M4 and M6, net4353 on M2)
     - 183 cells new or changed
     - route-eco.rst
   * - flavour ECO with the launching-register swap, on the route ECO's database of 41c65ff
     - 436f4bd, session of the stage alone
     - ECO
     - -2.3 (func SS, flow's extraction)
     -
     - +3.5 ps at FF, scan enable free (was -3.6 ps)
     -
     -
     - 15 cells swapped (2 registers for hold), SLVT 22.2%
     - route-eco.rst
   * - route ECO up to its placement check, with resized cells left free, on the routed database of 41c65ff
     - ef48ae8, session of the stage cut after ``check_placement``
     - route ECO, legalization
     - +16.1 (SS, first route's wires, after the setup repair)
     -
     -
     -
     -
     - 183 cells legalized, check_placement passes
     - route-eco.rst
   * - make signoff with the route ECO written before extraction, stage databases to detailed routing from 41c65ff, whole sign-off
     - 8b7c52d, ``THREADS=12 ROUTE_ITERATIONS=10``
     - final, whole sign-off (FAIL: drc and lvs on rows with nothing under them; open: routing, slack, rtl)
     - +15.3 (func SS)
     - 0.000
     - -4.6 ps at FF, 2 endpoints
     - 0
     - 0 markers; 3 router violations at the notch's west edge
     - 165,179 placed cells
     - make-signoff.rst, route-eco.rst
   * - clock tree built by location, clock stage on the detail-placed database of 89678f9
     - trial script runs/clock-tree-trial.tcl
     - clock stage
     - +0.3 (SS, placement parasitics)
     -
     - +1.7 ps at FF
     -
     -
     - core_clk insertion 306.8 ps at SS, 1,328 clock buffers
     - clock-tree-trial.rst
   * - make signoff from a clean clone, whole sign-off
     - 89678f9, ``THREADS=12 ROUTE_ITERATIONS=10``
     - final, whole sign-off (FAIL: the stale rows of drc and lvs)
     - +0.7 (func SS)
     - 0
     - -7.0 ps at FF, 17 endpoints
     - 0
     - 0
     - 165,028 placed cells
     - make-signoff.rst
   * - make signoff from a clean clone, whole sign-off
     - 37b2b79, ``THREADS=12 ROUTE_ITERATIONS=10``
     - final, whole sign-off (FAIL: lvs, and gatesim's stale pending row)
     - -22.0 (func SS)
     - -0.147
     - met, +1.4 ps at FF
     - 0
     - 4 (M5.S.2, M5.AUX.3)
     - 166,358 placed cells
     - make-signoff.rst
   * - pins clear of the grid, flow from an empty folder to global routing
     - 88dba5e, ``THREADS=3``
     - global routing
     - -1.9 (global routes)
     -
     - 23.7 ps at SS, 9.3 ps at FF
     - 0
     -
     - 32,303 um2 after the clock stage
     - make-signoff.rst
   * - global-route estimate with the layer RC calibrated on extraction (timing only; kit values -28.2 ps and 62 slew pins, sign-off SPEF -74.1 ps and 993)
     - e191099 values on the global routes of 37b2b79
     - global routing
     - -38.9
     - -0.441
     -
     -
     -
     - 337 pins over the slew limit
     - wire-rc.rst
   * - two stacked fakerams routed to M4 ports, abutted and one M4 pitch apart
     - 0f12921
     - detailed routing (two macros)
     -
     -
     -
     -
     - 1 at a gap of 0, 0 at 0.048 um
     -
     - sram-pin-access.rst
   * - replication with undo, on the global placement of 37b2b79
     - cbbd8c3 (database of 37b2b79)
     - replication
     - -165.5 (reloaded; -94.6 in the session)
     - -15.23
     -
     -
     -
     - 242 registers kept, 43 undone; 30,362 um2
     - replication-undo.rst
   * - replication with undo, on the global placement of the 88dba5e trial
     - 89678f9
     - replication
     - -141.1 (in the session)
     -
     -
     -
     -
     - 239 registers kept, 46 undone
     - replication-undo.rst
   * - replication with a slack limit of 200 ps, on the global placement of eb98d75
     - 1c8c457 with runs/replication-slack.patch
     - replication
     - -217.3 (reloaded)
     - -7.87
     -
     -
     -
     - 208 registers kept, 78 undone (47 over the limit); 30,469 um2
     - rtl-pairing.rst
   * - detail placement with the scan chains reordered (links 86.9 to 57.7 mm)
     - 9c71cdd (replicated database of the 88dba5e trial)
     - detail placement
     - 10.2
     - 0.0
     -
     -
     -
     - 30,359 um2
     - scan-reorder-and-slew-eco.rst
   * - flavour ECO with slew rounds on the routed database of 37b2b79 (964 to 106 slew pins at SS)
     - 63d55ac
     - ECO
     - -22.0 (func SS, flow's extraction)
     - -0.112
     - 5.1 ps at SS, 1.4 ps at FF
     -
     -
     - 264 cells swapped, SLVT 22.0%
     - scan-reorder-and-slew-eco.rst
   * - ``make route THREADS=12 ROUTE_ITERATIONS=10`` from an empty build on a slower machine (global routing 7,665 s), stopped in detailed routing's pin access
     - eb98d75
     - global routing
     - -15.3 (SS, after repair)
     -
     - -2.9 ps at FF, 3 endpoints
     - 0
     -
     - 165,157 cells; 1,697,918 um of global route
     - route-eco.rst
   * - ``make grt THREADS=12 ROUTE_ITERATIONS=10`` with the clock stage built by location, on the detail-placed database of eb98d75 (global routing 5,440.9 s)
     - c9a4fa8 (run from 8a3ba58, the same flow files)
     - global routing, after repair
     - -79.1 (SS, after repair; -59.7 before)
     - -1.930
     - -3.0 ps at FF, 2 endpoints (-20.9 ps, 50 endpoints, before repair)
     - 0
     -
     - 1,681,033 um of global route
     - clock-tree-trial.rst
   * - ``make route THREADS=12 ROUTE_ITERATIONS=10`` on the global routing database of the clock stage built by location (10,061.8 s, 29.0 GB)
     - 111f1fe (flow files of c9a4fa8 for these stages)
     - detailed routing
     -
     -
     -
     - 0
     - 0 after iteration 5 (router's count)
     - 1,392,295 um of wire, 1,933,620 vias
     - route-eco.rst
   * - route ECO repair (``make route_eco`` at 1c8c457) on that detailed route (1,744.7 s, 14.7 GB)
     - 1c8c457
     - route ECO, before its detailed route
     - +15.2 (SS, first route's extraction; -92.9 before repair)
     - 0.0 (endpoint TNS in the repair's last line)
     - 44 hold buffers for 50 endpoints
     -
     -
     - 101 cells new or changed; core_clk insertion 250.0 ps at SS
     - route-eco.rst
   * - route ECO detailed route (``make route_eco`` at 1c8c457, 9,230.2 s, 30.1 GB)
     - 1c8c457
     - route ECO
     - +12.3 (SS, flow's extraction)
     - 0.0
     - -0.1 ps at FF, 1 endpoint
     -
     - 0 after iteration 7 (router's count)
     - 1,392,328 um of wire; 20 slew pins over the limit at SS
     - route-eco.rst
   * - clock stage of the RTL of 9d9c5d2 with the replication slack limit (``make grt THREADS=12 ROUTE_ITERATIONS=10``, 768.2 s)
     - 54c96d3 with the RTL of 9d9c5d2 (stage inputs of c7f7392)
     - clock stage
     - +6.3 (SS)
     - 0.0
     - +1.1 ps at FF
     -
     -
     - 150,967 cells at synthesis; 440 copies of 195 registers
     - flow-ports.rst
   * - global routing of that clock stage, incremental routing after each repair (1,081.0 s)
     - 54c96d3 with the RTL of 9d9c5d2
     - global routing, stopped after repair design
     - -56.2 (SS, before repair)
     - -0.998
     - -9.4 ps at FF, 21 endpoints, before repair
     - GRT-0116 in the incremental routing
     -
     -
     - flow-ports.rst
   * - global routing of that clock stage, every net routed again after each repair (``make route_eco_repair``, 6,419.8 s)
     - c7f7392
     - global routing, after repair
     - -1.6 (SS, 1 endpoint)
     - -0.002
     - +1.4 ps at FF
     - 0
     -
     - 1,716,268 um of global route; 944 hold buffers
     - flow-ports.rst
   * - the flow from synthesis again to the final database (``make route_eco_repair``, ``make eco``, ``make final``, ``THREADS=12 ROUTE_ITERATIONS=10``; 4.8 h)
     - c5961fe
     - final; own checks and a partial sign-off (slack, clocks, electrical, routing)
     - +8.7 (SS, flow's timing)
     - 0
     - +0.4 ps at FF; sign-off's slack passes but for the emptied hold row
     - 0
     - 2 router markers (one M2 spacing at the notch); the routing check's first strips 121 and 15 markers
     - 161,279 cells, SLVT 22.3%; core_clk 252.3 ps at SS, port registers within 12.9/13.2 ps; 20 pins over the slew limit at SS
     - flow-ports.rst
   * - the flow from synthesis of the one-beat symbol window mend, with the route ECO's slew step and keep-out (``make final``, ``THREADS=12 ROUTE_ITERATIONS=10``; 4.5 h), then ``make signoff``
     - dfb6ebd, flow of 567f697; sign-off at 6211396
     - final; own checks and sign-off (the checks that ended in this session)
     - +15.2 (SS, flow's timing); sign-off's slack 36 of 36
     - 0
     - +2.4 ps at FF
     - 0
     - 0 router markers; 1 V1.S.2 marker in sign-off's drc
     - 160,910 cells, SLVT 22.4%; core_clk 251.8 ps at SS, one port register 25.2 ps from the mean; 20 clock-gate test enables over the slew limit at FF
     - flow-first-beat.rst
   * - route ECO trial on the first route of dfb6ebd's layout: leaf copies among the sinks at 42 ps, buffers among every far cluster of loads ahead of ``repair_design`` (``make route_eco_repair``, ``make final``, ``THREADS=12 ROUTE_ITERATIONS=10``; stopped in the flavour ECO)
     - dfb6ebd, flow of 58ca706
     - ECO's detailed route
     - -137.5 (SS, after the ECO's detailed route)
     -
     - -42.1 ps at FF, 108 endpoints
     - 0 (41 extra global routing iterations)
     - 0 router markers
     - worst clock pin 47.2 ps at SS (64.5 before); one port register 55.8 ps from the mean at SS; 29 pins over the slew limit, 14 of them new buffer inputs up to 889.2 ps
     - route-eco-slew.rst
   * - route ECO with leaf copies beside their leaf buffers and buffers among far clusters of 6 or more loads, on the same first route (``make final``, ``THREADS=12 ROUTE_ITERATIONS=10``; stopped in the route ECO's global routing)
     - dfb6ebd, flow of b347e12
     - route ECO repair, global routing not ended
     - +17.1 (SS, first route's wires, after setup repair)
     -
     -
     - overflow left after 49 extra iterations; NDR dropped on one clock net
     -
     - 132 leaf copies, 8 far-cluster buffers, 99 hold buffers
     - route-eco-slew.rst
   * - route ECO sessions on the same first route, global routing stopped after 10 extra iterations (a change for the trial only, 6 threads): leaf copies beside their leaf buffers (the flow of b347e12), then buffers among the slow sinks with port registers left on their leaf net
     - dfb6ebd, flows of 370b6c3 with that change
     - route ECO repair
     - +17.1 (SS, first route's wires, after setup repair)
     -
     -
     - copies: overflow left after 10 and again after another 10 iterations, stopped; buffers: 0 after 5
     -
     - copies: 132, 99 hold buffers; buffers: 129, 30 hold buffers
     - route-eco-clock.rst
   * - the route ECO of 254fb5b on the same first route, then the flavour ECO, final and GDS (``make route_eco_repair``, ``make build/flow/6_final.gds``, ``THREADS=12 ROUTE_ITERATIONS=10``), then ``make signoff`` with ``-j 9``
     - dfb6ebd, flow of 254fb5b; sign-off at 254fb5b
     - final; own checks and whole sign-off (SIGNOFF FAIL on three pending rows with nothing under them; open: rtl, drc)
     - +11.7 (SS, flow's timing); sign-off's slack 36 of 36
     - 0
     - +2.2 ps at FF
     - 0 (5 extra iterations)
     - 0 router markers; 1 V1.S.2 marker in sign-off's drc
     - 161,009 cells, SLVT 22.4%; core_clk 253.2 ps at SS, port registers within 14.0 ps of the mean; no pin over the slew limit; power 98.5 mW
     - route-eco-clock.rst
   * - clock ECO trial on the flavour ECO's database of that run: one leaf copy, three nets routed again among the others' wires (``runs/clock_eco_trial.tcl``, 4 threads; stopped)
     - dfb6ebd, flow of 254fb5b
     - detailed routing of the ECO, first iteration
     -
     -
     -
     -
     - 2,762,719 router markers at 30% of the first iteration
     -
     - route-eco-clock.rst
   * - ``make signoff`` on the same build with the pending rows of a32f6bf (``THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"``)
     - dfb6ebd, flow of 254fb5b; sign-off at a32f6bf
     - whole sign-off: SIGNOFF OPEN, 26 checks pass, open: rtl, drc
     - +11.69 (sign-off's setup slack); slack 36 of 36
     - 0
     - +2.2 ps (sign-off's hold slack)
     -
     - 1 V1.S.2 marker (pending row)
     - worst clock pin 58.4 ps at TT; IR drop 0.83%; power 98.5 mW
     - route-eco-clock.rst
