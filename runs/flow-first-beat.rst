Flow run of the one-beat symbol window mend
===========================================

The RTL of dfb6ebd pairs a held pilot window at every symbol window's first
beat, also one that carries ``last``, and drops it when its symbol window fails
framing there. It was laid out from synthesis in a new build folder, with the
flow of 567f697 (the flow of c5961fe with the route ECO's slew step and the
keep-out of the ECO's detailed route, below), ``make final THREADS=12
ROUTE_ITERATIONS=10``, started at dfb6ebd and moved to 567f697 before global
routing ended. Only the route ECO's two scripts changed between the two commits,
and both stages ran after the move.

=====================  ============  ===========  =========================================
Stage                  Time (s)      Peak (GB)    Result
=====================  ============  ===========  =========================================
synthesis              196.5         1.4
floorplan              63.1          1.8          cells 23,635 um2, 51.4% of the L
power grid             123.2         2.0
global placement       444.4         2.7
replication            251.1         2.1          188 registers keep their copies, 96 left
detail placement       314.3         2.3
clock stage            587.5         3.3          setup +4.8 ps at SS, hold +5.2 ps at FF
global routing         1,721.6       5.1          setup -12.7 ps at SS (1 endpoint), hold
                                                  -2.4 ps at FF (1 endpoint), no overflow
detailed routing       4,963.5       29.6         0 violations after iteration 10
route ECO repair       1,213.6       16.6         setup -17.5 to +17.1 ps at SS; 13 nets
                                                  buffered by the slew step
ECO's detailed route   4,748.0       30.9         0 violations
flavour ECO            333.3 + 857.9 15.0         9 swaps; 20 pins over the slew limit left
final                  343.4         5.1          setup +15.2 ps at SS, hold +2.4 ps at FF
GDS                    25.2          1.7
=====================  ============  ===========  =========================================

The whole flow took 4.5 hours. Global routing took 1,722 s against 6,420 s in
the run of c5961fe on the same machine, with the same three full routings.

Route ECO
---------

The route ECO measured core_clk at 279.2 ps of mean insertion at SS on the first
route's wires, and 251.4 ps after its 102 tree cells above the gate level went to
SLVT. Its ``repair_design`` found 31 slew violations and inserted 39 buffers. The
slew step of 567f697 then read the extracted slews against 288 ps and buffered
13 nets at their drivers::

    [INFO RSZ-0034] Found 31 slew violations.
    [INFO RSZ-0038] Inserted 39 buffers in 31 nets.
    slew: 13 nets over 288 ps at ss after repair_design buffered at their drivers

None of the WMRF pins of c5961fe is over the limit after the second route. Twenty
other pins are: the test enables (``SE``) of 20 WMRF clock gates, at up to
330.0 ps at SS after the ECO's detailed route. They hang on ``net9403``, 40 loads
over 81 um, driven by ``wire9420``, a BUFx16f that the route ECO's
``repair_design`` inserted. Its net had no extracted wire when the slew step read
the slews, so the step could not judge it. The flavour ECO swapped it to SLVT
and found nothing more to swap::

    slew round 1: 20 pins over the limit, 1 drivers swapped
    slew round 2: 20 pins over the limit, 1 drivers swapped
    slew round 3: 20 pins over the limit, 0 drivers swapped

The ECO's detailed route ended with no violation, against the M2 spacing at the
notch's south-west corner in the run of c5961fe, with M2, M3 and M5 to M7 kept
out of the margin along the notch's west edge while it routed.

The final stage's timing::

    final ss: setup 15.2 ps, hold 15.6 ps
    final ff: setup 265.0 ps, hold 2.4 ps
    final: 0 setup and 0 hold endpoints violate

``runs/chest_routed.png`` is this run's ``6_final.png``
(``scripts/layout_picture.py``).

Sign-off
--------

``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"``
on this build, in a worktree at 6211396, whose stage inputs are those of 567f697,
so no stage ran again. The project's own checks:

- floorplan check: pass; utilization 54.7% of the L, SLVT 36,063 of 160,910 cells
  (22.4%).
- replicated-register check: pass (188 registers, 187 with better slack after
  replication, 96 undone).
- scan shift: all 16 chains pass (526 s); four-state reset check: 6 of 6 (71 s).
- clock check: fails on one port register::

    core_clk ss: insertion 251.8 ps (233.1 to 300.1), port registers 339 within 25.2 ps of the mean
    FAIL: core_clk at ss: port register u_seq/u_wmrf/g_row_a[7].g_entry[4].g_used.entry[43]$_DFF_P_/CLK is 25.2 ps from the mean, limit 20.0
    core_clk ff: insertion 172.9 ps (149.0 to 209.8), port registers 339 within 14.1 ps of the mean
    fabric_clk ss: insertion 157.5 ps (150.0 to 166.7), port registers 218 within 9.2 ps of the mean
    fabric_clk ff: insertion 98.0 ps (92.9 to 105.7), port registers 218 within 7.7 ps of the mean

  The route ECO had measured the gate of that register 5.4 ps from the mean on the
  first route's wires; its cause has not been read.

The command's checks, as they ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  structure    7 of 7 items passed, 88 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  gatesim      24 of 24 items passed, 611 s
    PASS  mutants      2 of 2 items passed, 683 s
    OPEN  rtl          5 of 6 items passed, 748 s
    PASS  placement    4 of 4 items passed, 1176 s
    PASS  crossings    9 of 9 items passed, 1513 s
    PASS  grid         7 of 7 items passed, 1587 s
    FAIL  electrical   11 of 14 items passed, 2289 s
            fail slew/func/FF: 20 pins over; worst u_seq/u_wmrf/g_row_a[11].g_entry[2].g_used.u_gate/u_icg/SE 0.3281 ns (at most 0.32), ...
            fail slew/shift/FF: 20 pins over; ...
            fail pending/slew/*/SS: nothing fails under the pending row chest:electrical:slew/*/SS: remove the row
    PASS  parasitics   3 of 3 items passed, 2292 s
    PASS  slack        36 of 36 items passed, 2297 s
    PASS  corners      11 of 11 items passed, 2297 s
    FAIL  drc          3 of 4 items passed, 2600 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (137.97, 28.72) in chest; stock blocks have none

Later in the same run::

    PASS  lvs          7 of 7 items passed, 3242 s
    PASS  constrained  19 of 19 items passed, 3869 s
    PASS  exceptions   3 of 3 items passed, 3869 s
    FAIL  clocks       14 of 16 items passed, 3869 s
            fail slew/func/TT: 66.991 ps (at most 60), u_seq/u_wmrf/g_row_a[7].g_entry[0].g_used.entry[30]$_DFF_P_/CLK; 4 of 24153 pins over
            fail slew/shift/TT: 66.991 ps (at most 60), ...; 4 of 24153 pins over
    PASS  sdc          21 of 21 items passed, 3869 s
    PASS  macros       11 of 11 items passed, 3876 s

The run was then stopped, about 4,000 s after it began, with routing (three of its strips done),
power, ir, levels, goals, faults and record not ended, so no record was written.

gatesim simulates the routed netlist of this run with the bench's twelve runs,
among them the framing run with its first-beat part, so the mend is simulated at
gate level. slack passes every item: setup and hold are met at SS and FF in both
modes. The rtl check leaves 120 next states unproved, all behind the 48 copies of
``u_seq/g_sel``, the figure that ``runs/rtl-pairing.rst`` found on the trial
replication database with the 200 ps slack limit (the ``tool:`` row). The slew
pins are those of the route ECO above: at FF in sign-off's timing, where the
flow's timing had them at SS. The V1.S.2 marker lies over the clock gate
``u_seq/u_wmrf/g_row_a[10].u_diag_gate/u_icg`` (ICGx4DC), where the router's
last iterations reported no violation; which two vias it joins has not been read.

Pending rows follow this run: the slew row is keyed to FF, and rows for the
V1.S.2 marker, the clock pin slew at TT and the clock check are added.
