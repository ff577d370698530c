Clock tree built by location (trial)
====================================

The clock stage of the flow builds each tree with OpenROAD's builder and then
balances the gated branches with delay buffers. On the routed database of
89678f9 that gives 436.2 ps of ``core_clk`` insertion at SS against the 300 ps
of the Clock tree section of the plan, and port registers up to 58.6 ps from the
mean against 20 ps. The trial replaces the builder with a tree built by location
to the structure of that section, and judges it at the clock stage on the
detail-placed database of the same run, with placement parasitics. Its script was
``runs/clock-tree-trial.tcl``, a whole clock stage that takes the place of
``flow/clock.tcl``. Rows 0 to 7 describe the first version of the script (dcf06a9
and earlier), rows 8 and 9 the version that balances the tree by measurement (see
Balance by measurement), and rows 10 to 12 the versions of 0e4e8af and 2f76838.
From row 12 on the script is the flow's clock stage, ``flow/clock.tcl``, and the
trial copy is no longer kept in ``runs/``; ``git show 2f76838:runs/clock-tree-trial.tcl``
gives it back.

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
8    balanced by measurement, tree only       288.5/183.7 ps   20.3/23.4 ps    172.3 ps, 11.1   1,333      44.3 ps     not repaired                 546 s
9    row 8 as the whole stage                 288.5/183.7 ps   20.1/23.6 ps    172.4 ps, 11.0   1,333      44.4 ps     setup +6.3 SS, hold +12.5    707 s
                                                                                                                       SS and +1.6 FF, 5,245
                                                                                                                       buffers
10   chains a quarter out, tree only          297.7/191.9 ps   28.7/25.0 ps    173.5 ps, 12.3   1,347      55.7 ps     not repaired                 1,012 s
11   chains from the trunk, whole stage       289.5/185.3 ps   23.3/19.2 ps    173.5 ps, 12.2   1,343      not read    setup +5.5 SS, hold +9.8     1,358 s
                                                                                                                       SS and +1.6 FF, 5,351
                                                                                                                       buffers
12   row 11 with early port delay, as the     289.5/185.3 ps   12.1/13.2 ps    173.5 ps, 12.2   1,344      55.6 ps     setup +5.5 SS, hold +9.8     1,281 s
     flow's clock stage                                                                                                SS and +1.6 FF, 5,360
                                                                                                                       buffers
===  =======================================  ===============  ==============  ===============  =========  ==========  ===========================  ========

Rows 8 and 9 were run on a copy of the detail-placed database of the current flow,
each stage followed by the clock check, and the slew taken in a session of its own
on the database that the stage wrote::

    # row 8, script of d47bb43
    TREE_ONLY=1 DISTRIBUTION_PULL="0.4 0.3 0.4" BUILD=build/flow \
      openroad -no_init -no_splash -threads 3 -exit runs/clock-tree-trial.tcl
    # row 9, script of eb11da1
    BUILD=build/flow openroad -no_init -no_splash -threads 3 -exit runs/clock-tree-trial.tcl
    ODB=build/flow/4_1_cts.odb REPORT=... openroad -exit scripts/clock_skew.tcl

The same database run through the script of row 7 gave row 7's figures again
(306.8 ps, 63.8/36.1 ps, 241 s then, 214 s here). The run times of rows 8 and 9
were taken beside a sign-off run that used most of the machine.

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

Balance by measurement
----------------------

A symmetric H-tree was not built, because the stage delays of row 7 put it above
the insertion target. The point of the L that lies equally far from the centres of
its three squares is the inner corner of the notch, 118 um from the ``core_clk``
pin and 141 um from each centre. Every path of such a tree carries about 365 um of
M5 wire to a region of 42 by 28 um, a length that only the far corners need in the
tree by location. At the wire delays measured in row 7 (13.7 ps for the 88 um from
the root to the trunk, 21.1 ps for the 109 um from the trunk to the east branch),
the estimate for that tree is about 360 ps of insertion. The tree of rows 8 and 9
therefore keeps the leaves, the cloning and the seven stages of row 7, and evens
the arrivals by sizing and by where each gate-level cell is attached.

Three causes of the spread of row 7 were found in its arrivals.

==========================  ==============================================  ==============================================
Cause                       Seen in row 7                                   Fix in rows 8 and 9
==========================  ==============================================  ==============================================
clock gates in rvt,         the wrapper's gate is an rvt ICG. The           the gates in lvt, like the clock buffers, and
loaded                      ``pilot_in_data`` gate                          every gate-level cell sized to one delay at
                            (``u_ingest/u_pilot_in_gate/u_icg``, ICGx4)     its estimated load (leaf inputs and the half
                            drove four leaves 30 to 80 um apart in 64 ps    perimeter of its leaves), from a delay and
                            with its wire, so its registers came 28 to      slew model of the kit's SS tables (ICGx2 to
                            40 ps late                                      ICGx8DC)
free-branch buffers fast    the ``fabric_clk`` free-branch BUFx12f took     free-branch buffers sized to the same delay
                            23 ps against 31 to 46 ps for the gates, so     (BUFx3 to BUFx24)
                            the AHB registers behind it came 17 to 22 ps
                            early
far branches late           the gate level of the far west and north-west   distribution buffers placed 40, 30 and 40% of
                            was reached at 246 to 256 ps, that of the       the way from the centre of what they drive
                            centre at 215 to 225 ps (means over squares     toward their parent (upper level first),
                            of 56 um), on the same stages, through longer   which evens the hops on the long paths, then
                            and more heavily loaded wires (17.2 and         balance rounds on placement parasitics
                            18.9 ps in hops of 91 and 92 um toward the
                            north-west, 6.9 and 5.4 ps in hops of 11 and
                            12 um in the centre)
==========================  ==============================================  ==============================================

The balance runs five rounds after the tree, the root and the SRAM leaves are in
place, each read with the clock's mean from the timer and ended by a new estimate
of the parasitics. A sizing round resizes every last distribution buffer toward the
mean of the registers behind it, and then every gate-level cell toward the mean of
its own registers. The second round moves each gate-level cell that is still more
than 12 ps off to another last distribution buffer within 80 um whose arrival suits
it better (at 0.25 ps per um of wire). The third round gives the gate-level cells
whose port registers lie more than 10 ps late a BUFx16f of their own, fed from
their distribution buffer's net and placed halfway to them. Two sizing rounds
follow. Every register still passes seven stages. In row 9, 66 clones share their
gate's enable and scan enable nets and its clock port (a check of the database by
name, not an equivalence run), and the gate level uses ICGx2 to ICGx8DC.

======================  ==================================  ==================================
Port group              row 7, SS / FF from the mean        row 9, SS / FF from the mean
======================  ==================================  ==================================
``pilot_*``             -15.1 to +40.2 / -8.1 to +17.8 ps   -6.0 to +4.4 / -8.4 to +2.0 ps
``sym_*``               -17.1 to -3.1 / -10.2 to +6.0 ps    -7.7 to +9.1 / -9.5 to +13.4 ps
``est_*``               -7.5 to +11.0 / +0.7 to +14.0 ps    -2.3 to +18.5 / +6.6 to +23.6 ps
``scan_*``              -23.5 to +63.8 / -19.3 to +36.1 ps  -20.1 to +12.4 / -17.6 to +16.6 ps
``ahb_*`` (fabric_clk)  -21.8 to +9.9 / -8.8 to +5.4 ps     -11.1 to +3.3 / -6.4 to +3.6 ps
======================  ==================================  ==================================

The groups are read in a session on each database, a register in the group of the
last pattern that reaches it. The window of row 9 misses the 20 ps at both corners,
by 0.1 ps at SS (``u_seq/u_wmrf/g_cb[1].g_row[5].g_used.buffer[40]``, a scan
register 20.1 ps early) and by 3.6 ps at FF (``u_out/est_inverted[73]``). The
``est_*`` registers stand on the west edge, at the end of the far west branch. The
mean came down 18 ps while their own path did not, so they lie later than in
row 7. Their port branch (``core_clk_level_0_3_0_port``) and their free-branch
buffers are already the fastest of their families at their loads, and what is left
is wire, 10.9 ps to the port branch and 10.4 to 12.1 ps from it. Because they serve
``est_ready``, which binds the window, a faster path to the west edge is the next
step, for example a leaf level of smaller groups there or a last distribution
level split by reach rather than by count.

A trial that drove every gate-level cell still 18 ps late one level up, from the
net of its distribution buffer, loaded those nets with the moved cells and their
wires and slowed the rest of each branch (window 49.2/60.3 ps, tree only), and was
dropped. A trial that centred the cells with port registers on both corners, with
the FF offsets scaled to SS by the ratio of the means, made a wmrf gate seem late
at FF, gave it a branch of its own from a faster feed, and left it 36.5 ps early
(window 36.5/26.0 ps). Centring them at SS alone, in the two sizing rounds after
the port branches, gave row 9's window again (20.1/23.6 ps), since the cells that
bound it were already at the end of their families' range. None of these scripts
was kept.

The sizing has weaknesses. The load of a last distribution buffer is read back
from its stage delay through the model, which was fitted at a 35 ps input slew, and
comes out low, so the slew limit of 45 ps does not hold there. Slow buffers chosen
for the early centre reach 134 ps of slew at the gate inputs
(``core_clk_level_2_1_4``, a BUFx5 with eight loads). These slews are inside the
tree, and the worst register clock pin stays at 44.4 ps at SS, but they add
variation that the derates of the plan do not count. The balance also spends the
insertion that the pull saved: the mean was 275.9 ps before it and 288.5 ps after.

None of this was routed or extracted. The shift mode, the skew of register pairs,
the SRAM clock offsets, the clock slew at TT and the gate's enable timing at the
new flavours and places were not checked, nor the equivalence of the cloned gates
beyond their nets. The hold buffer count (5,245) is close to that of row 7, so the
even gate level did not reduce it.

Chains to the west edge
-----------------------

Rows 10 and 11 were run on a copy of the detail-placed database of a flow run of
eb98d75. The script of row 8 gave row 8's figures again on that copy (288.5/183.7
ps, window 20.3/23.4 ps, 1,333 buffers, 1,014 s), so the rows compare directly.
Arrivals, slews and wire delays below come from a session on each database that
estimates placement parasitics and reads the pins with the sign-off's arrival
procedure (the mean of early and late). Clock pin slews read there are the larger
of the two corners, which gives 55.7 ps for the tree of row 8 where the row gives
44.4 ps.

The ``est_*`` registers at the north end of the west edge bound the window of row
8 at FF. Their clock path below the trunk, read on the database of row 8
(``u_out/est_inverted[73]``, 17.7 ps late at SS and 23.4 ps at FF), is mostly wire:

===========================================  ========  ==============  ==============
Stage                                        Hop       Wire, SS/FF     Cell, SS/FF
===========================================  ========  ==============  ==============
``core_clk_level_0``, BUFx24                 55 um     8.5/8.3 ps      35.7/20.9 ps
``core_clk_level_0_3``, BUFx16f, on a net    58 um     21.8/22.1 ps    38.8/22.0 ps
of 129 um with five loads (79 ps slew)
``core_clk_level_0_3_0_port``, BUFx12f       40 um     10.9/11.2 ps    28.4/15.4 ps
``core_clk_gate_23``, BUFx12f                59 um     12.2/12.6 ps    30.7/17.5 ps
``core_clk_leaf_102``, BUFx12f               10 um     2.6/2.9 ps      26.4/15.1 ps
register clock pin                                     1.0/1.2 ps
===========================================  ========  ==============  ==============

That is 57 ps of wire below the trunk, against 10 to 15 ps on a path in the
centre. A wire takes the same time at both corners while a cell takes 0.58 of its
SS delay at FF (131.0 against 227.7 ps on this path), so a branch balanced at SS by
faster cells is late at FF by about 0.4 of its extra wire. No sizing of its cells
can centre it at both corners.

The script now gives such a branch a chain of its own. In the port round, the
gate-level cells behind one last distribution buffer whose port registers lie more
than 10 ps late at SS or at FF, and whose centre lies further from the trunk than
the chain reach, move to a chain of three BUFx16f fed from the trunk net, one for
each distribution level and spaced evenly on the way, so that every hop is a light
net of one load. Nearer groups keep the port branch of rows 8 and 9. Two further
changes go with it:

* A gate-level cell with port registers is sized to centre their range at SS and
  FF together. A change of its delay moves the FF offset by 0.58 of the SS change.
* The load of a last distribution buffer is taken from the Liberty input
  capacitance of its loads and 0.18 fF per um of the net's half perimeter, instead
  of being read back from its stage delay. The ICGxDC gates take 5.7 fF at CLK,
  which the old reading missed. In row 8 ``core_clk_level_2_1_4``, a BUFx5 with
  eight such gates on 102 um, gave 150.8 ps of slew at their inputs.

In row 10 the chains began a quarter of the way out and the reach was 120 um.
Six chains hung their first buffers and wires on the trunk net (fanout 3 to 9,
half perimeter 120 to 142 um). The input of the west branch buffer
``core_clk_level_0`` then came 17.6 ps later (97.7 to 115.3 ps, slew 39 to
91 ps), the whole west branch with it, and the mean rose by 9.2 ps. The ``est_*``
registers were centred (-8.4 to +0.1 ps at SS, -1.6 to +8.7 ps at FF), but the
chain of the east ``sym_*`` group, 153 um from the trunk, left it 21.0 ps early,
and scan registers in the centre came up to 28.7 ps early against the raised mean.

In row 11 the first buffer of each chain stands beside the trunk buffer, so the
trunk net gains only its input pin, and the reach is 160 um, which leaves chains
to the west and north-west beyond the inner corner of the L (four chains, 12
buffers). The mean came back to 289.5 ps and the FF window was met (19.2 ps), but
at SS the scan register ``u_seq/u_wmrf/g_row_a[4].g_yzw[1].yzw[56]`` lay 23.3 ps
early behind an ICGx4 and a BUFx5, the slowest gate-level cell and feed that keep
the 45 ps slew limit at their loads. Setup and hold were met after the stage's
repair.

::

    # row 10: the script of row 11 with the chain's first buffer a quarter of the way out and
    # CHAIN_REACH=120; row 11: the script of this commit
    TREE_ONLY=1 BUILD=$BUILD openroad -no_init -no_splash -threads 3 -exit runs/clock-tree-trial.tcl
    BUILD=$BUILD openroad -no_init -no_splash -threads 3 -exit runs/clock-tree-trial.tcl
    ODB=$BUILD/4_1_cts.odb REPORT=... openroad -exit scripts/clock_skew.tcl

The figures of row 10 come from the arrival session, which takes the same
registers and means as the clock check. The run times were taken beside a flow run
that used 12 threads. The run of row 11 ended with a Tcl error after its database
was written, because the script file was edited while the session was reading it,
so its reports other than the final slack lines are not used.

Early port registers and the flow's stage
-----------------------------------------

After the balance rounds, a gate-level cell whose port registers still lie more
than 15 ps ahead of the mean at either corner gets a buffer in front of its clock
input, fed from the same net and sized to centre their range at both corners. It
is left out where the late side of the range would pass 17 ps. Its registers then
pass eight stages. In row 12 one cell took one, a BUFx4f in front of
``u_seq/u_wmrf/g_row_a[4].g_yzw[1].u_gate/u_icg`` (its scan register at -23.1 ps
at SS and -18.8 ps at FF before it). The script with this step, its trial settings
fixed at their defaults and the tree-only exit removed, is now ``flow/clock.tcl``.
It replaces the builder, the delay buffers in front of early gates and the far-leaf
copies of the stage of 89678f9. The SRAMs still hang on copies of the nearest free
leaf buffer, with the ``_clock_buffer`` names that the later scripts look up. Row 12
is that stage, run once on the copy of row 11::

    make -o $BUILD/3_3_detail_place.odb cts BUILD=$BUILD THREADS=3
    ODB=$BUILD/4_1_cts.odb REPORT=$BUILD/reports/4_1_clock_figures.tsv \
      openroad -no_init -no_splash -threads 3 -exit scripts/clock_skew.tcl

The clock check passes. The stage's own lines::

    cts ss: setup 5.5 ps, hold 9.8 ps
    cts ff: setup 233.2 ps, hold 1.6 ps
    core_clk ss: insertion 289.5 ps (263.4 to 331.0), port registers 344 within 12.1 ps of the mean
    core_clk ff: insertion 185.3 ps (163.5 to 224.6), port registers 344 within 13.2 ps of the mean
    fabric_clk ss: insertion 173.5 ps (161.3 to 182.4), port registers 218 within 12.2 ps of the mean

======================  ==================================  ==================================
Port group              row 9, SS / FF from the mean        row 12, SS / FF from the mean
======================  ==================================  ==================================
``pilot_*``             -6.0 to +4.4 / -8.4 to +2.0 ps      -1.7 to +6.2 / -5.6 to +2.0 ps
``sym_*``               -7.7 to +9.1 / -9.5 to +13.4 ps     -2.8 to +7.1 / -6.7 to +9.1 ps
``est_*``               -2.3 to +18.5 / +6.6 to +23.6 ps    -12.1 to +3.9 / -11.0 to +7.9 ps
``scan_*``              -20.1 to +12.4 / -17.6 to +16.6 ps  -12.0 to +8.4 / -13.2 to +8.1 ps
``ahb_*`` (fabric_clk)  -11.1 to +3.3 / -6.4 to +3.6 ps     -12.2 to +3.7 / -6.9 to +2.4 ps
======================  ==================================  ==================================

The other checks were read in sessions of their own on the database of row 12,
with placement parasitics.

=============================================  ===============================  ==============================
Check                                          Row 12                           Target
=============================================  ===============================  ==============================
clock pin slew at TT (24,313 clock pins of     47.5 ps worst, none over 60 ps   60 ps
registers and SRAMs, TT libraries alone)
slew at tree cell inputs, SS                   100.9 ps worst (95.1 ps at TT)   about 60 to 80 ps
shift mode, ``chest_shift.sdc`` with           setup +548.6 ps at SS, hold      met
``scan_mode`` left free                        +6.8 ps at SS and +1.6 ps at FF
clock gate enables, func                       setup +12.9 ps at SS, hold       met
                                               +93.2 ps (core) and +22.7 ps
                                               (fabric) at FF
estimate RAM clock pins after their latest     +0.8 and +0.7 ps at SS,          0 to 15 ps before
launcher                                       -1.9 and -2.0 ps at FF
profile RAM clock pins, likewise               +4.3 and +1.3 ps at SS           0 to 15 ps before
weight RAM clock pins, likewise                +12.4 and +11.8 ps at SS         0 to 5 ps before
=============================================  ===============================  ==============================

The shift session leaves ``scan_mode`` free because OpenSTA passes no rising edge
through an ICG whose SE is held at 1, which would leave every gated register
untimed. ``scan_en`` stays at 1. The SRAM offsets take the latest clock arrival of
the registers that reach each SRAM's inputs through logic.

Weaknesses and what was not checked
-----------------------------------

The SRAM clocks miss their offsets, because each SRAM still takes a copy of the
nearest free leaf instead of a buffer on the lowest node common to its launchers.
The weight RAMs' clock comes 12 ps after their latest launcher, so their inputs need
more hold delay and their read paths lose setup time. The slews inside the tree
fell from 150.8 to 100.9 ps but stay above 80 ps at the inputs of gate-level cells
behind last distribution buffers whose nets the reparenting round stretched to 90
to 106 um (``core_clk_level_1_2_0``, a BUFx12 with five gates, 13.6 um before the
round in row 8). The west branch net of ``core_clk_level_0`` still spans 129 um and
gives 85 ps at ``core_clk_level_0_4``. The register clock pins stay within 55.6 ps
at SS. The mean did not come down (289.5 ps against 288.5 ps in row 9), and hold
repair added 5,360 buffers against 5,245. Setup before repair was -103.8 ps at SS,
at ``u_prof_ram1`` ``addr_in[6]``.

Nothing was routed or extracted. The skew of register pairs on the worst paths was
not measured: ``report_clock_skew`` in the stage reports a clock gate's CLK pin as
the capture of its enable (154.9 ps) rather than a register pair. The equivalence
of the cloned gates was not run, and the rest of the flow was not run on this
stage's database.

Global routing of the tree
--------------------------

``make grt THREADS=12 ROUTE_ITERATIONS=10`` ran the clock stage of c9a4fa8 (the
same flow files as the branch commit 8a3ba58 that ran) and global routing on the
detail-placed database of eb98d75, beside the global routing of that commit's own
tree (builder) on the same database. The clock stage took 898 s at 12 threads and
gave the figures of row 12 again. The global routing stage finished in 5,440.9 s
(its log, ``5_1_grt.log``, read after the session that started it had closed its
record; the first version of this table gave its repair as not finished):

=====================================  ==============================  ==============================
Figure                                 builder (eb98d75)               built by location (c9a4fa8)
=====================================  ==============================  ==============================
overflow                               0                               0
global route wire                      1,697,918 um                    1,681,033 um
setup, SS, before repair               -99.1 ps, 91 endpoints          -59.7 ps, 53 endpoints
hold, FF, before repair                -29.8 ps, 92 endpoints          -20.9 ps, 50 endpoints
slew repair                            592 buffers, 105 resized        600 buffers, 100 resized
setup repair (margin 20 ps)            ends at 7.6 ps, "unable to      ends at 20.1 ps, 117 cells
                                       repair all", 136 cells          resized, 1 buffer
                                       resized, 2 buffers
hold repair endpoints (margin 10 ps)   1,269                           605, 539 hold buffers
after repair, SS / FF                  setup -15.3 ps, hold -2.9 ps    setup -79.1 ps (30 endpoints,
                                                                       TNS -1,930 ps), hold -3.0 ps
                                                                       (2 endpoints)
stage                                  7,665 s                         5,440.9 s
=====================================  ==============================  ==============================

The tree built by location routes without overflow, with 16.9 mm less wire, and
leaves about half the setup and hold endpoints that the builder's tree leaves on
the same placement before repair.

After its repair the stage ends 79.1 ps short at SS. The setup repair had reached
+20.1 ps; the hold repair's 539 buffers, their legalization and the incremental
global routing that follows took it back. A timing session on the stage's two
databases (``5_1_grt_unrepaired.odb`` and ``5_1_grt.odb``, global-route
parasitics, 4 threads) reads the worst path, from
``u_seq/g_lane[0].u_lane/s2_v_i[42]`` to ``s3_data[37]`` of the same lane:

- ``_35675_``, an INVx1 at (168, 133) um, drives net ``_23239_`` to
  ``_35678_`` at (186, 113) um and two cells beside itself (locations as
  ``report_net`` rounds them). The driver stands by the notch's west edge
  (x 168.912 um) above its foot, where ``flow/route_layers.tcl`` gives the
  edge column no capacity but on M4, and the far load lies east of the edge,
  below the foot (y 113.4 um).
- The net's wire capacitance went from 10.6 fF before repair to 16.3 fF after
  the last incremental routing, and the INVx1 takes 197.3 ps with a 291.7 ps
  slew on it.
- The launching register's clock arrives at 335.8 ps through ``core_clk_gate_81``
  and ``core_clk_leaf_387``, the capturing one's at 276.0 ps, 59.8 ps earlier
  (14.7 ps of it given back as reconvergence pessimism).

The five worst endpoints of ``reports/5_1_setup.rpt`` all start at that
register. The stage has no setup repair after its last incremental routing, so
it hands the loss on to the route ECO, which repairs setup on the extracted
routes (``flow/route_eco.tcl``). Detailed routing of this database was started
in the next session, with the stage's files unchanged.

The clock check (``scripts/clock_skew.tcl``, 3 threads) on the stage's database
with the parasitics of its global routes:

==========  ======  ==========================  ===================================
Clock       Corner  insertion (range)           port registers from the mean
==========  ======  ==========================  ===================================
core_clk    SS      304.4 ps (273.4 to 344.6)   344 within 14.3 ps
core_clk    FF      197.2 ps (170.8 to 235.4)   344 within 18.2 ps
fabric_clk  SS      183.3 ps (169.6 to 192.1)   218 within 13.7 ps
fabric_clk  FF      118.1 ps (110.1 to 122.5)   218 within 8.0 ps
==========  ======  ==========================  ===================================

The port windows hold, and ``core_clk`` insertion at SS is 4.4 ps over the
300 ps limit of the Clock tree section, against 289.5 ps with placement
parasitics at the clock stage. The check fails on it.
