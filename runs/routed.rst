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
the next two on both commits, so the router's later iterations alone will not
clear it in a useful time. Most violations are end-of-line keep-outs and spacing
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

``signoff run signoff/chest.toml --record`` started on the final database and GDS
of 489bb5b at 18:41, beside the own checks. The configuration and pending list
were those of 489bb5b. The checks that had reported 40 minutes in, when this record was written (the
run was stopped soon after):

=============  =======  ==============================================================
Check          Verdict  Figures and lines
=============  =======  ==============================================================
lock           PASS
design         PASS     14 of 14 items
size           PASS     151,065 cells at synthesis
bench          PASS     16 of 16 items; window 903 cycles, latency 1,248
coverage       PASS
mutants        PASS     survivors 14, 23, 94 and 109, as before
structure      FAIL     7 of 8: nothing fails under the pending row, which is now
                        removed (two lockup latches and ``ahb_htrans[0]`` listed)
antenna        FAIL     nothing fails under the pending row; the kit has no
                        antenna rules
placement      FAIL     4 of 5: nothing fails under the pending row
equiv          FAIL     6 of 7: nothing fails under the pending row; compared with
                        ``scan_en`` = 0
crossings      FAIL     9 of 10: nothing fails under the pending row
gatesim        FAIL     24 of 25: nothing fails under the pending row; the bench
                        passes on the final netlist
drc            OPEN     3 of 21 rules; 157 of 782 windows
lvs            OPEN     6 of 7: 904 shorts
rtl            OPEN     3 of 6: outputs, registers and macro inputs differ from
                        the RTL over random cycles
grid           FAIL     7 of 8: nothing fails under the pending row
=============  =======  ==============================================================

The seven FAIL lines are pending rows that the routed database made untrue, and
those rows are gone from ``signoff/pending``. The DRC lines::

    fail rule/M4.AUX.3: 1031 of 'M4 may not bend' at (83.30, 34.13) in chest, ...
    fail rule/M4.S.1: 342 of 'Min. vertical spacing between M4 : 24nm' ...
    fail rule/M4.S.2: 378 of 'Min. horizontal spacing between M4 : 40nm' ...
    fail rule/M4.W.3: 1029 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    fail rule/M5.AUX.3: 427 of 'M5 may not bend' at (167.71, 91.24) in chest, ...
    note: 93788 markers lie in 18 rules that stock blocks break too, and are not judged

and the LVS line::

    fail shorts: 904 shorts: ahb_hrdata[25] to u_ahb/_0057_, VDD to VSS to bus_wdata[26] to
         clknet_0_u_ingest/g_y[1].row_clk, ...
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins

The rtl check compares the final netlist with the RTL by proof and then over
random cycles::

    fail outputs: 34 of 174 outputs differ from the RTL: ahb_hreadyout, ahb_hresp, ahb_hrdata[2], ...
    fail registers: 16507 of 22013 registers' next states differ from the RTL: u_ahb.cdm_group_q, ...
    fail macros: 22 of 830 macro inputs differ from the RTL: u_wgt_ram1.u_macro/addr_in[0], ...
    note: compared only with scan_en = 0
    note: 2662 registers of the RTL have no partner: u_seq.sym_q[0][22], u_seq.sym_q[0][21], ...
    note: 2836 registers of the final netlist have no partner: g_arb[0].u_arb.done_q, ..., scan_lockup_15_0, ...

The same run proves the final netlist equal to the synthesized one (equiv) and
passes the bench on both netlists from random starts and from all ones
(gatesim). Why the registers do not pair, and whether the unpaired ones explain
the differences, was not read in this run.

Static timing runs one mode and corner at a time, each in one thread. The shift
mode at TT had finished (setup 624.5 ps, hold -24.0 ps) and the functional mode
at TT was running. Timing at SS and FF in both modes, macros,
routing, power, ir, corners, parasitics, clocks, electrical, sdc, constrained,
exceptions, goals and record had not reported, so the run has no verdict, and
``runs/signoff.csv`` was not written.
