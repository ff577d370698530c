Synthesis for cell count
========================

At 88a0de8 the synthesised netlist had 224,800 cells, and the size check counted
197,970 of them against the specification's 150,000 (buffers and ties aside). ABC ran
the platform's speed script, which balances and maps five times before it buffers and
sizes, and carry chains took the Kogge-Stone map.

``flow/abc_delay.script`` now maps once for delay on choice structures (``&dch``,
``&nf``) and then buffers and sizes as before. Carry chains take yosys's own Brent-Kung
map. The RTL, the schedule and the flop count (23,266) are unchanged.

Unit timing
-----------

Flat synthesis of one unit, OpenSTA at SS with 941 ps, 28 ps uncertainty, 5% derate and
150 ps port budgets, no wires. Logic cells leave out buffers.

==========================  ==============  ===========  ===========
Mapping                     Unit            Logic cells  Worst slack
==========================  ==============  ===========  ===========
speed script, Kogge-Stone   ``chest_lane``  17,931       +265.4 ps
one round, Kogge-Stone      ``chest_lane``  14,187       +296.6 ps
one round, Brent-Kung       ``chest_lane``  13,398       +327.3 ps
speed script, Kogge-Stone   ``chest_seq``   148,045      +169.0 ps
one round, Brent-Kung       ``chest_seq``   126,947      +210.2 ps
==========================  ==============  ===========  ===========

The ``chest_seq`` rows include its lanes, WMRF and reciprocal.

Without ``buffer`` and the sizing steps the lane had 201 buffers, and ``repair_design``
on the unplaced unit left -370 ps, since it repairs slew and capacitance and not the
delay of a flop that drives 178 loads. Area mapping (``map -a``, ``amap``) gave more
cells than one delay round.

Whole block
-----------

``make synth`` and ``make place THREADS=4`` on the working tree of daf8d54 with this
change:

=================================  ==================  ==================
Figure                             88a0de8             this change
=================================  ==================  ==================
cells at synthesis                 224,800             187,580
counted by the size check          197,970             166,530
area at synthesis                  34,067 um2          30,441 um2
``chest_lane`` x 4                 83,328              58,879
``chest_wmrf``                     60,935              59,813
``chest_seq`` (own logic)          38,615              31,229
``chest_interp``                   20,943              20,141
``chest_cov``                      9,657               7,406
``chest_recip``                    4,237               3,091
buffers from ``repair_design``     4,380 and 1,030     2,958 and 539
placement utilization              53.4%               51.8%
placed WNS at SS                   -304.0 ps           -194.2 ps
placed TNS at SS                   -156.9 ns           -20.6 ns
=================================  ==================  ==================

The scaler stage, the issue read into the lane operands, ``xcount`` into the issue
selects and the diagonal write all left the 200 worst endpoints, which end at -46.1 ps.
The worst path is now ``p_target`` into the copies of ``iss_read``, where an AO32x1 and
a BUFx2 sized without wires drive the copies near the lanes (136 ps and 189 ps)::

    -194.2  15  u_seq/p_target[3]$_SDFFE_PP0P_/QN  u_seq/iss_read[16]$_SDFF_PN0__copy3/D
    -154.6  22  u_seq/b_j[0]$_SDFFE_PP1P_/QN       u_seq/p_k[0]$_SDFFE_PP0P__copy49/D
    -141.3  12  u_seq/walk_j[1]$_SDFFE_PP0P_/QN    u_seq/w0_aq[11]$_DFF_P__copy1/D

The size check stays open at 166,530 cells. The WMRF barely moved, because most of its
logic is the read multiplexers and one inverter on the QN output of each of its 8,712
flops (6,958 inverters).

Other trials
------------

The sequencer flattened with its lanes, WMRF and reciprocal just before ABC gave
175,615 cells, 157,240 counted, but placed at -407.3 ps and -98.4 ns, its worst paths
from ``walk_m`` into ``w0_ai``. Flattened before ``opt`` it also merged the four lanes'
identical control registers, so it was not placed. Letting ABC use the platform's
xp33 and xp5 cells took 8% off the WMRF and 1% off a lane. Flops mapped with an
inverted D, so that QN gives the register's value, took 6,800 cells off the WMRF, but
each register then holds the complement of its RTL value. None of these is in the flow.

WMRF stored inverted
--------------------

The WMRF now stores every entry inverted in the RTL and inverts on read, as the
covariance builder already does with its lag words. The inversion at the input folds
into the write multiplexer, and the read multiplexers take QN without an inverter.
Flat synthesis of ``chest_wmrf`` alone with this flow's mapping::

    chest_wmrf, RTL of 72497de        59,166 cells   7,060 um2   6,923 INVx1
    chest_wmrf, entries inverted      52,717 cells   7,064 um2     320 INVx1

The bench passes on the inverted RTL (``signoff --only lock,design,bench``,
window_cycles 903, window_latency 1,248).

Placement of 5a924bd
--------------------

With the stage-2 decisions of 72497de, this mapping and the inverted WMRF, ``make
place BUILD=build/next THREADS=4`` gave 181,895 cells at synthesis (the size check
counts 160,680), 53.3% of the L placed (outline 354.240 x 237.600 um), SLVT 23.5%,
16 chains of 1,491 flops, and WNS -361.0 ps, TNS -36.1 ns at SS. TNS lies between
the two earlier runs, and WNS is worse. Every one of the 30 worst endpoints is a
copy of ``p_k[0]``::

    -361.0  22  u_seq/p_target[3]$_SDFFE_PP0P_/QN  u_seq/p_k[0]$_SDFFE_PP0P__copy47/D

The pivot counter ``p_k`` drives 2,412 loads from bit 0 and 1,227 from bit 1,
so the replication stage made 50 and 25 copies of them. Each copy takes the same
D, so the issue decision (615 ps) then drives a D net to 50 flops across the
block through ten buffers (another 620 ps). The replication table shows the
cost::

    u_seq/p_k\[0\]$_SDFFE_PP0P_       2412  50  -113.2  -193.5
    u_seq/p_target\[3\]$_SDFFE_PP0P_    62   1  -109.8  -356.0

The cause is in the RTL, where the 4-bit counter selects wide data directly;
the copies of the next round are to be decoded registers with few loads each.

Trials not adopted
------------------

Registers held inverted in the other units (``chest_lane``, ``chest_interp``,
``chest_cov``, ``chest_cdc``, ``chest_recip``, ``chest_ingest``, ``chest_out``),
wherever a register's QN fed a port or another register through an inverter, were
tried on the RTL of 5a924bd. ``make synth`` and the size check gave 179,250 cells,
158,820 counted (1,860 fewer), and INVx1 fell from 9,742 to 7,728. Every changed
unit kept at least 299 ps of unit slack, the bench passed with 903 and 1,248
cycles, and ``make test`` caught 27 of 30 and 18 of 20 mutants with 99.0% of
lines and 98.0% of branches. A new mutant survived in ``chest_interp`` (bit 10
of the inverted ``read_step``, which holds ``enable[2]`` of the pilot beat set),
for which the bench has no test yet. The change is not in the RTL, because it
saves 1.2% of the counted cells and needs that test first.

Freeing the kit's xp and x1p cells for ABC (all but the HB delay cells) gave
180,570 cells, 160,570 counted, and 11% less area. ABC put weaker versions in
place of 62% of the cells rather than merging any, and an xp cell drives about
half the load of its x1 version (23 against 46 fF at SS), so the flow keeps
them barred.

Not run
-------

The bench on the new netlist (gatesim), equiv, rtl, structure, crossings and the scan
simulation were not run. Hold was not looked at.
