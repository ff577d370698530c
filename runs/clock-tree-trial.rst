Clock tree built by location (trial)
====================================

The clock stage of the flow builds each tree with OpenROAD's builder and then
balances the gated branches with delay buffers. On the routed database of
89678f9 that gives 436.2 ps of ``core_clk`` insertion at SS against the 300 ps
of the Clock tree section of the plan, and port registers up to 58.6 ps from the
mean against 20 ps. The trial replaces the builder with a tree built by location
to the structure of that section, and judges it at the clock stage on the
detail-placed database of the same run, with placement parasitics. Its script is
``runs/clock-tree-trial.tcl``, a whole clock stage that takes the place of
``flow/clock.tcl``. The flow does not run it.

The tree has leaves of up to 24 clock pins within 30 um, each on a BUFx12f, and
one gate level. A clock gate with more than five leaves, or with leaves more
than 40 um apart, is cloned by location with its enable shared (66 clones, 286
gates in all), and sized ICGx1 to ICGx4 by its leaf count. A free branch gets a
BUFx6f to BUFx16f for each group of up to five leaves. Three distribution levels
(BUFx24, BUFx16f, BUFx16f) stand under a BUFx24 trunk at the centroid of the
registers, so every ``core_clk`` register is seven stages from the pin and every
``fabric_clk`` register five. The SRAMs hang on the nearest free leaf, as in the
flow. Delay buffers, far-leaf copies and the renaming of cloned gates are left
out.

::

    BUILD=build/flow openroad -no_init -no_splash -threads 3 -exit flow/clock.tcl
    ODB=build/flow/4_1_cts.odb REPORT=... openroad -exit scripts/clock_skew.tcl

Results
-------

Insertion, window (worst port register from the mean) and range come from
``scripts/clock_skew.tcl``, the buffer count and clock pin slew at SS from a
session on the same database. Rows 0, 1 and 7 are after the stage's setup and
hold repair, rows 2 to 4 are the tree alone.

===  =======================================  ===============  ==============  ===============  =========  ==========  ===========================  ========
Row  Tree                                     core_clk SS/FF   window SS/FF    fabric_clk SS    buffers    worst pin   after repair                 run time
                                                                                                           slew, SS
===  =======================================  ===============  ==============  ===============  =========  ==========  ===========================  ========
0    flow of 89678f9                          444.8/286.2 ps   52.8/30.0 ps    224.4 ps, 9.5    2,690      167.6 ps    setup +0.3 SS, hold -6.2 SS  391 s
                                                                                                                       and -5.0 FF, 6,464 hold
                                                                                                                       buffers
1    builder, leaves of 24 pins in 30 um      422.7/272.2 ps   58.7/36.1 ps    224.5 ps, 9.5    2,462      168.2 ps    setup 0.0 SS, hold -2.2 SS   502 s
                                                                                                                       and -6.5 FF, 7,026 buffers
2    by location, tree only                   308.1/195.7 ps   62.2/34.3 ps    189.2 ps, 21.6   1,323      55.6 ps     not repaired                 126 s
3    gates limited to leaves within 40 um     306.7/194.4 ps   63.9/36.3 ps    189.2 ps, 21.6   1,328      55.6 ps     not repaired                 122 s
4    at most three leaves a gate              321.4/207.9 ps   73.2/43.5 ps    188.8 ps, 17.9   1,409      55.6 ps     not repaired                 125 s
7    row 3 as the whole stage                 306.8/194.5 ps   63.8/36.1 ps    189.5 ps, 21.8   1,328      55.5 ps     setup +0.3 SS, hold +13.2    241 s
                                                                                                                       SS and +1.7 FF, 5,173
                                                                                                                       buffers
===  =======================================  ===============  ==============  ===============  =========  ==========  ===========================  ========

Row 4 is slower because the fourth fanout of the trunk lengthened the wires to
the first distribution level (33.5 ps of wire, 117 ps of slew). A trial that
sized gates and leaves to the mean read its arrivals without wire, because a
master swap leaves the changed nets without parasitics, and is not counted. Its
successor, which estimated the parasitics again after each swap, took about 50 s
a try and was stopped after the first distribution level.

Cause and next step
-------------------

The tree by location takes 138 ps off the insertion, meets the clock pin slew
without a repair buffer, and needs 1,300 fewer hold buffers. It still misses the
300 ps by 6.8 ps and the port window by 43.8 ps. The stages measured at SS are
46 to 51 ps for the pin, the root and the wire to the trunk, about 40 ps for the
trunk, 30 to 57 ps for each distribution level, 25 to 35 ps for a free-branch
buffer against 40 to 63 ps for a clock gate, and 19 to 40 ps for a leaf. The
ASAP7 clock gate drives weakly (an ICGx3 with 15 fF takes 59 ps, with 84 ps of
slew), so the 50 ps of the gate level holds only for a gate with one or two
close leaves. The distribution puts each buffer at the centre of what it drives
and has no symmetry, so the arrivals at the gate level spread from 207 to
251 ps (10th to 90th percentile), and nothing balances them afterwards. The
worst port register, ``u_interp/g_mac[1].g_part[1].total[3]``, lies behind a
clone of ``u_interp/u_sum_gate``. Most ``pilot_in_data`` registers come 20 to
26 ps late and the AHB registers about 21 ps early.

The next step is a symmetric distribution (an H-tree over the L's two arms) and
free-branch buffers matched to the clock gates' delay. None of this was routed
or extracted, and the shift mode, pair skews, SRAM clock offsets, clock slew at
TT and the equivalence of the cloned gates were not checked.
