make signoff from a clean clone
===============================

8b7c52d, with the route ECO written before extraction
-----------------------------------------------------

Run: ``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"``
in a worktree at 8b7c52d, in the build folder of 41c65ff. Synthesis to detailed
routing had inputs of the same content there and did not run again. The route
ECO, the flavour ECO, the final stage and the GDS ran, then the own checks beside
the whole sign-off. This is the first complete run of the route ECO with its
database written before extraction (ebe70fe), the setup repair before hold
(61fc797) and resized cells left free in the legalization (ef48ae8), and of the
flavour ECO with the launching-register swap (436f4bd). Beside it ran global
routing sessions at 3 threads on the clock stage's database and, after the
flavour ECO, a session of that stage on a copy of its inputs
(``runs/route-eco.rst``).

Stages (elapsed, from the stage logs): route ECO 5,983 s (peak 43.9 GB; the
second detailed route 70 min, 3 violations), flavour ECO 374 s and 1,041 s, final
stage 344 s. Wall time 3 h 45 min (13,496 s); exit status 2.

The route ECO put 2 delay buffers in front of clock gates and moved the sinks over
50 ps of clock slew to new buffers, then ``repair_design`` added 24 buffers and
resized 2 cells, and the setup repair at a 15 ps margin resized 33 cells (9
upsized, 24 to a faster flavour) and swapped 1 pin. On the first route's wires
setup at SS went to +16.1 ps. Hold repair added 116 buffers, 183 cells were
legalized and ``check_placement`` passed. After the second route and extraction,
setup is +15.3 ps at SS and hold -7.3 ps at FF at 10 endpoints. The flavour ECO
swapped 16 cells (6 for slew, 12 for hold, 11 of them launching registers) and
left hold at FF at -0.5 ps at 2 endpoints, with 4 paths that have no cell to slow.

Whole sign-off, ``signoff run signoff/chest.toml --record -j 10`` (routing, the
slowest check, took 5,681 s): SIGNOFF FAIL, 22 checks pass; failed: drc, lvs;
open: rtl, routing, slack.

- drc and lvs fail only on their pending rows, which this run leaves with nothing
  under them ("nothing fails under the pending row chest:drc: remove the row"):
  no DRC marker in the judged rules (157 windows sampled), and the GDS's metal
  and vias trace to the cells' pins. The rows are removed in f27b2f9.
- routing is open: 3 spacings to the notch's obstruction, ``Metal Spacing/M4:
  net119`` at (168.882, 118.572) and (168.882, 150.108) and ``Metal
  Spacing/M2: u_ingest/_0143_`` at (168.906, 114.093). No wire lacks a patch.
- slack is open: hold at FF misses by 4.6 ps from ``scan_in[1]`` to the SI of
  ``u_seq/u_wmrf/g_cb[1].g_row[9].g_used.buffer[2]`` and by 0.2 ps from
  ``u_ingest/sym_in_data[6]`` to ``u_ingest/s1_sym[94]``, in func and in shift.
  Setup is met at SS (+15.3 ps), TT (+154.8 ps) and FF, and hold at SS
  (+8.2 ps) and TT (+2.6 ps). The flow's own timing gives -0.5 ps for the first
  path, because sign-off takes the input's clock from a register's arrival
  (262.9 ps) where the flow's SDC gives 266.9 ps.
- clocks pass, 16 of 16 (port skew 26.9 ps against 47.05 ps, clock pin slew
  47.5 ps), and electrical, 13 of 13.
- rtl is open on its ``tool:`` row, with 17,624 of 24,170 register next states
  differing, as on 89678f9.
- figures (``build/signoff/full/report.json``): power 106.1 mW at TT on the
  workload (internal 59.2, switching 27.5, leakage 1.4, macros 36.0 mW, an
  estimate); IR drop 1.04% (7.3 mV); 165,179 cells placed; wire 1.40 m; 3 router
  violations; mutants 29 of 30 and 19 of 20 in control logic; bench window 903
  cycles, latency 1,248 cycles; core_clk arrival 436.2 ps at SS, 338.7 ps at TT
  and 283.1 ps at FF.

Own checks: floorplan pass (utilization 56.5%, SLVT 22.2%, 165,179 cells),
replicated registers pass, scan shift and four-state reset pass. The clock check
fails: core_clk insertion 436.2 ps at SS against 300 ps, and the port register
``u_seq/u_wmrf/g_cb[1].g_row[9].g_used.buffer[2]`` 26.9 ps from the mean at SS
and 24.0 ps at FF against 20 ps. That register is the one that misses hold: its
clock comes late and its scan input comes from a port. fabric_clk is at
213.3 ps and 9.8 ps.

The layout picture ``runs/chest_routed.png`` is the final stage's
``6_final.png`` of this run, written by ``scripts/layout_picture.py``.

``make views THREADS=2`` on this run's final database, in a worktree at f27b2f9
(the view scripts of 8b7c52d), ended with "views check passes" in 873 s.

``signoff run signoff/chest.toml --release -j 12 --out build/signoff/release``
on this run's build, from a worktree at f27b2f9 beside the locked limits, took
6,167 s: SIGNOFF FAIL, 26 checks pass (lock, drc, lvs, record and the rest);
failed: rtl, routing, slack, which a release run fails rather than lists as open.

41c65ff, with the route ECO
---------------------------

Run: ``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"``
in a worktree at 41c65ff. The pending list of 8cdb584 and the run records of
7d20ca7 were committed there before sign-off started; neither changes a flow
script. The build folder held a copy of the
stage databases of 89678f9. Synthesis to the clock stage have inputs of the same
content there, so make did not run them again. Global routing ran again, because a
comment in ``flow/route.tcl`` had changed since 89678f9, and wrote a database
identical byte for byte to that of 89678f9. Detailed routing ran again in
4,831 s (4 violations). Then the route ECO (6,073 s, peak 42.5 GB), the flavour
ECO (672 s), the final stage and the GDS, and the own checks beside the whole
sign-off. Beside sign-off ran ``.ci/run`` in a clean clone of 42b3ef5 and
``make views`` on this run's final database.

The route ECO stage (``runs/route-eco.rst``) put 2 delay buffers in front of the
pilot clock gate, 9 clock buffers among sinks over 50 ps of slew at SS, 24
buffers and 2 resizes by ``repair_design`` and 116 hold buffers, and routed the
block in detail again. The flavour ECO then swapped 13 cells.

Wall time 3 h 23 min (12,193 s) from the start of the route ECO (make was started
again after the first version of the stage was stopped); exit status 2. Whole
sign-off, ``signoff run signoff/chest.toml --record -j 10`` (routing,
the slowest check, took 4,830 s): SIGNOFF FAIL, 22 checks pass; failed: drc,
lvs; open: rtl, routing, slack.

- clocks pass, 16 of 16: the port skew of ``core_clk`` and the clock pin slew
  at TT, which failed on 89678f9, are met.
- electrical passes, 13 of 13: no pin over the slew limit.
- slack is open on its pending row: setup misses in func at SS by 2.3 ps at one
  endpoint (``u_seq/p_target[3]`` to ``u_seq/iss_bc[11]``); hold misses at FF by
  3.6 ps at 3 endpoints in func and in shift (``u_cdc/bus_select_q[1]`` to the SI
  of ``u_cdc/bus_wdata_q[28]``, 4.3 ps in all). SS and TT hold are met.
- drc and lvs fail, with no pending row: 26 M2 wires, vias or pins of the
  database are missing from the GDS, and in the sampled windows of the deck the
  GDS has 47,618 V1.M2.EN.2, 4,818 M3.S.6, 1,022 M2.S.6, 20 V1.S.3 and 6 M4.S.2
  markers, where 89678f9 had none. The route ECO wrote its database after
  extraction, and extraction rewrites the router's wires: in a session on the
  detailed-routed database of this run, the wire entries of all nets went from
  9,028,767 before ``extract_parasitics`` to 1,677,913 after it. The final stage
  already writes its database before extraction for that reason. ebe70fe writes
  the route ECO's database before extraction too; it has not been run yet.
- routing is open, and its row no longer covers it: besides the 3 M4 spacings of
  net119 at the notch's keep-out, the check finds 23,137 corner spacings on M2 to
  M7 and end-of-line rules on M3 and M4, with the note "no wire has a patch:
  extract_parasitics drops them, so write the database and the DEF before it".
  They share the cause of the drc and lvs failures.
- rtl is open on its ``tool:`` row, with 17,624 of 24,170 register next states
  differing as before.
- figures (``build/signoff/full/report.json``): power 106.1 mW at TT on the
  workload (internal 59.2, switching 27.5, leakage 1.4, macros 36.0 mW, an
  estimate); IR drop 1.04% (7.3 mV); 165,179 cells placed; wire 1.40 m; mutants
  29 of 30 and 19 of 20 in control logic; bench window 903 cycles, latency 1,248
  cycles.

Own checks: floorplan pass (utilization 56.5%, SLVT 22.2%, 165,179 cells),
replicated registers pass (248 registers, 243 with better slack), scan shift and
four-state reset pass. The clock check fails: core_clk insertion 436.6 ps at SS
against 300 ps, and a port register (``u_interp/g_mac[1].g_part[1].total[2]``)
25.7 ps from the mean at SS against 20 ps (19.2 ps at FF); fabric_clk 212.7 ps
and 9.6 ps.

``make views`` on this run's final database (``make views BUILD=... VIEWS=...``
from 42b3ef5) ended with "views check passes" in 570 s.

89678f9
-------

Run: ``git clone`` of 89678f9 into an empty folder, ``build`` linked to an empty
folder, then ``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"``.
Beside it ran analysis sessions at two threads on older databases and, once the
GDS was written, ``make views`` on this run's final database. Wall time
4 h 11 min (15,076 s); exit status 2 (the verdict is FAIL, and the own checks fail on the clock tree).

89678f9 routes for the first time the pin placement of 88dba5e (edge pins on
tracks clear of the M5 straps) together with one M4 pitch between stacked SRAMs
(``runs/sram-pin-access.rst``), the wire RC calibrated on the extraction of
37b2b79 with repair margins after global routing (``runs/wire-rc.rst``), scan
chains reordered by location in detail placement, slew rounds in the flavour ECO
(``runs/scan-reorder-and-slew-eco.rst``) and replication undone where it did not
pay (``runs/replication-undo.rst``). The RTL differs from 37b2b79 only in its
assertions, which wait for the first core reset; synthesis gives 150,959 cells
against 150,994.

Stages (elapsed, from the stage logs): synthesis 166 s (150,959 cells), floorplan
56 s, grid 115 s, global placement 360 s, replication 198 s (248 registers keep
their copies, 38 are left as they were), detail placement 234 s (scan links
81.6 mm to 55.3 mm, the longest 128.1 um to 86.8 um), clock 392 s, global
routing 2,397 s (no overflow), detailed routing 4,603 s (peak 30.7 GB), ECO 348 s
and 1,085 s, final stage 299 s, GDS 27 s.

========================================  ==============  ==============
Figure                                    37b2b79         89678f9
========================================  ==============  ==============
setup at SS, global routes, repaired      -28.2 ps        -28.4 ps
hold at FF, global routes, repaired       0.1 ps          -5.9 ps
setup at SS, extracted, before the ECO    -74.1 ps        -32.4 ps
router violations after 10 iterations     22              4
pins over the slew limit at SS, routed    964             28
setup at SS after the flavour ECO         -22.0 ps        +0.7 ps
hold at SS / FF after the flavour ECO     +5.1 / +1.4 ps  -3.0 / -4.4 ps
pins over the slew limit after the ECO    not measured    2
cells swapped by the flavour ECO          129             38
SLVT share, final                         21.9%           22.2%
========================================  ==============  ==============

The calibrated estimate on the global routes (-28.4 ps) came within 4 ps of the
extraction (-32.4 ps), where the kit's values had been 46 ps optimistic. The
setup repair after global routing reached +20 ps; the last incremental global
route, after 1,256 hold buffers for 1,201 endpoints within the 10 ps hold margin,
gave two nets in ``u_seq/g_lane[0]`` detours (59.9 to 135.7 um and 98.0 to
140.8 um) and took the stage to -28.4 ps; no hold buffer lies on those paths.
Setup repair after that route, or a smaller hold margin at that stage, is the
next change. The ECO met setup with 11 swaps and the slew limit on all but 2
pins, but its flavour swaps leave 17 hold endpoints: register-to-register paths
into the ``u_wmrf`` yzw registers and ``u_ingest``, and ``scan_in`` ports in
func mode, which have no cell with setup slack to slow. They need hold buffers
on the routed database.

The four router violations are two places, each reported twice, where net119's
M4 ends 0.061 um from the notch's keep-out at its west edge (168.851 to 168.912,
at y 117.60 and 143.76), against 0.072 um to the wide obstruction. The edge-pin
and SRAM pin classes of 37b2b79 are gone.

Whole sign-off, ``signoff run signoff/chest.toml --record -j 10`` (routing, the
slowest check, ended at 4,764 s): SIGNOFF FAIL, 20 checks pass.

- failed: drc and lvs, each only on its pending row, which nothing matched: both
  pass every item. The rows are removed.
- open, on the pending list:

  - slack: setup met at SS, TT and FF in both modes (+0.7 ps in func at SS).
    Hold misses at 17 endpoints at FF (worst -7.0 ps, ``scan_in[0]`` to the SI
    of a ``u_wmrf`` diagonal register in func mode), 3 at SS (-3.0 ps) and 1 at
    TT (-1.2 ps), the same in shift.
  - routing: the two M4 spacings of net119 to the notch's keep-out, above.
  - clocks: core_clk port skew 58.6 ps at SS against 47.05 ps (98 of 344 port
    registers over, the worst ``u_ingest/pilot_in_data[96]`` 58.6 ps early);
    21 clock pins over 60 ps of slew at TT, the worst 170.8 ps at
    ``u_cdc/bus_select_q[1]`` copy 1, behind the cloned gate of ``u_cdc``,
    which the flat name did not mend.
  - electrical: 2 pins over the 320 ps slew limit at SS (333 ps at
    ``u_ingest/pilot_in_data[86]`` D), none at TT or FF.
  - rtl: outputs and macro inputs pass; 17,626 of 24,171 register next states
    differ. Run again with the configuration of 8254c47, which also holds the
    scan inputs: 17,624 of 24,170 (``signoff run signoff/chest.toml --only rtl
    -j 1``). ``make rtl_synth`` on this run's synthesized netlist passes 6 of 6.

- figures (``build/signoff/full/report.json``): power 106.1 mW at TT on the
  workload (internal 59.2, switching 27.5, leakage 1.4, macros 36.0 mW, an
  estimate); IR drop 1.04% (7.3 mV), ideal supplies on the M7 pins; 150,959
  cells at synthesis, 165,028 placed; wire 1.40 m; mutants 29 of 30 and 19 of 20
  in control logic; coverage 99.2% of lines and 98.1% of branches; gatesim 24 of
  24.

Own checks (``make own_checks`` inside ``make signoff``, with the scripts of
89678f9): floorplan pass (utilization 56.5%, SLVT 22.2%, 16 chains of 1,440 to
1,509 flops), scan shift and four-state reset pass, replicated registers pass
(248 registers, 243 with better slack). The clock check fails: core_clk
insertion 436.2 ps at SS against 300 ps, and its port registers within 58.6 ps of
the mean at SS and 35.1 ps at FF against 20 ps; fabric_clk 213.3 ps and 9.9 ps.

``make views`` on this run's final database (``make views THREADS=2`` in the
clone) ended with "views check passes", the timing models within the check's 5 ps
and 25 ps of the block at each port.

37b2b79
-------

Run: ``git clone`` of 37b2b79 into an empty folder, ``build`` linked to an empty
folder, then ``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 6"``.
Beside it ran a CI run, bench and mutant runs at two jobs, a flow trial to global
routing at three threads, and for 40 minutes a post-route repair trial (below).
Wall time 4 h 19 min (15,542 s); exit status 2 (the verdict is FAIL, and the own
checks fail on the clock tree).

37b2b79 changes ``chest_ahb`` after the RTL freeze, for the gatesim failure of the
earlier run: a hold of a transfer during the internal fabric reset now ends after
three cycles of reset, so a response register that powers up holding a transfer
no longer keeps ``ahb_hreadyout``, and with it ``ahb_hready``, low through the
reset (Sedona-CHEST interface, section AHB responses). With Verilator's random
start values, the bench run ``test=ahb_reset`` failed for 4 of 300 seeds on the
RTL before the change, with the earlier run's line "fabric in reset:
ahb_hreadyout 0 ahb_hresp 0", and for none of 300 after it. That was a probe,
built from the bench check's own command line and run with
``+verilator+rand+reset+2``; it is not a project check.

Stages (elapsed, from the stage logs): synthesis 156 s (150,994 cells), floorplan
71 s, grid 120 s, global placement 280 s, replication 176 s, detail placement 87 s,
clock 475 s, global routing 3,292 s, detailed routing 4,707 s (peak 30.6 GB),
ECO 362 s and 444 s, final stage 285 s, GDS 26 s. Global routing ran beside the
trial and took twice as long as in the earlier run.

========================================  ==============  ==============
Figure                                    9ada867         37b2b79
========================================  ==============  ==============
setup at SS, global routes, repaired      -13.8 ps        -28.2 ps
hold at FF, global routes, repaired       5.9 ps          0.1 ps
router violations after 10 iterations     18              22
setup at SS after the flavour ECO         -27.5 ps        -22.0 ps
cells swapped by the flavour ECO          153             129
SLVT share, final                         22.1%           21.9%
========================================  ==============  ==============

Whole sign-off, ``signoff run signoff/chest.toml --record -j 6`` (routing, the
slowest check, ended at 5,031 s): SIGNOFF FAIL, 19 checks pass.

- failed: gatesim and lvs. gatesim passes all its 24 runs, the twelve bench runs
  on the synthesized and on the final netlist from three random starts and from
  all ones; it fails only because the pending list still held its row, which is
  now removed. LVS finds one short, VSS to ``sym_window[1]``: the pin on the
  notch's south edge and the router's M5 wire from it meet the end of a VSS
  strap (M5 at 211.153, 113.141). It is on the pending list now.
- open, on the pending list:

  - slack: setup -22.0 ps in func at SS (22 endpoints, TNS -0.147 ns), the worst
    ``u_seq/bk_k[0]`` to ``u_seq/g_sel[10]`` copy 1; met at TT and FF and in
    shift. Hold met in both modes: +2.1 ps at SS, +8.1 ps at TT, +1.4 ps at FF.
  - routing: 20 router violations. Sixteen are M5 pins on the south edge beside
    the ends of VSS straps (``ahb_hsize[2]``, ``ahb_hwdata[15]``,
    ``ahb_hwdata[25]``, ``ahb_hrdata[14]``, ``ahb_hrdata[24]``, ``scan_in[6]``),
    one is the short above, three are M4 pins beside SRAMs (``est_rdata0[0]``,
    ``est_rdata1[0]``, ``prof_rdata1[0]``), and two are spacings to cell
    obstructions on M2 and M4.
  - drc: 2 markers of M5.S.2 at ``ahb_hrdata[24]`` (135.56, 0.23) and 2 of
    M5.AUX.3 at the short (211.15, 113.15).
  - clocks: 3 clock pins over 60 ps of slew at TT (116.9 ps at
    ``u_cdc/bus_select_q[1]`` copy 1) behind the cloned gate of ``u_cdc``; port
    skew passes (39.6 ps).
  - electrical: 965 pins over 320 ps of slew at SS (worst 512 ps, the scan input
    of ``u_seq/g_sel[28]`` copy 1), 40 at TT and 40 at FF.
  - rtl: 21 of 174 outputs, 17,910 of 24,196 register next states and 22 of 830
    macro inputs differ over random cycles.

- figures (``build/signoff/full/report.json``): power 106.9 mW at TT (macros
  35.9 mW, an estimate); IR drop 1.45% (10.2 mV), ideal supplies on the M7 pins;
  die 337.824 x 226.800 um, bounding box 76,618 um2; 166,358 placed cells; wire
  1.49 m; mutants 28 of 30 and 19 of 20 in control logic (survivors 14, 23 and
  94); coverage 99.1% of lines and 97.9% of branches.

Own checks (``make own_checks`` inside ``make signoff``): floorplan pass
(utilization 56.5% of the 57,464 um2 L, SLVT 21.9%, 16 chains of 1,440 to 1,505
flops), scan shift (84 s) and four-state reset (six control outputs known) pass,
replicated registers pass (285, 243 with better slack). The clock check fails:
core_clk insertion 471.7 ps at SS against 300 ps, and its port registers within
39.6 ps of the mean at SS and 37.0 ps at FF against 30 ps.

Sixteen of the router violations, the short, the LVS failure and both DRC classes
lie at edge pins beside the grid. 88dba5e places the pins on clear tracks and
makes the floorplan check fail such a pin (257 pins fail it on the grid of
37b2b79). Taken to global routing at three threads, that placement gave setup
-1.9 ps at SS and hold +9.3 ps at FF after repair, against -28.2 and +0.1 ps here,
and core_clk insertion on the global routes 461.5 ps against 500.5 ps. It has not
been routed. The earlier trial's 717.6 ps of latency did not recur.

Mutant 14 survived this run's bench. The bench of 7c549fd takes a transfer in the
first cycle after sixteen fabric resets of 5 to 8 cycles and catches it (29 of 30,
``signoff --only mutants,coverage -j 2`` on that commit).

Post-route repair trial
~~~~~~~~~~~~~~~~~~~~~~~

A stage that sizes and buffers on this run's routed database was tried at three
threads and stopped in its detailed routing, which took 30 GB beside the
sign-off run. On the extracted wires (setup -74.1 ps at SS, 993 pins over the
slew limit), ``repair_design`` with a 10% margin inserted 467 buffers and resized
45 cells on 308 nets, and ``repair_timing`` then reached only -25.1 ps, against
-22.0 ps from the flavour ECO. Its hold repair ran on wire-load estimates
(EST-0027), since the edits had dropped the extracted parasitics, and inserted
312 buffers that the extracted wires did not call for. The trial is not in the
flow. On this run's global routes, 62 pins already miss the slew limit, and
``repair_design`` with a 20% margin there left 22, which it did not buffer:
twenty OA21 inputs in ``u_wmrf``, five to a net (one net is driven by a NAND2x1
and has a load 75 um from the other four), and the enables of the ``u_cdc``
clock gate and its clone. The worst pins before that repair included scan links
between clock groups, which it mended.

9ada867
-------

Run: ``git clone`` of 9ada867 into an empty folder, ``build`` linked to an empty
folder, then ``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 6"``.
A flow trial at three threads ran beside it for part of the time. Wall time
4 h 10 min 43 s; exit status 2 (the sign-off verdict is FAIL, and the own checks fail on
insertion delay).

Stages (elapsed, from the stage logs): synthesis 148 s (151,130 cells), floorplan
44 s, grid 105 s, global placement 289 s, replication 141 s, detail placement
152 s, clock 324 s, global routing 1,570 s (no overflow; after repair setup
-13.8 ps at SS, hold 5.9 ps at FF), detailed routing 6,320 s (peak 31.2 GB,
18 violations left after ten iterations), ECO 605 s and 304 s, final stage 243 s.

ECO (``build/flow/5_3_eco.log``): 153 cells changed flavour, 143 for setup and 10
for hold; setup at SS from the routed database's figure to -27.5 ps, hold at FF
-2.7 ps on the stage's own extraction; SLVT 22.1% of the cells.

Whole sign-off, ``signoff run signoff/chest.toml --record -j 6``: SIGNOFF FAIL,
20 checks pass.

- failed: gatesim and lvs. LVS passes all its items; it fails only because the
  pending list still held a row for it, which is now removed. gatesim fails on
  the final netlist from random start states 2 and 3 in all twelve bench runs
  ("fabric in reset: ahb_hreadyout 0 ahb_hresp 0" from core cycle 12, then
  "ahb_hreadyout low with no transfer in its data phase"). The synthesized
  netlist passes. Reading ``chest_ahb``: during reset a response register that
  holds DEFER keeps it while ``ahb_hready`` is low, and in the bench
  ``ahb_hready`` follows ``ahb_hreadyout``, which is low in DEFER; a register that
  powers up as DEFER therefore stalls the port through the fabric reset. The
  73db71a netlist passed with the same seeds, since its random start values fell
  elsewhere. This is an RTL fault at power-up; it is not fixed here.
- open, on the pending list:

  - slack: setup -27.5 ps in func at SS (8 endpoints, TNS -0.083 ns); met at TT
    and FF and in shift. Hold met in both modes at SS (+23.5 ps), TT (+12.8 ps)
    and FF (+1.8 ps).
  - routing: 18 router violations, at AHB pins on M5 beside VSS straps on the
    south edge and at three SRAM pins. No short.
  - drc: 2 markers of M5.S.2 at ahb_hrdata[24] (135.56, 0.23).
  - clocks: 8 clock pins over 60 ps of slew at TT (138.9 ps) behind the cloned
    gate of ``u_cdc``; port skew 35.9 ps passes.
  - electrical: 800 pins over 320 ps of slew at SS (worst 694 ps), 71 at TT,
    44 at FF.
  - rtl: 21 of 174 outputs and 17,506 of 24,213 register next states differ over
    random cycles.

- figures (``build/signoff/full/report.json``): power 105.9 mW at TT (macros
  36.0 mW, an estimate); IR drop 1.49% (10.4 mV), ideal supplies on the M7 pins;
  die 337.824 x 226.800 um, bounding box 76,618 um2; 165,228 placed cells.

Own checks (``make own_checks`` inside ``make signoff``): floorplan pass
(utilization 56.3% of the 57,464 um2 L, SLVT 22.1%), scan shift and four-state
reset pass, replicated registers pass; the clock check fails on insertion,
417.9 ps at SS against 300 ps.

Not landed with that run: a pin placement that keeps M4 and M5 pins clear
of the grid's rails and straps, with a floorplan check for it, and flat names for
the clock gates that the clock stage clones. They were run to global routing
only, at three threads, where core_clk latency at a WMRF register read 717.6 ps
against 485.6 ps in this run and hold at FF after repair -28.0 ps; the cause was
not found.
