Sedona-CHEST integration notes
==============================

The modem top places two copies of ``chest``, one per carrier, from one netlist.
Each copy is delivered as GDS, LEF, Liberty, the scan-inserted netlist, SPEF, the
SDC of both modes and the run table. The port list and the register map are in
the interface description. This note covers what the top must provide and what
it must allow for.

Streams
-------

The extractor sends every window as 12 pilot beats and 12 symbol beats, each with
the window's index. A carrier of 273 PRBs has 136 full windows per DMRS symbol and
one PRB left over. The extractor sends the last window of each symbol as PRBs 271
and 272, so that every window has 12 pilot REs, and the equalizer takes only the
REs of PRB 272 from that window.

The equalizer must use ``est_window`` to place each window's estimates. A window
can be missing from the estimate stream after a framing error, a pairing discard
or a core reset, and later windows keep their own indices.

The extractor must keep counting windows across a core reset of ``chest``. After
the reset the block discards the older of two mismatched windows, so one or two
windows are lost and the streams pair again without help from the top.

Outline and pins
----------------

The block is an L: a box of 337.824 x 226.800 um less its north-east quarter,
which the modem uses for the FFT buffer and the DMRS extractor. The outline was
fixed at the RTL freeze and does not change between runs.

==============================  ===============================================
Outline                         Corners, counter-clockwise from the origin (um)
==============================  ===============================================
die                             (0, 0), (337.824, 0), (337.824, 113.400),
                                (168.912, 113.400), (168.912, 226.800), (0, 226.800)
core, 0.270 um inside the die   (0.270, 0.270), (337.554, 0.270), (337.554, 113.130),
                                (168.642, 113.130), (168.642, 226.530), (0.270, 226.530)
==============================  ===============================================

The block has no shape in the notch on any layer. Over the L it uses M1 to M7:
signals are routed on M2 to M7, and the supply grid ends in M7 straps. M8 and M9
over the block belong to the modem, for its grid and its own routing. The LEF
obstructs M1 to M7 over the whole L, so the top can't route on those layers
across the block.

Pins lie on four edges: the west and south edges of the die and the west and
south edges of the notch. The north and east edges have none. Every signal pin
lies inside the outline and touches its edge. M4 pins are 0.200 um deep and
0.024 um wide, M5 pins 0.024 um wide and 0.200 um deep. Within a bus the bits
are in order, bit 0 at the first position, spread evenly and placed on tracks.

The positions below are the pin centres in the final database of ``make signoff``
of 37b2b79, along the edge (y on the west edges, x on the south edges). Since
88dba5e the pins stand on tracks clear of the grid's straps and rail vias. The
floorplan stage of ``make signoff`` of 89678f9 puts every pin on the same edge
and layer and in the same order, at most 0.240 um from the position in the
table. Moving the SRAMs by one M4 pitch (0.048 um) in 0f12921 moved no pin.

============================  ===========  =====  ==============  ==============  ==========
Port                          Edge         Layer  First bit (um)  Last bit (um)   Pitch (um)
============================  ===========  =====  ==============  ==============  ==========
``est_data[127:0]``           west, x 0    M4     0.972           122.268         0.955
``est_window[7:0]``           west         M4     123.228         129.900         0.953
``est_last``                  west         M4     130.860
``est_valid``                 west         M4     131.820
``est_ready``                 west         M4     132.780
``pilot_valid``               notch west,  M4     114.204
                              x 168.912
``pilot_ready``               notch west   M4     115.020
``pilot_last``                notch west   M4     115.836
``pilot_window[7:0]``         notch west   M4     116.652         122.316         0.809
``pilot_data[127:0]``         notch west   M4     123.132         225.996         0.810
``sym_valid``                 notch        M5     177.372
                              south,
                              y 113.400
``sym_ready``                 notch south  M5     185.820
``sym_last``                  notch south  M5     194.268
``sym_window[7:0]``           notch south  M5     202.716         261.804         8.441
``sym_data[7:0]``             notch south  M5     270.252         329.388         8.448
``ahb_hsel``                  south, y 0   M5     1.644
``ahb_htrans[1:0]``           south        M5     3.276           4.908           1.632
``ahb_hwrite``                south        M5     6.540
``ahb_hsize[2:0]``            south        M5     8.172           11.436          1.632
``ahb_hready``                south        M5     13.068
``ahb_haddr[15:0]``           south        M5     14.700          39.180          1.632
``ahb_hwdata[31:0]``          south        M5     40.812          91.452          1.634
``ahb_hreadyout``             south        M5     93.084
``ahb_hresp``                 south        M5     94.716
``ahb_hrdata[31:0]``          south        M5     96.396          146.988         1.632
``fabric_clk``                south        M5     156.732
``fabric_rst_n``              south        M5     164.844
``core_clk``                  south        M5     172.956
``core_rst_n``                south        M5     181.068
``scan_en``                   south        M5     192.828
``scan_mode``                 south        M5     196.476
``scan_in[15:0]``             south        M5     200.124         254.844         3.648
``scan_out[15:0]``            south        M5     258.492         313.164         3.645
============================  ===========  =====  ==============  ==============  ==========

Clocks
------

``core_clk`` and ``fabric_clk`` are asynchronous to each other. Each enters at its
pin on the south edge and has one tree inside the block. The port budgets count
from the insertion delay, the mean clock arrival at the block's registers, so the
top balances its registers on a port path against that mean: the top's clock at
such a register should arrive one insertion delay after the clock at the block's
pin.

================================================  ========================  ========================
Figure (``make signoff`` of 8b7c52d)              ``core_clk``              ``fabric_clk``
================================================  ========================  ========================
registers                                         23,906                    395
insertion delay at SS                             436.2 ps                  213.3 ps
earliest and latest register at SS                381.7 and 500.1 ps        203.6 and 228.8 ps
insertion delay at TT                             338.7 ps                  162.8 ps
insertion delay at FF                             283.1 ps                  134.1 ps
earliest and latest register at FF                248.1 and 340.9 ps        125.8 and 139.3 ps
port registers, furthest from the mean, SS        26.9 ps                   9.8 ps
port registers, furthest from the mean, FF        24.0 ps                   8.2 ps
================================================  ========================  ========================

SS and FF figures are those of the project's clock check (``scripts/clock_skew.tcl``)
on the final database and SPEF; the TT insertion is the sign-off's
``clock_arrival`` figure of the same run. The ``core_clk`` tree of this run misses
the targets of the specification (section Clock tree), which are 300 ps of
insertion delay at SS and port registers within 20 ps of the mean. These figures
will change when the tree meets the targets.

Resets
------

Each domain has its own active-low reset. The block samples each reset pin with
a two-stage synchronizer on its own clock, because no scan flop of the kit has an
asynchronous reset. The top may therefore assert and release a reset at any time,
but the clock must run while the reset is low.

========================================  ==================================================
Requirement or behaviour                  Value
========================================  ==================================================
reset pins                                ``core_rst_n``, ``fabric_rst_n``, active low
timing at the pin                         asynchronous to the clock, from any logic of the
                                          top
shortest low pulse                        two rising edges of the reset's own clock, so that
                                          the synchronizer samples it low at least once with
                                          its setup and hold met
clock during reset                        running; a reset that no clock edge samples has no
                                          effect
internal core reset                       asserted at edge 3, counting the first
                                          ``core_clk`` edge that samples ``core_rst_n`` low as
                                          edge 1, and released at edge 18, counting the first
                                          edge that samples it high as edge 1, so it lasts at
                                          least 16 cycles; unit registers follow one edge
                                          later
internal fabric reset                     asserted at edge 3 and released at edge 3, counted
                                          on ``fabric_clk`` in the same way
order of the two resets                   free; each domain may be reset alone, and the other
                                          keeps running
after a core reset                        ``pilot_ready``, ``sym_ready`` and ``est_valid`` stay
                                          low until the committed configuration has reached
                                          the core again; windows in flight are lost
after a fabric reset                      the staged and committed registers hold their reset
                                          values; the core keeps its last configuration
scan mode                                 ``scan_mode`` bypasses both synchronizers, so each
                                          internal reset follows its pin
========================================  ==================================================

The edges at which the stream ports close and open are given in the interface
description (section Readiness after reset), and what each reset does to the
registers and the SRAM window in the specification (section Reset of one domain
alone). At power-up each reset must stay low until its clock has run for at
least two rising edges. After both are released, the fabric sends the committed
configuration, which holds its reset values, and the streams open once it has
arrived. Software writes and commits its own configuration before the extractor
sends windows.

Scan
----

Scan is full. Every flop of the synthesized netlist is a scan flop in one of 16
chains, ``scan_in[i]`` to ``scan_out[i]``. In the shift mode (``chest_shift.sdc``)
``scan_en`` and ``scan_mode`` are high and both clocks come from the tester at
5 ns. For capture, ``scan_en`` is low and ``scan_mode`` stays high. Capture has
no constraint set of its own. In the functional mode both are low, and the top
must tie or drive them low.

==================================  ================================================
Item (``make signoff`` of 89678f9)  Value
==================================  ================================================
chains                              16, ``scan_in[i]`` to ``scan_out[i]``
flops in the chains                 23,713, 1,440 to 1,509 in a chain (within 2.9% of
                                    the mean)
clock domains                       chains 0 to 14 hold ``core_clk`` flops only; chain
                                    15 holds the ``fabric_clk`` flops between core
                                    flops, with a lockup latch at each change of
                                    clock (2 latches), so every scan port shifts on
                                    ``core_clk``
clock gates                         held open through their test enable by
                                    ``scan_mode``
reset synchronizers                 bypassed by ``scan_mode``; the tester drives both
                                    resets
SRAMs                               enables held low by ``scan_mode``, so the SRAMs
                                    are neither written nor read in scan
replicated register copies          586 copies of 248 registers, outside the chains
port budgets in shift               2.0 ns in and out on ``scan_*``
chain order                         ``chest_scan_chains.tsv`` among the views
==================================  ================================================

A register with more than 48 loads is replicated in placement, and each copy
takes the same D, scan input, scan enable and clock as its original. In shift a
copy therefore holds the same bit as its original, so the patterns load it
correctly. A copy is not a link of any chain, so the value that it captures is
never shifted out. A fault between a copy's D pin and its loads is seen only
where it changes a value that reaches a chained flop. The block has no memory
test of its own. The profile and weight RAMs can be written and read through the
AHB window, and the estimate RAMs only through the datapath.

Timing budgets
--------------

========================  ============  ===========================================
Ports                     Budget        Meaning for the top
========================  ============  ===========================================
``pilot_*``, ``sym_*``    330 ps        the extractor's register to the pin, in and out
``est_*``                 470 ps        the pin to the equalizer's register, in and out
``ahb_*``                 1.1 ns        on ``fabric_clk``
``scan_*``                2.0 ns        shift mode only
========================  ============  ===========================================

Budgets count from the mean clock arrival at the block's registers. Every port is
specified with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

Power grid
----------

The block's grid ends in vertical M7 straps, which are its supply pins in the LEF.
They come in pairs, VSS then VDD, every 10.8 um. The top connects to them from
its own M8 straps, which run horizontally across the block.

====================  ============================================================
Item                  Value
====================  ============================================================
VSS straps on M7      32, 0.544 um wide, left edges at x = 1.998 + 10.8 k um
                      (k = 0 to 31)
VDD straps on M7      31, 0.544 um wide, left edges at x = 3.022 + 10.8 k um
                      (k = 0 to 30), 0.480 um to the right of their VSS strap
strap length          y 0.261 to 226.539 um west of x = 168.912 (16 pairs), y 0.261
                      to 113.328 um east of it (15 pairs and one VSS strap)
below M7              M6 and M5 strap pairs every 5.4 um, M1 and M2 rails on
                      every row
M8 and M9             none in the block
====================  ============================================================

The block's drop is judged from feed points where the top's M8 straps cross the
M7 straps, with one VDD and one VSS M8 strap assumed at least every 20 um. The
top must run M8 straps of each net no more than 20 um apart, from the south edge
to the north edge of each arm and each across the full width of its arm, with
vias to every M7 strap of the same net that they cross.

The static IR drop limit is 3% per rail for the block and the top together,
since their drops add. The block's grid is designed for 2%, which leaves 1% to
the top. The measured drop of the block, below, is smaller, but it rests on two
assumptions that make it optimistic or uncertain:

* The sign-off run held every point of the M7 straps at the supply voltage,
  rather than only the feed points, so it leaves out the drop along M7 between
  M8 straps.
* 36.0 mW of the 106.1 mW that it draws is the SRAMs' power, an estimate from the
  fakeram models (see Power).

====================================================  ===================  ===================
Figure (``make signoff`` of 8b7c52d, TT, 0.70 V)      VDD                  VSS
====================================================  ===================  ===================
limit, block and top together                         3% (21.0 mV)         3% (21.0 mV)
block, measured on the workload (estimate)            0.85% (6.0 mV)       1.04% (7.3 mV)
left to the top by the measured figure                2.15% (15.0 mV)      1.96% (13.7 mV)
left to the top by the design split                   1% (7.0 mV)          1% (7.0 mV)
worst point in the block                              (42.55, 226.26) um   (42.55, 226.53) um
====================================================  ===================  ===================

Until the block's drop is computed from the feed points, the top should plan for
the share of the design split, 1% per rail. The worst point lies in the
north-west corner, among the estimate and weight RAMs.

Power
-----

The power below is that of one copy of the block, on the testbench's sustained
workload (``test=workload``, a window every 903 core cycles) at TT with
``core_clk`` at 941 ps and ``fabric_clk`` at 2.5 ns. It is an estimate, because
the SRAM share rests on the fakeram models, which are abstract and typical-only.

=============================================  ==============
Figure (``make signoff`` of 8b7c52d, TT)       Power
=============================================  ==============
total (estimate)                               106.1 mW
clock network                                  17.2 mW
sequential cells                               18.3 mW
combinational logic                            34.7 mW
SRAM macros (estimate)                         36.0 mW
of the total, leakage                          1.4 mW
=============================================  ==============

The SRAM figure is the fakerams' Liberty power on the workload (17.9 mW, about
3.0 mW each) plus the 3 mW per SRAM at full load that the specification counts
(18.0 mW). The activity comes from a simulation without cell delays, so glitch
power is left out.

Known limits
------------

The block is not signed off. ``make signoff`` of 8b7c52d ended in SIGNOFF FAIL with
22 checks passing, and its final database, the one that these notes describe,
carries the faults below. DRC and LVS pass on it; they failed only on pending rows
that the run left with nothing under them.

==============  ============================================  ================================================
Check           Figure (``make signoff`` of 8b7c52d)          Cause, and what it means for the top
==============  ============================================  ================================================
routing         3 router violations at the notch's west       net119, from an input buffer by the pilot pins
                edge: 2 on M4 of net119 (y 118.57 and         to ``u_ingest/pilot_in_data[105]`` below the
                150.11 um), 1 on M2 of ``u_ingest/_0143_``    notch, and one other net run in the slice of
                (y 114.09 um)                                 die beside the notch's obstruction, 0.061 um
                                                              and less from it against 0.072 um; the top
                                                              should keep its metal in the notch clear of
                                                              that edge until the block is routed again
hold            -4.6 ps at FF, 2 endpoints (``scan_in[1]``    a scan input into the first flop of a chain and
                to an SI pin of ``u_wmrf``, and               a symbol-input register path, neither with a
                ``u_ingest/sym_in_data[6]`` to                cell that a flavour swap can slow; the top's
                ``u_ingest/s1_sym[94]``, 0.2 ps); met at SS   scan input delay at FF counts against the first
                and TT; setup met (+15.3 ps at SS)            of them
clock tree      ``core_clk`` insertion 436.2 ps at SS         the structure of the clock stage (specification,
                against 300 ps; port registers 26.9 ps from   section Clock tree); the top's balance and the
                the mean against 20 ps                        port margins move with the next run
RTL comparison  17,624 of 24,170 register next states         the check leaves the copies that replication adds
                unpaired                                      unpaired; the synthesized netlist is proved
                                                              against the RTL, and the final netlist equal to
                                                              the synthesized one
IR drop, power  1.04% (7.3 mV), 106.1 mW                      estimates, from ideal supplies on the M7 pins
                                                              and the fakeram power models
timing models   nominal                                       write_timing_model leaves the on-chip derate
                                                              out; the read-back tables of ``make views`` give
                                                              the margin to hold
==============  ============================================  ================================================

The pending list of the sign-off configuration holds each open check with its
figure, and the run record of ``make signoff`` gives the full reports.

Views
-----

``make views`` writes every view from the final database into one folder
(``VIEWS``, by default ``views`` in the build folder), with a README that lists
them, and then reads them back. It never starts the flow and stops if the final
database is missing.

==========================================  ===============================================
File                                        Contents
==========================================  ===============================================
``chest.gds``                               final layout, the fakeram cells empty
``chest.lef``                               bounding box, L outline on the OVERLAP layer,
                                            pins, M7 supply straps, obstructions on M1 to
                                            M7 over the L
``chest_func_CORNER.lib``                   functional timing model at SS, TT and FF, for
                                            read_liberty -max
``chest_func_CORNER_min.lib``               the same with the outputs on their fastest
                                            path, for read_liberty -min
``chest.v``                                 scan-inserted netlist without fillers and taps
``chest.spef``                              parasitics, one extraction for every corner
``chest_func.sdc``, ``chest_shift.sdc``     the block's constraints of both modes
``chest_scan_chains.tsv``                   chains traced in the final database
==========================================  ===============================================

The timing models are nominal, because write_timing_model leaves the on-chip
derate out of its arcs. The read-back tables give the difference against the
block's own timing with the derate, which the top must hold as margin at the
ports. Each model is written in a session that loads only its own corner's
libraries, because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The read-back therefore also
times the hand-off netlist and SPEF with only that corner's libraries, and
fails where a model's clock-to-output or input slack is more than 5 ps better
or 25 ps worse than the block's there. The technology LEF of the kit has no
OVERLAP layer, so OpenROAD ignores the outline and sees the bounding box.

Software
--------

A profile or weight set is changed by writing a set that no slot selects, then
switching the select and writing ``COMMIT``. A set that was just deselected may be
rewritten only after ``STATUS.CFG_BUSY`` has been seen clear, because windows that
took the old configuration can still be in the block. After a fabric reset the
staged and committed registers hold their reset values, and the core keeps the
last configuration that it received until software commits again.
