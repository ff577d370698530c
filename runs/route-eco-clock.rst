Route ECO with clock buffers beside the port registers, and its sign-off
=======================================================================

The layout of dfb6ebd (``runs/flow-first-beat.rst``) left three misses that the
route ECO should have mended: 20 clock-gate test enables over the slew limit at
FF, 4 WMRF clock pins over 60 ps at TT, and one port register 25.2 ps from
core_clk's mean at SS. ``runs/route-eco-slew.rst`` reads their causes and a
first trial. This record holds the two ways tried next, the route ECO of
254fb5b on the same first route with the stages after it, the clock pin slew
that it leaves, and ``make signoff`` on its final database.

All runs are on the build of that layout: synthesis to the first detailed route
are those of the run of 567f697, whose stage inputs have the same content at
254fb5b, so make did not run them again.

Two ways on the first route
---------------------------

Each was a session of ``flow/route_eco.tcl`` at 6 threads on ``5_2_route.odb``,
in a worktree of 370b6c3 with one change that was not committed: the global
routing after the repair stopped after 10 extra iterations, kept any overflow
and wrote its guides and a congestion picture.

* Leaf copies beside the leaf buffer, the flow of b347e12 (132 copies, 8
  buffers among far clusters of 6 or more loads, ``repair_design`` 36 buffers in
  30 nets, 15 nets buffered at their drivers, 99 hold buffers). The global
  router had not cleared its overflow after 10 extra iterations. It then dropped
  the double spacing of ``u_seq/u_wmrf/g_row_a[9].g_yzw[2].yzw_clk`` and began
  another 10, which again did not clear it, dropped that of
  ``u_ingest/g_y[5].row_clk`` and began a third round. The session was stopped
  there, with no congestion picture written.
* Buffers among the slow sinks, as in the flow of 567f697, with port registers
  left on their leaf net: 129 buffers, the same 8 far-cluster buffers, 36
  ``repair_design`` buffers and 15 driver buffers, 30 hold buffers. The global
  router cleared its overflow after 5 extra iterations (446 nets routed again,
  no overflow on any layer; 243 cells new or changed).

The second way became 254fb5b. Its stage, run by make at 12 threads, gave a log
identical to the 6-thread session's apart from the changed message and times.

The flow of 254fb5b
-------------------

``make build/flow/6_final.gds THREADS=12 ROUTE_ITERATIONS=10`` at 254fb5b, after
``make route_eco_repair`` with the same settings:

=====================  ============  ===========  =========================================
Stage                  Time (s)      Peak (GB)    Result
=====================  ============  ===========  =========================================
route ECO repair       1,154.0       18.4         129 clock buffers in front of 914 sinks;
                                                  8 buffers among 108 far loads of 8 nets;
                                                  ``repair_design`` 36 buffers in 30 nets;
                                                  15 nets buffered at their drivers; setup
                                                  +17.1 ps at SS after setup repair; 30
                                                  hold buffers; 5 extra global routing
                                                  iterations, no overflow
ECO's detailed route   4,110.7       30.3         0 violations after 8 iterations (67,096,
                                                  14,419, 11,619, 662, 49, 6, 6, 0)
flavour ECO            317.3 + 710.9 13.2         0 slew pins; 47 cells slower for hold;
                                                  SLVT 22.4%
final                  317.9         5.1          setup +11.7 ps at SS, hold +2.2 ps at FF
GDS                    24.9          1.7
=====================  ============  ===========  =========================================

After the ECO's detailed route, with its own extraction::

    after route eco ss: setup 11.7 ps, hold 10.3 ps
    after route eco ff: setup 261.7 ps, hold -4.7 ps
    after route eco: 0 setup and 23 hold endpoints violate

and no pin over the slew limit (``reports/5_3_route_eco_slew.rpt`` is empty).
The flavour ECO mended the 23 hold endpoints in two rounds. The final stage::

    final ss: setup 11.7 ps, hold 12.3 ps
    final ff: setup 260.9 ps, hold 2.2 ps
    final: 0 setup and 0 hold endpoints violate

``runs/chest_routed.png`` is this run's ``6_final.png``.

Clock pin slew after the second route
-------------------------------------

Read on ``5_3_route_eco.odb`` with ``5_3_route_eco.spef`` in OpenROAD
(``slew_max`` of every register clock pin): the worst pin is 62.7 ps at SS, 44
pins are over 45 ps and 11 over 50 ps, of 24,159. The six worst, 55.3 to
62.7 ps, are WMRF port registers
(``u_seq/u_wmrf/g_row_a[11].g_entry[1].g_used.entry[2]``, ``[16]``, ``[11]``,
``[6]``, ``[12]``, ``[9]``) on ``core_clk_leaf_640_clock``: a BUFx12f leaf
buffer at (136, 74) um, 15 loads, 12.8 fF of wire, 32.5 ps at its output and
39.8 ps at its input. The step left them on their leaf net because they are port
registers; it moved two clusters of the net's other sinks to buffers, and the
input of one of those, ``eco_clock_slew639410``, is at 64.7 ps. The next worst
net, ``core_clk_leaf_725_clock``, reaches 51.7 ps.

In a session on the same database, SLVT on the leaf buffer took the worst load
of that net from 64.7 to 62.4 ps, and SLVT on its clock gate as well
(``g_row_a[11].g_entry[1].g_used.u_gate/u_icg``, ICGx3) to 62.3 ps. The slew is
the wire's, so no flavour swap mends it.

A clock ECO on the routed database (``runs/clock_eco_trial.tcl``) moved the 7
loads of that net over 55 ps at SS to a copy of the leaf buffer beside it, and
routed the three touched nets again among the others' wires. The detailed
router's first iteration counted 2,762,719 violations at 30% of the die, with
34 GB in use, as the route ECO's detailed route did when it routed only the
touched nets; the trial was stopped there and wrote no database. The next way to
try is in the route ECO itself: a copy of the leaf buffer beside it for the few
leaf nets whose slow sinks are port registers, and buffers among the others.

V1.S.2
------

The marker is at the same place as on the layout of 567f697, (137.97, 28.72)
um. ``6_final.def`` has a VIA12 at (137.961, 28.701) um on
``core_clk_level_1_0_3_clock``, the clock trunk net that feeds the WMRF diagonal
clock gates: it is the router's access to the CLK pin of
``u_seq/u_wmrf/g_row_a[10].u_diag_gate/u_icg`` (ICGx4DC) from that pin's M1,
with an M2 stub to a VIA23 at x = 138.033 um. The V1 that it is 20.6 nm from is
one of the six V1 shapes of the same CLK pin in the cell's LEF, whose M2 bar
runs one track above. The second route chose the same access again, so the
marker stays until that pin's access changes.

Sign-off
--------

``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 9"`` at
254fb5b, with the pending rows as they stood there; no stage ran again. The
project's own checks (``make own_checks``) pass::

    utilization: 54.8% of 57463.9 um2
    slvt: 36062 of 161009 cells, 22.4%
    core_clk ss: insertion 253.2 ps (233.1 to 297.5), port registers 339 within 14.0 ps of the mean
    core_clk ff: insertion 174.0 ps (151.0 to 207.7), port registers 339 within 14.3 ps of the mean
    fabric_clk ss: insertion 157.8 ps (150.1 to 166.5), port registers 218 within 8.7 ps of the mean
    fabric_clk ff: insertion 98.2 ps (92.9 to 105.6), port registers 218 within 7.4 ps of the mean

with the replicated-register check, the 16 scan chains' shift and the four-state
reset check passing.

The command's checks (times from the start of the run)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  structure    7 of 7 items passed, 73 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  placement    4 of 4 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 417 s
    PASS  gatesim      24 of 24 items passed, 667 s
    OPEN  rtl          5 of 6 items passed, 908 s
            fail registers: 120 of 24415 registers' next states differ from the RTL: u_seq.iss_bc[0], ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 958 s
    PASS  lvs          7 of 7 items passed, 1018 s
    PASS  crossings    9 of 9 items passed, 1075 s
    OPEN  drc          3 of 4 items passed, 1186 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (137.97, 28.72) in chest; stock blocks have none [open: ...]
    PASS  grid         7 of 7 items passed, 1375 s
    FAIL  electrical   13 of 14 items passed, 2348 s
            fail pending/slew/*/FF: nothing fails under the pending row chest:electrical:slew/*/FF: remove the row
    PASS  parasitics   3 of 3 items passed, 2351 s
    PASS  slack        36 of 36 items passed, 2356 s
    PASS  corners      11 of 11 items passed, 2356 s
    PASS  macros       11 of 11 items passed, 2401 s
    PASS  power        4 of 4 items passed, 2564 s
    PASS  constrained  19 of 19 items passed, 3723 s
    PASS  exceptions   3 of 3 items passed, 3724 s
    FAIL  clocks       16 of 17 items passed, 3724 s
            fail pending/slew/*/TT: nothing fails under the pending row chest:clocks:slew/*/TT: remove the row
    PASS  sdc          21 of 21 items passed, 3724 s
    PASS  ir           2 of 2 items passed, 3912 s
    FAIL  routing      6 of 7 items passed, 4460 s
            fail pending/rules/Metal*Spacing/M2: nothing fails under the pending row chest:routing:rules/Metal*Spacing/M2: remove the row
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_window_cycles=903 bench_window_latency=1248 synth_cells=1.5111e+05 die_area_um2=76618 core_area_um2=76314 cell_area_um2=25383 wire_length_um=1.4109e+06 power_mw=98.531 period_ns=0.941 setup_slack_ns=0.01169 hold_slack_ns=0.0022 timed_endpoints=99156 exceptions=26 excepted_endpoints=12
    SIGNOFF FAIL chest (not signed off): 23 passed; failed: routing, clocks, electrical; open: rtl, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure is a pending row with nothing under it: the test-enable slew at
FF, the clock pin slew at TT and the M2 spacing at the notch's west edge are
mended on this layout. So the clock pins are within 60 ps at TT in sign-off's
timing, although the flow's SS reading above puts four of them at 60.1 to
62.7 ps. The two open checks are the rtl ``tool:`` row and the V1.S.2 marker
above. a32f6bf removes the four rows that had nothing under them (the three
above and the clock check's port register row) and gives the V1.S.2 row its
cause.

Then ``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record
-j 10"`` at a32f6bf, on the same build; no stage ran again, and the own checks
passed again::

    PASS  lock 2 of 2, size 2 of 2, bench 16 of 16, structure 7 of 7, design 14 of 14,
          coverage 3 of 3, crossings 9 of 9, equiv 6 of 6, grid 7 of 7, lvs 7 of 7,
          gatesim 24 of 24, mutants 2 of 2, power 4 of 4, placement 4 of 4, ir 2 of 2,
          macros 11 of 11, electrical 13 of 13, parasitics 3 of 3, slack 36 of 36,
          corners 11 of 11, constrained 19 of 19, clocks 16 of 16, exceptions 3 of 3,
          sdc 21 of 21, routing 6 of 6 (4,305 s), goals 3 of 3
    OPEN  rtl          5 of 6 items passed, 877 s
            fail registers: 120 of 24415 registers' next states differ from the RTL: u_seq.iss_bc[0], ... [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 1144 s
            fail rule/V1.S.2: 1 of ... at (137.97, 28.72) in chest; stock blocks have none [open: ...]
    N/A   rebuilt, frozen, antenna, levels, faults; record: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN chest (not signed off): 26 passed; open: rtl, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

From ``build/signoff/full/report.json``: the worst clock pin at TT is 58.381 ps,
``u_seq/u_wmrf/g_row_a[11].g_entry[1].g_used.entry[2]``, the port register
that the flow's SS reading puts at 62.7 ps, so its margin is 1.6 ps; core_clk's
port registers lie within 14.0 ps of the mean at SS, 13.5 ps at TT and 14.3 ps
at FF; static IR drop is 0.83% on VSS (5.8 mV) and 0.68% on VDD (4.8 mV), with
ideal supplies on the M7 pins; power 98.5 mW at TT; setup slack 11.69 ps and
hold slack 2.2 ps. The drc deck ran on 157 of the die's 782 windows, the same
ones in both runs, so V1.S.2 markers in the others are not seen.
