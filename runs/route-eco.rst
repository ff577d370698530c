Route ECO
=========

Sign-off of the routed block of 89678f9 left four classes that the flavour ECO
can't reach, since a flavour swap changes neither a net nor a clock arrival
(``runs/make-signoff.rst``):

=================  ==============================================================
Class              89678f9
=================  ==============================================================
clocks, port skew  ``core_clk`` at SS 58.6 ps against 47.05 ps, 98 of 344 port
                   registers over, all of them ``u_ingest/pilot_in_data``
clocks, slew       21 clock pins over 60 ps at TT, the worst 170.8 ps at
                   ``u_cdc/bus_select_q[1]`` copy 1
slack, hold        17 endpoints at FF (-7.0 ps, ``scan_in[0]`` to an SI pin of
                   ``u_wmrf``), 3 at SS, 1 at TT
electrical         2 pins over the 320 ps slew limit at SS, on long nets behind
                   drivers that are already SLVT
=================  ==============================================================

Causes
------

The 128 port registers of ``pilot_in_data`` hang on one clock gate,
``u_ingest/u_pilot_in_gate``, whose tree of three BUFx24 levels stands by the
notch's west edge. The clock stage balances gated groups within 12 ps on
placement parasitics, but on the extracted wires of the routed database the
group lies 58.6 to 22.3 ps ahead of the tree's mean at SS (35.1 ps to 0.3 ps
behind it at FF). In a session on that database, with the extracted SPEF, one
BUFx4f in front of the gate moved the group 16.6 ps later at SS and 8.7 ps at FF.

The pins over the clock slew limit are sinks at the end of long leaf wires. The
leaves of the gate ``u_cdc/u_bus_copy_gate`` reach bus registers across the south
of the die, and among them the copies that replication makes of
``u_cdc/bus_select_q``, which stand beside their loads. Three leaves of the pilot
gate reach flops 40 um from their buffer. At SS the 26
sinks over 60 ps are the same kind, 175.5 ps the worst, because the slew of a long
resistive wire changes little between SS and TT.

The hold misses are on paths with no cell that a slower flavour can delay: the
scan inputs into the first flop of a chain and short register-to-register paths.

Stage
-----

``flow/route_eco.tcl`` runs between detailed routing and the flavour ECO
(``make route_eco``, ``5_3_route_eco.odb``; the flavour ECO now writes
``5_4_eco.odb``). On the extracted wires of the first route it

- puts delay buffers (BUFx4f) in front of a clock gate with a port register more
  than 30 ps ahead of the mean at SS, until the middle of its port registers'
  range lies within 10 ps of the mean,
- moves the sinks that see more than 50 ps of clock slew at SS to a BUFx12f among
  them, one for each group within 20 um,
- runs ``repair_design`` at a 10% slew and load margin and ``repair_timing -hold``
  at a 6 ps margin with the scan enable free,
- legalizes the new cells with every other cell locked, routes the changed nets
  globally, and routes the block in detail again from its guides.

On the routed database of 89678f9 (``make signoff`` of this commit, below)::

    round 0: 128 port registers behind u_ingest/u_pilot_in_gate/u_icg, -58.6 to -22.3 ps from the mean
    round 1: 128 port registers behind u_ingest/u_pilot_in_gate/u_icg, -42.0 to -5.7 ps from the mean
    round 2: 128 port registers behind u_ingest/u_pilot_in_gate/u_icg, -25.9 to 10.4 ps from the mean
    port registers: 2 delay buffers in front of clock gates
    clock slew: 17 sinks of clknet_3_7_0_u_cdc\/bus_copy_clk over 50 ps moved to a buffer at (71.0, 31.9)
    ...                                         (9 buffers on 5 leaf nets)
    [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
    [INFO RSZ-0046] Found 111 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 116 hold buffers.
    route eco: 153 cells new or changed, the wires of 163967 nets removed

The arrivals of the rounds are read with the new nets unannotated, so the group's
true range after routing is taken from the extraction below.

What failed on the way
----------------------

Buffers on a routed database need care with parasitics in this OpenROAD. Any
``estimate_parasitics`` ahead of ``insert_buffer``, with ``-placement`` or
``-global_routing``, stopped it: with the fillers removed afterwards, or the
incremental global route open, on ``[ERROR EST-0104] inconsistent parasitics
state``, and otherwise with ``Signal 8 received`` in
``dpl::Opendp::pointOffMacro``. The stage therefore reads only the extracted
SPEF, removes the fillers and opens the incremental global route before the
first buffer, as ``signoff help closing`` describes for an ECO.

The first version routed only the nets of new and moved cells in detail, with
their wires removed and the others' kept. The router took every net with a guide
as one to route, and counted ``Completing 30% with 2771164 violations`` in its
first iteration, against 16,696 at the same point of the stage's own first route.
With the guides of the untouched nets removed it routed 543 nets, but counted
2,771,901 violations at 30% and 4,374,482 at 50%. Both runs were stopped. The
stage now removes every signal wire and routes the block from its guides, which
costs a full detailed route.

Results
-------

``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"`` at
41c65ff (pending list of 8cdb584), in a build that held the stage databases of
89678f9 up to the clock stage. Their inputs have the same content, so those stages
were not run again. Global routing ran again, because a comment in
``flow/route.tcl`` had changed, and wrote a database identical byte for byte to
that of 89678f9. Detailed routing ran again as well (81 min, 4 violations).

The route ECO took 101 min (6,073 s), 74 min of it in detailed routing, with a
peak of 42.5 GB. The second detailed route left 4 violations, again on net119
at the notch's keep-out. The flavour ECO then took 11 min and swapped 13 cells
(9 for setup, 6 for slew, none for hold). Figures from the flow's own extraction
(``flow/route_eco.tcl``, ``flow/eco.tcl``) and from ``scripts/clock_skew.tcl``
on the route ECO's database and SPEF:

=======================================  ==================  ======================
Figure                                   89678f9, final      after the route ECO
                                                             and the flavour ECO
=======================================  ==================  ======================
setup, SS, before the flavour ECO        -32.4 ps            -19.7 ps
setup, SS, final                         +0.7 ps             -2.3 ps (1 endpoint)
hold, FF, final, scan enable free        -4.4 ps, 17 ends    -3.6 ps, 2 ends
hold, SS, final                          -3.0 ps             +9.6 ps
pins over the slew limit, SS             2                   0 (20 after the second
                                                             route, mended by 6
                                                             swaps)
core_clk port registers from the mean    58.6 / 35.1 ps      25.7 / 19.2 ps
at SS / FF
worst clock pin slew, SS                 175.5 ps            49.5 ps
core_clk insertion, SS                   436.2 ps            436.6 ps
routing violations                       4                   4
SLVT share                               22.2%               22.2%
=======================================  ==================  ======================

The two hold misses lie between ``u_cdc`` bus registers
(``bus_select_q[1]`` to ``bus_wdata_q[28]``, -3.6 ps, and ``bus_wdata_q[59]`` to
``bus_wdata_q[60]``, -0.6 ps). The clock buffers on the leaves of the u_cdc copy
gate moved their capture clocks later, and the hold repair saw the new clock nets
without their wire, so it stopped short. The setup endpoint at -2.3 ps was left
by the flavour ECO's setup swaps. The twenty pins over the slew limit after the
second route are B pins of ``u_seq/u_wmrf`` cells, whose nets the route took
differently from the first. The detailed routes of the second pass differ from
the first, so the figures before and after the stage are not the same wires.

Sign-off of the run (``runs/make-signoff.rst``) confirms the clock and slew
repairs: clocks pass 16 of 16 and electrical 13 of 13. Slack stays open (setup
-2.3 ps at SS at one endpoint, hold -3.6 ps at FF at 3 endpoints), and drc, lvs
and routing fail, because the stage wrote its database after extraction, which
drops the router's patches (the routing check's note: "no wire has a patch:
extract_parasitics drops them, so write the database and the DEF before it").
In a session on the detailed-routed database of the run, the wire entries of all
nets went from 9,028,767 before ``extract_parasitics`` to 1,677,913 after it.
ebe70fe writes the database first. It has not been run.

61fc797: setup repair, a strip along the notch, and a stop at the placement check
---------------------------------------------------------------------------------

Three changes went into the stage and the flavour ECO after the run above:

- the route ECO repairs setup at a 15 ps margin (``ROUTE_ECO_SETUP_MARGIN``)
  before hold, since the second route of 41c65ff lost 12.7 ps at SS against the
  first (-32.4 to -19.7 ps after the repairs, on different wires);
- an M4 strip 0.072 um wide, the wide-metal spacing that the routing check holds
  to the notch's keep-out, ran along the notch's west edge for the second route,
  with a window at each of the 139 pilot pins on that edge, and was taken out
  after it;
- the flavour ECO slows the launching register of a hold path that has no
  combinational cell to slow (a scan hop from a register's output straight to
  the next scan input), when every data pin of that register has setup slack
  above the guard (40 ps).

``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 10"`` in a
worktree at 61fc797, in the build of 41c65ff: every stage up to detailed routing
had inputs of the same content and was not run again. From the route ECO's log:

======================================  ==============================  ==========================
Figure                                  41c65ff                         61fc797
======================================  ==============================  ==========================
setup, SS, on the first route's wires   -32.4 ps (no setup repair)      +16.1 ps after the setup
                                                                        repair (33 cells resized:
                                                                        9 up, 24 to a faster
                                                                        flavour; 1 pin swap)
hold buffers                            116                             116
cells new or changed                    153                             183
second detailed route                   74 min, 4 violations            64 min, 7 violations
                                        (net119 at the notch)           (see below)
stage                                   6,073 s, database written       5,190 s, peak 44.6 GB,
                                                                        failed, nothing written
======================================  ==============================  ==========================

The stage failed at its final ``check_placement``: 4 overlaps, each of a cell
that the setup repair had upsized (for example ``u_seq/_63884_``, AO22x1, over
``u_seq/_63883_``). The legalization locked every cell that existed before the
repairs, resized cells too, so an upsized cell kept its place and grew into its
neighbour, and the check that found it ran only after the whole detailed route.
ef48ae8 leaves a resized cell free in the legalization and checks the placement
right after it. A session that runs the stage of ef48ae8 up to that check, on the
same routed database, is recorded below.

The strip did not keep net119 off the notch's edge. The net runs from the input
buffer ``input120`` at (168.26, 208.44), beside its pin, to
``u_ingest/pilot_in_data[105]`` at (169.17, 104.91), below the notch, about
100 um along the edge, and in this route it shorted to the strip on M4 at
y 150.10 and kept 0.061 um from the notch on M6 at y 117.20; a third net,
net4353, came 0.013 um from the edge on M2 at y 116.18. ef48ae8 takes the strip
out. The cause is the placement of that port register, 100 um from its pin, which
a later placement or a move of the register in the route ECO must mend. In the
final DEF of 89678f9 the register stands at (168.75, 104.76), beside
``pilot_in_data[0]`` at (168.59, 105.03): its QN drives, through a BUFx16f, the D
pins of the ``row_inverted[105]`` registers of six ``u_ingest`` rows below the
notch, so the placer drew it to its loads and away from its pin. 44 of the 128
``pilot_in_data`` registers stand below the notch (y under 113.4 um, the same
DEF), so their nets run from the west edge's pins down past the notch's corner,
and net119 is the one that took the track beside the edge.

The flavour ECO's register swap was run alone, in a session on the route ECO's
database and SPEF of 41c65ff (``flow/eco.tcl`` of 436f4bd with that run's list
of setup swaps, 3 threads, 13 min): the two scan hops into ``u_cdc`` bus
registers swap their launching registers (``u_cdc/bus_select_q[1]`` and
``u_cdc/bus_wdata_q[59]``, SDFHx LVT to RVT), and hold at FF with the scan enable
free goes from -3.6 ps to +3.5 ps, with no endpoint left within the 2 ps margin.
Setup stays at -2.3 ps at SS. The first version of that code, in 61fc797, found
no register, because the startpoint of such a path is the register's output pin,
not its clock pin; 436f4bd reads the register from the startpoint's cell.

The stage of ef48ae8 was then run up to its new placement check, in a session on
the same routed database (``flow/route_eco.tcl`` cut after ``check_placement``,
8 threads, 1,057 s, peak 17.0 GB): the same setup repair, repair_design and 116
hold buffers, then 183 cells legalized, the resized ones among them (largest move
15.1 um), and ``check_placement`` passed. The detailed route and what follows it
have not been run with this change.

8b7c52d: the stage run through
------------------------------

``make signoff`` at 8b7c52d ran the route ECO of ef48ae8 (with the database
written before extraction since ebe70fe) on the routed database of 41c65ff, then
the flavour ECO of 436f4bd, the final stage and the whole sign-off
(``runs/make-signoff.rst``). From the stage logs and the sign-off:

======================================  ==============================  ==============================
Figure                                  41c65ff                         8b7c52d
======================================  ==============================  ==============================
setup, SS, after the second route       (not in the record)             +15.3 ps
hold, FF, after the second route        -3.6 ps after the flavour ECO   -7.3 ps, 10 endpoints; -0.5 ps
                                                                        at 2 after the flavour ECO
second detailed route                   74 min, 4 violations            70 min, 3 violations
stage                                   6,073 s                         5,983 s, peak 43.9 GB
sign-off drc and lvs                    fail (patches lost)             clean
sign-off setup / hold                   -2.3 ps / -3.6 ps               +15.3 ps / -4.6 ps
======================================  ==============================  ==============================

The setup repair before hold held its gain through the second route (+16.1 ps on
the first route's wires, +15.3 ps extracted). Hold got worse in the second
route: the endpoints that the hold repair left 6 ps above zero on the first
route's wires came out up to 7.3 ps below it, and the flavour ECO brought them
back to -0.5 ps at 2 endpoints, with 4 paths that had no cell to slow. Both are
port-register paths at the head of a scan chain or of the symbol input. The worst,
from ``scan_in[1]`` to the SI of ``u_seq/u_wmrf/g_cb[1].g_row[9].g_used.buffer[2]``,
runs through six RVT buffers, and its capturing clock is the latest of the port
registers (26.9 ps from the mean at SS in the clock check). Sign-off gives it
-4.6 ps, because it takes the input's clock from a register's arrival.

The three router violations lie at the notch's west edge as before, two of them on
net119.

The notch's west edge in the global router
------------------------------------------

The guides of the first global route (``reports/5_1_route.guide`` of the build
of 8b7c52d) show why net119 keeps to the edge. The router's gcells are 0.57 um,
and the column of them that holds the notch's west edge spans 168.72 to
169.29 um: 0.19 um of it lies in the die and 0.38 um in the notch's obstruction.
The router counts the tracks of that slice as free, and above the notch's foot no
cell stands in it, because the core keeps a row clear of the die edge. net119's
guide runs on M3 one column west from its input buffer down to y 139.65, steps
east on M4 and then runs 35 um down the edge column on M5 to its register at
(169.17, 104.91). The detailed router has only the few M5 tracks of the slice
there, and its vias to M4 come within 0.061 um of the obstruction. 73 nets had a
guide of more than one gcell on M2, M3, M5, M6 or M7 in that column above the
gcell row at the foot.

The change tried gives that column no capacity on M2, M3, M5, M6 and M7 from the
notch's foot to the top (``set_global_routing_region_adjustment`` with the
region taken from the notch's blockage in the database). M4 keeps its capacity
for the 139 edge pins. Global routing of the clock stage's database in sessions
(3 threads, about 240 s each):

==================================  ==============================  ==============================
Figure                              region that missed the column   region over the column
==================================  ==============================  ==============================
overflow                            0                               0
wire                                1,696,341 um                    1,695,184 um
nets with guides over one gcell     78                              none
on M2, M3, M5, M6, M7 in the
column, above the foot's row
net119                              M5 down the edge column         M7 one column west, then east
                                                                    below the notch
==================================  ==============================  ==============================

The first session's region ended at the notch's edge, inside the column, and
changed nothing there, because the router adjusts only the gcells that lie wholly
inside a region. d460e60 puts the change in the flow, in ``flow/route_layers.tcl``,
which global routing, detailed routing and the route ECO now share.

``make route THREADS=12 ROUTE_ITERATIONS=10`` at eb98d75, from an empty build,
ran global routing with it (7,665 s, most of it in hold repair on a slower
machine). No net has a guide of more than one gcell on M2, M3, M5, M6 or M7 in
the edge column above the foot's row (``reports/5_1_route.guide``), and net119
runs on M7 in the column to the west down to y 106.6 um and turns east on M6
below the notch. There is no overflow, with 1,697,918 um of wire. After the
stage's repair, setup at SS is -15.3 ps (7 endpoints) and hold at FF -2.9 ps (3
endpoints). The run was stopped in detailed routing's pin access, so the change
has not been routed in detail.

A capturing-register swap in the flavour ECO
--------------------------------------------

The flavour ECO of 8b7c52d left 4 hold paths with no cell to slow. A variant of
the stage then tried, for such a path whose launching register can't be slowed,
its capturing register one flavour slower, under the same setup guard. It was run
in a session on a copy of this run's route ECO database and SPEF (4 threads,
1,345 s). The first version made it worse, -1.6 ps at FF: an SDFHx1 from LVT to
RVT holds D 4.2 ps longer, but its SI hold time grows from 5.7 to 6.7 ps, and
the worst path ends at an SI pin. The second version puts a capturing register
back when its endpoint came out worse. It meets ``u_ingest/s1_sym[94]`` and
leaves -0.5 ps at the one endpoint from ``scan_in[1]``, against -0.5 ps at 2
endpoints in the run (19 cells swapped, SLVT 22.2%). 4db7439 puts it in the flow. It
has not been through sign-off.

Port delays against each corner's reference register
----------------------------------------------------

The constraints count every port budget from the register nearest the mean clock
arrival (``at_mean_arrival``). Sign-off times one corner in a session, so it picks
that register for each corner alone. The flow times SS and FF in one session and
picks a single register for both, when the SDC is read, before any parasitics. On
the routed database of 8b7c52d that register arrived at 266.9 ps at FF, and
sign-off's FF register at 262.9 ps. The flow's hold on input paths was 4 ps better
than sign-off's, and both hold misses of that run start at an input port.

``flow/port_reference.tcl`` writes the constraints out as read, and gives each
port delay again with ``-add_delay`` against the register nearest the mean at SS
and at FF, measured on the parasitics that the stage has read. Hold then takes the
earliest of the launches and setup the latest, so the flow can only be more
pessimistic than sign-off, never less. OpenSTA can't remove a delay that has a
reference pin, so the flow's own pick stays as well. The route ECO, the flavour
ECO and the final stage use it since 441eac6.

A session on the clock stage's database of eb98d75 (placement parasitics, 2
threads) read the same 838 port delays and added 1,676:

==========================================  ==============  ==============
Figure                                      flow's pick     with the picks
                                                            of each corner
==========================================  ==============  ==============
reference registers, core_clk               1               3
hold, FF, scan_in[1] to the WMRF buffer SI  -26.0 ps        -27.1 ps
hold endpoints violating, FF                562             569
setup, FF                                   +211.3 ps       +213.7 ps
==========================================  ==============  ==============

The stage fails when no port delay with a reference pin is found, or when a clock
has no mean arrival at a corner. The second was seen on the floorplan database
read with its clocks ideal, as before the tree. The change has not been run through the route ECO
or sign-off.

The tree built by location, routed in detail
--------------------------------------------

``make route THREADS=12 ROUTE_ITERATIONS=10`` at 111f1fe routed the global
routing database of the clock stage of c9a4fa8 (``runs/clock-tree-trial.rst``,
Global routing of the tree). The flow files of the two stages are those of
c9a4fa8, so no earlier stage ran again. The stage took 10,061.8 s at 12 threads,
2 h 27 min of it in the router's iterations, with a peak of 29.0 GB:

==========  ==========
Iteration   Violations
==========  ==========
0           64,980
1           13,429
2           11,158
3           519
4           21
5           0
==========  ==========

The router stopped at iteration 5 with no violation left, and the antenna check
found none. The block has 1,392,295 um of wire (M2 252.0, M3 442.6, M4 392.8,
M5 127.1, M6 169.0 and M7 8.8 mm) and 1,933,620 vias, and nothing on M1, M8 or
M9. The first detailed route of the run of 41c65ff left 4 violations after its
ten iterations, and the route ECO's route of 8b7c52d left 3, all at the notch's
west edge, so d460e60's closing of the edge column holds through detailed
routing here. Sign-off's routing check agrees. It ran alone on this database,
with a copy of ``signoff/chest.toml`` whose ``files.odb`` names
``5_2_route.odb``, from the checkout::

    signoff run <configuration> --only routing -j 2 --out <folder>
    PASS  routing      6 of 6 items passed, 2528 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=1.3923e+06

The drc check, which reads the GDS, was not run, since a GDS is written only by
the final stage. The route ECO (``make route_eco``) was started on this database
next, and it routes every net again, so the final database needs the check
again.

The route ECO's repair on that route
------------------------------------

``make route_eco THREADS=12 ROUTE_ITERATIONS=10`` at 1c8c457 ran the repair
stage on that routed database in 1,744.7 s, with a peak of 14.7 GB, and then
started the detailed route of the stage after it. Figures of the repair stage's
log, on the extracted wires of the first route:

===========================================  ==========================================
Step                                         Result
===========================================  ==========================================
core_clk tree above the gate level to SLVT   110 cells; mean insertion 277.5 to 250.0 ps
                                             at SS, 179.5 to 170.7 ps at FF
timing after the swap, port references       setup -92.9 ps at SS (29 endpoints, TNS
of each corner                               -2,301.8 ps), hold -3.6 ps at FF (5)
port registers behind clock gates            -8.0 to +10.4 ps from the mean at SS, no
                                             delay buffer
clock pins over 50 ps at SS                  14 buffers on 11 leaf nets
slew and load repair                         24 buffers, 3 cells resized
setup repair, margin 15 ps                   20 cells resized (7 up, 13 to a faster
                                             flavour); +15.2 ps at SS
hold repair, margin 6 ps                     50 endpoints, 44 hold buffers
legalization                                 101 cells new or changed, largest move
                                             17.4 um
===========================================  ==========================================

The 79.1 ps that global routing left at SS, 92.9 ps on the extracted wires,
went with 20 resized cells. The stage wrote ``5_3_route_eco_repair.odb`` with the
global routes of the touched nets and the wires of 160,869 nets removed.

The route ECO's detailed route then took 9,230.2 s (2 h 8 min in the router's
iterations, peak 30.1 GB). Its violations by iteration were 65,563, 13,697,
11,545, 570, 41, 4, 4 and 0, so it ended clean at iteration 7, with 1,392,328 um
of wire and 1,932,791 vias. On its own extraction, with the port references of
each corner:

=================================  ==============================
Figure                             after the route ECO
=================================  ==============================
setup, SS                          +12.3 ps, no endpoint violates
setup, FF                          +246.1 ps
hold, SS                           +15.7 ps
hold, FF, also with scan_en free   -0.1 ps, 1 endpoint
pins over the slew limit, SS       20
=================================  ==============================

The hold miss is the scan link
``u_seq/u_wmrf/g_row_a[5].g_entry[4].g_used.entry[9]`` to ``entry[22]``. The
20 slew pins are B pins of ``u_seq/u_wmrf`` cells, 42.7 to 69.6 ps over
320 ps, the same group that the flavour ECO mended after the route ECO of
8b7c52d. The flavour ECO, the final stage and sign-off have not been run on
this database.
