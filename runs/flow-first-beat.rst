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
