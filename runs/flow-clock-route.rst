Clock trees and routing
=======================

The clock, global-route and detailed-route stages (``flow/clock.tcl``,
``flow/route.tcl``) were first tried on the 309,000-cell netlist of e672222 and
then run on the detail-placed database of 88a0de8 (224,800 cells at synthesis,
placed WNS -304.0 ps at SS). Both netlists miss setup by far, so setup repair
was left out (``SETUP_REPAIR=0``) and hold was repaired in the clock stage only
(``ROUTE_HOLD_REPAIR=0``). The purpose was to learn whether the block routes at
its size on this 48 GB machine, how long each stage takes and what fails.

Netlist of 88a0de8
------------------

::

    make cts THREADS=8 SETUP_REPAIR=0                           (flow of c381f3a)
    make -o build/flow/4_1_cts.odb -o build/flow/3_3_detail_place.odb clock_check THREADS=2
    make grt THREADS=8 SETUP_REPAIR=0 ROUTE_HOLD_REPAIR=0
    make route THREADS=8 SETUP_REPAIR=0 ROUTE_HOLD_REPAIR=0     (stopped at 10% of the first iteration)
    BUILD=build/flow STEP=detail LD_PRELOAD=.../libjemalloc.so.2 openroad -threads 8 -exit flow/route.tcl
                                                                (the same, with jemalloc; stopped likewise)

==================  =======  ========  ============  =============================================
Stage               Threads  Run time  Peak memory   Result
==================  =======  ========  ============  =============================================
4_1 cts             8        1,881 s   4.6 GB        16,680 hold buffers; setup -350.9 ps at SS,
                                                     hold -105.8 ps at SS and -82.3 ps at FF
5_1 grt             8        2,381 s   7.4 GB        no overflow after the router's extra
                                                     iterations (16.6 min of routing); setup
                                                     -376.7 ps, hold -116.7 ps at SS, -93.5 at FF
5_2 route           8        stopped   20.7 GB       1 GB for each percent of the first
                                                     iteration; stopped at 10% (twice)
==================  =======  ========  ============  =============================================

Clock tree
~~~~~~~~~~

The tree builder made one tree for the 218 clock gates and the macros' pins and
one for the 9,888 free registers of the core clock. The gate-balancing loop of
the clock file did not settle in its four rounds::

    balance core_clk round 0: mean 538.8 ps, 72 gates early, 113 late
    balance core_clk round 3: mean 542.9 ps, 63 gates early, 4 late
    balance: 294 delay buffers in front of clock gates, 189 gates moved up a level

``make clock_check`` on the clock stage's database (placement parasitics)::

    core_clk ss: insertion 553.9 ps (483.2 to 639.0), port registers 312 within 19.2 ps of the mean
    FAIL: core_clk at ss: insertion 553.9 ps, limit 300.0
    core_clk ff: insertion 360.4 ps (319.3 to 412.0), port registers 312 within 19.3 ps of the mean
    fabric_clk ss: insertion 207.9 ps (195.7 to 222.0), port registers 223 within 14.1 ps of the mean
    fabric_clk ff: insertion 127.0 ps (117.4 to 138.9), port registers 223 within 11.9 ps of the mean

The port registers stay inside the 30 ps window. The insertion delay misses the
300 ps that the port budgets were derived with (Sedona-CHEST architecture,
Ports), which costs the port paths about 13 ps more of late derate than
planned.

Where the insertion delay comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reading of the tree of 88a0de8 at SS, with trials of the clock file in a
scratch folder (placement parasitics, before hold repair):

* The tree builder puts the 218 clock gates on a tree of their own (four
  levels) and the 9,888 free registers on a register tree ten buffers deep
  (leaf clusters of ten, 643 leaves, about 350 ps). Its latency balancing then
  pads every branch to the slowest gated group (``u_seq`` ``copy_clk`` with
  1,632 flops, the interpolator's product, word and sum gates): 84 delay buffers
  of about 25 ps, six at the root of the register tree and up to eleven in front
  of one WMRF entry gate (gate at 577 ps, its flops at 657 ps).
* The balancing loop of the clock file made the spread larger: gates moved up
  a level piled onto upper nets (one with 64 loads and a 95 ps slew), and the
  loop measured without fresh parasitics.
* 12,744 of the 24,575 links of the scan chains join flops of different clock
  groups, so every offset between groups is also a hold path on a scan input.

=================================================  ===============================  ============
Trial                                              core_clk at SS, mean (range)     FF mean
=================================================  ===============================  ============
builder options of c381f3a, no balancing loop      539.0 (416.0 to 632.2)           351.1
clusters of 24 within 60 um, ``-balance_levels``   527.3 (413.1 to 665.5)           345.4
``-no_insertion_delay``, clusters of 30, 60 um     384.0 (free registers)           263.6
the same with SLVT clock buffers                   341.0 (free registers)           250.1
=================================================  ===============================  ============

With ``-no_insertion_delay`` the gates become plain sinks and their registers
arrive later than the free ones. With that and a loop that taps late gates higher up the tree,
a full clock stage reached 419.4 ps of insertion at SS and 25,351 hold buffers,
but its port registers lay 61.3 ps from the mean at SS (54.6 at FF), outside the
30 ps window, so it is not in the flow. Its loop could not measure the tap nets,
because ``insert_buffer`` after a change by odb stops with ``EST-0104`` once
parasitics are estimated. Next: one balancing round a session on a written
database, SLVT clock buffers (about 40 ps), and chains stitched by clock group
before location, which needs a new global placement.

Hold
~~~~

The worst hold paths end on scan inputs of WMRF entries, each behind a clock
gate of its own, launched from free registers that the chain stitching put
before them. At SS the entry's clock arrived 195 ps after the launching
register's (640.7 against 445.9 ps), and one round of ``repair_timing -hold``
stopped with ``RSZ-0064`` after one buffer on such a path. A second round on the
clock stage's database (a scratch run, not kept) inserted another 15,886 buffers
and left no hold miss at either corner (+11.5 ps at SS, +10.0 ps at FF), with
setup unchanged. The clock file now repairs hold in up to three rounds. Some
32,500 hold buffers on 225,000 cells point at the tree, not the repair: the
gated branches of the WMRF arrive late against the free registers.

Global routing
~~~~~~~~~~~~~~

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1235935        872466           70.59%             0 /  0 /  0
    M3             2191442       1331577           60.76%             0 /  0 /  0
    M4             1878956       1071469           57.02%             0 /  0 /  0
    M5             1883364        577057           30.64%             0 /  0 /  0
    M6             1284619        523688           40.77%             0 /  0 /  0
    M7             1298094         82956            6.39%             0 /  0 /  0
    Total          9772410       4459213           45.63%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3040283 um

Electrical repair on the routes' parasitics fixed 296 slew violations with 532
buffers and 49 resized cells, which also took setup at SS from -455.8 to
-376.7 ps. The congestion picture (``scripts/congestion_picture.py``, from the
guides) shows the stage-2 cluster west of the notch's corner as the only dense
region:

.. image:: chest_congestion.png

Detailed routing
~~~~~~~~~~~~~~~~

Detailed routing started twice from the global routes with 8 threads, once
with the system's allocator and once with jemalloc preloaded, to see whether
the growth that stopped the first trial came from fragmentation. In both runs
pin access took about 27 minutes at 4.7 to 4.9 GB, and the first iteration then
grew by about 1 GB a minute with no violation::

    allocator   start of iteration 0   at 10% of iteration 0
    glibc       9.3 GB                 18.3 GB after 9.5 min ("Completing 10% with 0 violations")
    jemalloc    7.1 GB                 17.5 GB after 8.7 min ("Completing 10% with 0 violations")

About 1 GB for every percent of the first iteration, with either allocator,
means well over 100 GB for the iteration, against the 48 GB of this machine.
Both runs were stopped soon after 10%. The growth does not come from violations
or from the allocator. It follows the routed part of the block, and the
figure of 19 GB for a flat block of 59,000 cells on this kit (the sign-off
command's notes for ASAP7) scales to the same order at 243,000 cells. The block
does not route on this machine at this size, and the cell count must fall to
about 100,000 (after the clock stage and hold repair) before detailed routing
can run.

That extrapolation did not hold. A whole run on the netlist of 3cc08a0 (205,383
cells after global routing, 12 threads) grew to 22.9 GB by 20% of the first
iteration and then leveled off, with a peak of 32.5 GB over three iterations
(``routed.rst``).

Netlist of 5a924bd
------------------

The clock stage with its hold rounds (flow of 0d71ce2) ran on the detail-placed
database of 5a924bd (181,895 cells at synthesis, placed WNS -361.0 ps)::

    make cts BUILD=build/next THREADS=4 SETUP_REPAIR=0
    make -o build/next/4_1_cts.odb -o build/next/3_3_detail_place.odb clock_check BUILD=build/next THREADS=2

It took 2,104 s and 4.0 GB. The first round of hold repair inserted 13,399
buffers and stopped at -82.6 ps on the pilot and symbol input registers, and the
second inserted 10,945 and reached the 10 ps margin, input registers included::

    hold round 0: worst -82.6 ps
    hold round 1: worst 10.0 ps
    cts ss: setup -404.6 ps, hold 10.0 ps
    cts ff: setup 123.7 ps, hold -12.5 ps

The legalization after the repair moved cells, which left -12.5 ps at FF. The
tree::

    core_clk ss: insertion 491.6 ps (433.0 to 540.6), port registers 312 within 23.8 ps of the mean
    FAIL: core_clk at ss: insertion 491.6 ps, limit 300.0
    core_clk ff: insertion 318.4 ps (273.4 to 365.6), port registers 312 within 24.4 ps of the mean
    fabric_clk ss: insertion 216.4 ps (206.0 to 233.7), port registers 222 within 10.4 ps of the mean
    fabric_clk ff: insertion 134.6 ps (126.5 to 142.0), port registers 222 within 8.1 ps of the mean

The smaller netlist took 62 ps off the insertion delay and 48 ps off the spread
at SS against 88a0de8, and the port registers stay inside their 30 ps. Hold still
costs 24,344 buffers, 13% of the cells.

Global routing of the same database (``make grt BUILD=build/next THREADS=4
SETUP_REPAIR=0 ROUTE_HOLD_REPAIR=0``) took 1,490 s and 6.1 GB, 11.7 minutes of
it routing, with no overflow and 35% of the resources (M2 56%, M3 48%, M4 45%,
M7 3%) and 2,167,911 um of wire. On the routes' parasitics, before and after
electrical repair (186 buffers on 101 nets with slew misses)::

    global route ss: setup -492.0 ps, hold -6.0 ps
    global route ff: setup 62.3 ps, hold -12.6 ps
    repaired ss: setup -438.5 ps, hold -19.2 ps
    repaired ff: setup 119.9 ps, hold -17.0 ps
    repaired: 662 setup and 87 hold endpoints violate

Hold on the routes' parasitics is now within 20 ps of the margin at both
corners, against -117 ps on 88a0de8 after one round of repair.

Netlist of 345eb93
------------------

The clock and global-route stages of the same files ran on the detail-placed
database of 345eb93 as the worktree run of ``runs/select-fanout.rst`` left it
(``repair_design`` alone, WNS -120.0 ps), with ``openroad -threads 8`` on
``flow/clock.tcl`` and ``flow/route.tcl`` (``STEP=global``), ``SETUP_REPAIR=0``
and ``ROUTE_HOLD_REPAIR=0``::

    hold round 0: worst -83.6 ps
    hold round 1: worst 10.0 ps
    cts ss: setup -188.5 ps, hold 8.7 ps
    cts ff: setup 190.6 ps, hold -15.3 ps
    global route ss: setup -221.0 ps, hold -0.1 ps
    repaired ss: setup -153.4 ps, hold -0.1 ps
    repaired ff: setup 194.8 ps, hold -9.1 ps
    repaired: 244 setup and 46 hold endpoints violate

The clock stage took 1,643 s with 23,059 hold buffers, and global routing 1,332 s
(10.7 minutes of routing) with no overflow, 36% of the resources and 2,153,510 um
of wire. The sizing step of the placement stage was not in this database, and
setup was not repaired after the tree.

Chains by clock group
---------------------

Stitched by location alone, 11,365 of the 23,996 links of the scan chains joined
flops of different clock groups (a clock gate, or the free register tree of a
clock). Each such link is a hold path between two branches of the tree, which
the builder and the balancing loop keep only within some 40 ps of each other.
``flow/scan.tcl`` now orders the flops by clock group first, the groups along a
serpentine over their centres and the flops of a group along the serpentine over
row bands. A cut between chains moves to the nearest change of group within 2%
of a chain's length. Synchronizer stages, the fabric flops inside the last chain
and the lockup latches stay as they were. The stitching stops with an error on a
chain outside 5% of an even share or on one that starts or ends on a fabric flop,
and both errors were seen on bad inputs (0.2 instead of 0.02 for the reach of a
cut, and 400 chains) on the floorplan's database with the flops at random places.
The chain table has a column of group changes.

The synthesized netlist of 3cc08a0 was placed again with the new stitching. The
comparison is the clock stage of the same netlist with the flow of 3cc08a0
(``THREADS=12``, setup repair on). The old stitching, run again on the trial's
global placement, gave exactly the comparison's chain table::

    make -o build/flow/1_synth.v place THREADS=4 SYNTH_JOBS=4
    make -o build/flow/3_3_detail_place.odb cts THREADS=4 SETUP_REPAIR=0
    make -o build/flow/4_1_cts.odb -o build/flow/3_3_detail_place.odb clock_check THREADS=4
    make scan_sim GATE_INPUT=build/flow/3_3_detail_place.odb THREADS=2
    make -o build/flow/3_3_detail_place.odb check THREADS=2

    scan: 24012 flops in 16 chains, 2 lockup latches, see build/flow/reports/scan_chains.tsv
    scan: 228 clock groups, 220 links between groups, at most 30 in a chain
    hold round 0: worst 10.0 ps
    scan_sim: 16 passed, 0 failed
    scan: 16 chains of 1501 1485 1516 1501 1501 1501 1500 1501 1507 1488 1488 1544 1500 1464 1509 1506 flops
    check_floorplan: pass

The floorplan check walks every chain for its lockup latches, synchronizer
stages, ends and lengths, and finds every scan flop in a chain.

The clock stage was also run with setup repair, as the comparison was, and with
the tree of SLVT buffers described below, each by ``openroad -threads 4`` on its own copy
of the detail-placed database. Hold figures are those of ``repair_timing -hold``
and of the clock stage's last lines, the tree's those of ``make clock_check``.

==============================  ===================  ===================  ===================  ===================
Figure                          chains by location   by clock group, no   by clock group,      by clock group,
                                                     setup repair         setup repair         SLVT, setup repair
==============================  ===================  ===================  ===================  ===================
links between groups            11,365               220                  220                  220
most in one chain               1,157                30                   30                   30
chain lengths                   1,500 to 1,501       1,464 to 1,544       1,464 to 1,544       1,464 to 1,544
scan wire, flop to flop         78,273 um            86,775 um            86,775 um            86,775 um
placed WNS, TNS at SS           -3.8 ps, -7.3 ps     -3.8 ps, -9.0 ps     -3.8 ps, -9.0 ps     -3.8 ps, -9.0 ps
hold endpoints, first round     13,085               3,895                3,896                3,385
hold TNS before repair          -131.9 ns            -60.7 ns             -60.7 ns             -54.9 ns
hold buffers by round           9,177 and 9,143      7,396                5,258                4,692
setup, hold at SS               -0.8 ps, 6.8 ps      -86.9 ps, 14.3 ps    -0.1 ps, 14.3 ps     -0.2 ps, 11.4 ps
hold at FF                      2.1 ps               6.8 ps               6.8 ps               -23.8 ps
core_clk at SS                  485.2 (446.0 to      485.6 (446.0 to      485.6 (446.0 to      441.8 (407.3 to
                                550.2)               537.2)               537.2)               486.4)
core_clk at FF                  313.1 (289.9 to      313.3 (289.8 to      313.3 (289.8 to      305.9 (279.2 to
                                351.0)               365.1)               365.1)               356.6)
port registers, SS and FF       33.3 ps, 34.3 ps     45.0 ps, 45.5 ps     45.0 ps, 45.5 ps     26.9 ps, 30.6 ps
fabric_clk at SS                238.3                238.3                238.3                210.0
clock stage                     948 s, 12 threads    551 s, 4 threads     791 s, 4 threads     771 s, 4 threads
==============================  ===================  ===================  ===================  ===================

Insertion delays are in ps, port registers give the worst distance from the
mean arrival, and the scan wire is the Manhattan distance between consecutive
flops in the global placement. One hold round now reaches the 10 ps margin, and
the hold buffers fall from 18,320 to 5,258 with setup repair on in both. The SLVT
tree without setup repair took 6,814 hold buffers and ended at -71.1 ps of setup
at SS, with the same hold and tree figures as with it. The
worst first-round endpoint is the D input of ``u_ingest/sym_in_data[6]`` in
every run. The scan shift simulation passed on all 16 chains of the
detail-placed database and of the SLVT clock stage's database without setup
repair.

The port registers of ``u_out`` (``est_inverted``, ``spare_valid``) sit 45 ps
after the mean in the grouped run, against 33.3 ps in the comparison, and both
miss the 30 ps window. Their leaf buffer ``clkbuf_leaf_107_core_clk_regs`` sits
at the west edge beside them, 75 um from the buffer that drives it, so its input
sees a 133 ps slew and the stage takes 76 ps at SS against 25 to 35 ps for each
buffer above it.

SLVT clock buffers
~~~~~~~~~~~~~~~~~~

A trial made the root, tree and leaf buffers of both trees SLVT. It is not in
the flow, because of the hold miss at FF and the unsettled balancing below. It took 43.8 ps
off the insertion delay of core_clk at SS (7.4 ps at FF) and 28.3 ps off
fabric_clk, and raises the SLVT share from 22.4% to 23.9% of the cells, against
the 28% bound. The delay buffers of the balancing loop stay LVT. The balancing
loop no longer settles in its four rounds::

    balance core_clk round 3: mean 437.8 ps, 53 gates early, 30 late

Hold after the legalization that follows the repair is -23.8 ps at FF, on the
interpolator's product to sum registers (``u_interp/product_side[62]`` to
``sum_side[62]``), whose clock pins see 277.8 and 361.1 ps in that path. The hold repair after
global routing should take it, which was not run. A further clock stage with
``-dont_use_dummy_load`` on the SLVT tree (the builder had inserted 532 dummy
loads in one tree) gave 440.3 ps at SS with the port registers within 24.2 ps
at SS and 28.5 ps at FF, 6,777 hold buffers and -22.8 ps of hold at FF on the
same registers. It is a single sample of a
difference of a few picoseconds, so the option is not in the flow.

The clock stage named each SRAM's clock buffer and its net alike
(``u_wgt_ram0_u_macro_clock``), which Verilator rejects, so the scan simulation
failed on any database after the clock stage. The buffer now has a suffix of its
own (``_clock_buffer``). The scan simulation passed on the earlier clock stage's
database with those six nets renamed, and on the SLVT clock stage's database as
written.

Global routing and the hold repair on its parasitics, detailed routing, the
four-state reset simulation, the early sign-off run and the scan simulation of
the setup-repaired databases were not run on this trial.

Far leaves
----------

On the clock stage of 489bb5b the port registers of ``u_out`` arrived 34.9 ps
after the mean at SS and 39.1 ps at FF. Their leaf buffer is one of three leaves
87 to 93 um west of ``clkbuf_6_16_0_core_clk_regs``, which also drives two
nearer leaves and the clock buffers of ``u_wgt_ram0`` and ``u_wgt_ram1``. The far
leaves see a slew of 103 to 122 ps at their input, against a median of 32 ps
over the 2,058 leaves, and all their registers arrive 24 to 40 ps late. The
branch of ``clkbuf_6_21_0_core_clk_regs`` has the same shape. At SS::

    before   clkbuf_6_16_0_core_clk_regs/Y        34.5  424.3
             clkbuf_leaf_115_core_clk_regs/A      38.0  462.2   (slew 118.7)
             u_out/spare_valid$_SDFF_PP0__copy3   515.6
    after    clkbuf_6_16_0_core_clk_regs_far/Y    39.8  439.8
             clkbuf_leaf_115_core_clk_regs/A       9.3  449.1   (slew 40.4)
             u_out/spare_valid$_SDFF_PP0__copy3   488.9

The clock stage now moves every sink beyond 30 um of such a driver to a copy of
the driver placed at the median of those sinks, where at least two far leaves
arrive more than the balancing tolerance (12 ps) behind the mean. On the
detail-placed database of 489bb5b two drivers qualify. Other fixes were measured
on a copy of the clock stage's database and left out, because the worst port
register stayed further from the mean (SS and FF): a repeater among the far
sinks (37.9 and 31.9 ps) or midway (46.1 and 41.4 ps), the leaf moved to within
40 um of its driver (23.3 and 31.5 ps), and the driver moved to the median of its
sinks (18.7 and 20.8 ps, with two other leaves 31 ps late).

The whole clock stage with the step, on the detail-placed database of 489bb5b
(``openroad -threads 4 flow/clock.tcl``, then ``scripts/clock_skew.tcl``)::

    far leaves of clkbuf_6_16_0_core_clk_regs: 7 sinks 50.7 ps late, moved to a copy at (33.5, 151.9)
    far leaves of clkbuf_6_21_0_core_clk_regs: 9 sinks 28.8 ps late, moved to a copy at (38.6, 211.0)
    core_clk ss: insertion 446.0 ps (423.3 to 499.7), port registers 312 within 11.0 ps of the mean
    core_clk ff: insertion 286.1 ps (266.7 to 332.8), port registers 312 within 15.1 ps of the mean
    fabric_clk ss: insertion 220.8 ps (203.8 to 240.1), port registers 222 within 17.0 ps of the mean

===========================  ==================  ==================
Figure                       489bb5b, 12 threads  with the step, 4 threads
===========================  ==================  ==================
port registers, SS and FF    34.9 ps, 39.1 ps    11.0 ps, 15.1 ps
core_clk insertion at SS     445.9 ps            446.0 ps
hold buffers                 5,914               7,142
setup at SS                  -12.1 ps            1.6 ps
hold at SS and FF            19.9 ps, 4.6 ps     21.6 ps, 4.6 ps
===========================  ==================  ==================

The thread counts differ, so part of the difference in hold buffers may come
from that. The 30 um reach and the two-leaf minimum were chosen on this one
database, and the long wire now hangs on the driver's own input net, whose other
loads arrive about 2 ps later. The RAM clock buffers still join the tree after it
is built. Global and detailed routing were not run with the step.

Netlist of e672222 (first trial)
--------------------------------

The earlier trial used a version of the same files that had no clock-gate
balancing and no hold rounds. It built a tree of about 498 ps insertion at SS
with 13,604 hold buffers in 45 minutes, routed globally without overflow in 46
minutes (40% of the resources), and found that hold repair on global-route
parasitics manages about 20 endpoints a minute. Its detailed routing took 45
minutes of pin access and then grew by about 1 GB a minute in the first
iteration with no violation (``Completing 10% with 0 violations``, 22.5 GB)
until it was stopped at 25.3 GB. The clock check on that trial's
detail-placed database, which has no tree, failed as it must::

    FAIL: 9851 register and ram clock pins hang on the port net of core_clk, so it has no tree
    FAIL: 60 register and ram clock pins hang on the port net of fabric_clk, so it has no tree

Not run
-------

* Setup repair at any stage, and hold repair on global-route parasitics.
* Detailed routing past 10% of its first iteration, fill, antenna checks on
  routed wires, the final stage, the GDS, the shift mode and the whole sign-off
  run, all of which need a routed database.
