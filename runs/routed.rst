Routed block
============

The flow ran from an empty build folder to detailed routing on two commits, with
12 threads in every stage (``make grt THREADS=12 SYNTH_JOBS=8``, then ``make
route`` with the same settings):

* 3cc08a0, the RTL of 345eb93 with the placement stage's sizing step and the scan
  chains stitched by location;
* 489bb5b, with the WMRF sources change (``wmrf-sources.rst``) and the scan chains
  stitched by clock group (``flow-clock-route.rst``, Chains by clock group).

Both runs used the flow's defaults: setup repair after the clock tree and after
global routing, and hold repair in both stages with a 10 ps margin.

Stages
------

===================  ==========================================  ==========================================
Stage                3cc08a0                                     489bb5b
===================  ==========================================  ==========================================
synthesis            166 s, 176,488 cells, 30,286 um2            244 s, 151,065 cells, 27,667 um2
floorplan, grid      77 s and 123 s                              102 s and 177 s
global placement     363 s, 16 chains of 1,500 or 1,501          581 s, 16 chains of 1,432 to 1,511, 215
                                                                 links between clock groups
replication          266 s                                       212 s
detail placement     125 s, WNS -3.8 ps, TNS -7.3 ps at SS       162 s, WNS -0.3 ps, TNS -0.3 ps at SS
clock stage          948 s, 4.1 GB; 18,320 hold buffers in two   584 s, 3.5 GB; 5,914 hold buffers in one
                     rounds; setup -0.8 ps at SS, hold 6.8 ps    round; setup -12.1 ps at SS, hold 19.9 ps
                     at SS and 2.1 ps at FF                      at SS and 4.6 ps at FF
global routing       1,858 s, 6.2 GB; 205,383 cells, no          1,154 s, 5.3 GB; 163,894 cells, no
                     overflow, 35.8% of resources                overflow, 31.8% of resources
 before repair       setup -117.9 ps at SS, hold -4.2 ps at SS   setup -59.2 ps at SS, hold -6.5 ps at SS
                     and -14.8 ps at FF                          and -7.7 ps at FF
 after repair        setup 0.1 ps, hold 11.6 ps at SS and        setup 0.2 ps, hold 18.9 ps at SS and
                     0.9 ps at FF; 1,568 hold buffers            -0.7 ps at FF (2 endpoints); 547 hold
                                                                 buffers
===================  ==========================================  ==========================================

Slack after the clock stage is on placement parasitics, and after global routing
on the global routes' parasitics. The grouped scan chains took the hold buffers
from 19,888 to 6,461 over both stages, and with the WMRF change the block has
41,489 cells fewer after global routing.

``make clock_check`` on each clock stage's database (placement parasitics)::

    3cc08a0  core_clk ss: insertion 485.2 ps (446.0 to 550.2), port registers 312 within 33.3 ps of the mean
             core_clk ff: insertion 313.1 ps (289.9 to 351.0), port registers 312 within 34.3 ps of the mean
             fabric_clk ss: insertion 238.3 ps, port registers 222 within 13.3 ps of the mean
    489bb5b  core_clk ss: insertion 445.9 ps (423.3 to 499.7), port registers 312 within 34.9 ps of the mean
             core_clk ff: insertion 286.1 ps (266.7 to 332.8), port registers 312 within 39.1 ps of the mean
             fabric_clk ss: insertion 220.8 ps, port registers 222 within 17.0 ps of the mean

Both fail the check on the copies of ``u_out/spare_valid`` (30 ps window) and on
the insertion delay (300 ps). The leaf buffer of those registers sits 75 um from
its driver at the west edge (Chains by clock group).

Detailed routing
----------------

On 3cc08a0, pin access took 7.7 minutes, and the router's memory grew to 22.9 GB by
20% of the first iteration and then leveled off. The iterations went as follows::

    iteration 0   35.8 min   102,678 violations   peak 30.7 GB
    iteration 1   36.0 min    25,333 violations   peak 32.5 GB
    iteration 2   43.3 min    22,492 violations   (beside the other run's first iteration)

The third iteration barely reduced the count, so that run was stopped in its fourth
iteration to give the machine to the run of 489bb5b, which is the RTL that
stands.

On 489bb5b detailed routing ran with ``ROUTE_ITERATIONS=2``, which stops the
router after its third iteration (0 to 2), to bound the stage at under two hours::

    make route THREADS=12 SYNTH_JOBS=8 ROUTE_ITERATIONS=2

    pin access    6.6 min
    iteration 0   30.9 min   95,983 violations   peak 29.0 GB
    iteration 1   38.1 min   27,735 violations   peak 30.7 GB
    iteration 2   32.7 min   24,390 violations
    stage         6,697 s, peak 31.4 GB; 847,254 filler cells

The violations left, by layer (the router's own table)::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0      0    544      0    302      0     43      0     11      0
    EOL              0   1203      0    406      0    374      0     52      0     11      0      0
    Metal Spacing   97    388      0   1931      0   1626      0    303      0     49      0      2
    NS Metal         0      0      0      0      0     16      0      2      0      0      0      0
    Recheck         15    554      0    359      0     39      0      1      0      0      0      0
    Rect Only        0      0      0      0      0   3178      0   1426      0     32      0      0
    Short            0   1128     50    801     14    615      7     92      2     42      1      1
    eolKeepOut       0   5178      0   1248      0   1900      0    271      0     76      0      0

The wire is 1,464,666 um long, with 2,014,573 vias, and nothing on M1, M8 or M9.
The count fell by a factor of 3.5 in the first iteration and by 12% in each of
the next two on both commits. With the clock trunks at double width the later
iterations would not have cleared it in a useful time; with the trunks at the
minimum width (7f1a17c) the fourth iteration took the count from 14,867 to
1,118 and the eleventh left 35 (``routed-eco.rst``). Most violations are end-of-line keep-outs and spacing
on M2 to M4, and the Rect Only rule on M4 and M5. Their nets and places were not
traced in this run.

Final stage and GDS
-------------------

``make final`` took 431 s and the GDS 39 s (329 MB). On the final stage's own
extraction (``extract_parasitics`` with the platform's rules, one SPEF read for
each corner)::

    final ss: setup -102.1 ps, hold -17.5 ps
    final ff: setup 221.4 ps, hold -50.0 ps
    final: 197 setup and 586 hold endpoints violate

Setup and hold were met on the global routes' parasitics, so the routed wires,
their detours round the violations and the shorts account for the difference.
Reading the SPEF back warned of instances not found under the names that the
clock stage's balancing buffers take (``u_icg_balance*``), so some of their nets
may lack parasitics in this report. Timing was not repaired after detailed
routing.

Own checks
----------

``make own_checks`` on the final database, beside the sign-off run:

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
floorplan check            outline 337.824 x 226.800 um, 56.1% of the L used, SLVT
                           22.1% of 163,894 cells; then it stops with an error at the
                           notch test of routed wires, because ``dbWire getBBox``
                           returns a type that Tcl can't use, so the check fails
clock skew and insertion   core_clk at SS 440.0 ps (394.0 to 531.6), port registers
                           within 17.0 ps, at FF 284.8 ps, within 21.1 ps;
                           fabric_clk 214.4 ps and 135.5 ps, within 15.3 and 6.7 ps;
                           fails on the insertion delay (limit 300 ps)
replicated registers       288 registers, 248 with better slack
scan shift, 200 MHz        16 of 16 chains, two and four states, 766 s
four-state reset           6 of 6 control outputs known after reset, 142 s
=========================  ==========================================================

The clock figures use the final stage's SPEF. The floorplan check ran on placed
databases only until now, and so never reached a routed wire.

Whole sign-off run
------------------

``signoff run signoff/chest.toml --record -j 6`` ran on the final database and GDS
of 489bb5b from a checkout of 5ab124a, whose RTL, SDC and configuration are those
of 489bb5b and whose pending list followed the earlier, stopped run. It took
6,710 s (1 hour 52 minutes) beside the flow's own runs, and wrote
``runs/signoff.csv``. The verdict line::

    SIGNOFF FAIL chest (not signed off): 12 passed; failed: macros, power, ir, corners, parasitics,
    sdc, constrained, exceptions, goals, record; open: rtl, routing, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The ten checks that failed did so only on pending rows under which nothing
failed, and those rows are gone from ``signoff/pending``. The seven open checks:

===========  ====================================================================
Check        Worst figures
===========  ====================================================================
slack        setup -102.1 ps in func at SS, 195 of 49,738 endpoints, TNS
             -4.06 ns; setup met at TT and FF and in shift. Hold -15.5 ps at SS
             (``scan_in[2]`` to a scan input), -24.0 ps at TT (26 endpoints) and
             -50.0 ps at FF (607 endpoints, -7.05 ns in all), the same in both
             modes
clocks       core_clk port registers up to 83.9 ps from the mean at SS (limit
             47.1 ps, 3 of 344 registers), 78.3 ps at TT, 77.4 ps at FF; 17 clock
             pins over 60 ps of slew at TT, the worst 125.1 ps at a copy of
             ``u_cdc/bus_select_q[1]``
electrical   1,528 pins over the slew limit at SS (460 at TT, 426 at FF), the
             worst the 230 loads of ``scan_mode`` at 3.37 ns; 163 ports meet logic
             with no buffer
routing      2,423 shorts and 23,284 violations in 37 rules, the largest
             end-of-line keep-out on M2 (5,178), Rect Only on M4 (3,164),
             spacing on M3 (1,927); no open net
drc          18 of 21 rules fail in 157 of 782 windows, as in the stopped run
lvs          904 shorts, VDD to VSS among them
rtl          34 of 174 outputs, 16,507 of 22,013 register next states and 22 of
             830 macro inputs differ over random cycles
===========  ====================================================================

Figures of the passing checks: power 106.2 mW on the workload in func at TT
(internal 59.2 mW, switching 27.6 mW, leakage 1.3 mW, macros 36.0 mW), static drop 0.93% on VDD and 1.08% on VSS (7.56 mV,
limit 3%) with ideal supplies on the M7 pins, 99,848 timed endpoints, 26
exceptions covering 1,280 endpoints, die 76,618 um2, cells 26,153 um2, wire
1,464,670 um. The power and drop of the fakerams rest on their Liberty views
and are estimates.

Causes, as read from the reports:

* The Rect Only, bend and even-width rules (M4.AUX.3, M4.W.3, M5.AUX.3 and the
  like on M6 and M7) sit on clock trunk nets. The trunks' non-default rule
  doubled the width, and the deck bans widths at an even multiple of the
  minimum; about 7,400 of the router's 24,390 violations were on clock nets.
* ``scan_mode`` and ``scan_en`` are held by case analysis in the flow's SDC, so
  ``repair_design`` passed over them: ``scan_mode`` drove its 230 loads on one
  net, and the scan enable tree's leaves took on the copies that replication
  added.
* The 163 ports without a buffer, the AHB inputs among them, show that the flow
  had no port buffering.
* The slack misses come from the routed wires, with no repair after detailed
  routing, and from detours round the router's violations.
* The rtl check pairs registers by name and function. Synthesis names the flops
  of register arrays by their index in one flat vector, where the check's own
  read of the RTL names them by word and bit; it recodes five state machines;
  it merges equal registers; and replication adds 634 copies. Both the check's
  pairing and these causes were read on copies of the databases after global
  placement and replication with ``signoff run --only rtl`` on a scratch
  configuration. At global placement, before replication, naming arrays by
  word and bit and keeping the state machines' encoding took the unpaired
  registers from 406 RTL and 192 netlist registers to 387 and 228, the
  differing registers from 1,361 to 721 and the differing outputs from 34 to
  none. After replication 16,402 registers still differ, and renaming the
  copies changes nothing.
