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
