Scan chains reordered in placement, and slew swaps in the ECO
=============================================================

Scan chains
-----------

The chains are stitched by clock group in global placement, before the cells
reach their final places. In the placement of the 88dba5e trial their links added
up to 86.9 mm. 9c71cdd reorders them in detail placement
(``reorder_scan_chains`` in ``flow/scan.tcl``). Each run of one clock group keeps
its ends, synchronizers and lockup latches. Its links follow a nearest-neighbour
path improved by 2-opt and straggler moves, and ``repair_design`` then buffers the
links that are still long. Chain lengths, ends and clock-group changes stay as
they were.

Detail placement of 9c71cdd on the replicated database of the 88dba5e trial
(synthesized netlist of 37b2b79, ``STEP=detail`` of ``flow/place.tcl``, 265 s,
2.3 GB)::

    scan reorder: links 86882 um before, 57663 um after, longest 159.4 um before, 186.6 um after
    scan reorder: 71 link buffers removed, 18832 scan inputs moved
    [INFO RSZ-0038] Inserted 64 buffers in 30 nets.
    worst slack max 10.2

On that database ``scripts/gate_sim.py scan`` passes all 16 chains, both at
power-up with random register contents (Verilator) and from all-X (Icarus),
``scan_sim: 16 passed, 0 failed`` in 389 s. ``scripts/check_floorplan.tcl`` of
a66f98a passes at one thread with 16 chains of 1,440 to 1,505 flops, 52.8% of the
L used, SLVT 23.3%. The longest link grew from 159.4 to 186.6 um. The database was
not taken through routing with the reorder, so its effect on the routed scan
paths has not been measured.

Slew swaps in the ECO
---------------------

Sign-off of make signoff of 37b2b79 found 965 pins over the 320 ps slew limit in
func at SS (``timing/func/SS/max_slew.rpt``). The pins were sorted by type:

==============================================================  =====
Pins over the limit                                             Count
==============================================================  =====
D, ``u_wmrf`` entry and buffer registers                        558
D, other ``u_wmrf`` registers                                   20
D, elsewhere                                                    8
SE                                                              53
SI                                                              35
other cell pins                                                 291
==============================================================  =====

The worst pin is an SI pin (``u_seq/g_sel[28]`` copy 1 at 512 ps), but only 35
of the 965 are SI pins, so chain order was not the main cause of the slew misses.
Most are D pins in the WMRF.

63d55ac adds slew rounds to the ECO between the setup swaps and hold repair. The
driver of each net with a pin over the limit goes one flavour faster (RVT to LVT,
LVT to SLVT), for up to three rounds, and hold repair leaves those drivers alone.
A flavour swap keeps the cell's footprint, so no wire changes. The apply step
(``BUILD=<folder> ECO_STEP=apply openroad -no_init -no_splash -exit flow/eco.tcl``)
ran on the routed database of 37b2b79 with its extracted SPEF and its setup swap
list::

    setup swaps ss: setup -22.0 ps, hold 5.1 ps
    slew round 1: 964 pins over the limit, 134 drivers swapped
    slew round 2: 125 pins over the limit, 8 drivers swapped
    slew round 3: 106 pins over the limit, 1 drivers swapped
    eco: 264 cells changed flavour (129 for setup, 143 for slew, 0 for hold), SLVT 22.0% of the cells

==============================  ==================  ===================
Figure at SS (FF for hold)      ECO of 37b2b79      63d55ac, same input
==============================  ==================  ===================
setup WNS                       -22.0 ps            -22.0 ps
setup TNS                       -146.8 ps           -111.7 ps
failing setup endpoints         22                  14
hold                            5.1 ps, 1.4 ps      5.1 ps, 1.4 ps
pins over the slew limit        964                 106
cells swapped                   129                 264
SLVT share                      21.9%               22.0%
apply step                      444 s, 9.8 GB       1,012 s, 15.4 GB
==============================  ==================  ===================

The ECO of 37b2b79 is the apply step of make signoff with the same setup swap
list. It does not count slew pins, so its 964 is read from the first slew round
here. The count after the third round's one swap was not printed. The new ECO's
database has not been through sign-off, so sign-off's count after the swaps is
not known.
