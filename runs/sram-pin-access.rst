Router violations at the first pin of stacked SRAMs
===================================================

Make signoff of 37b2b79 left 20 router violations. Three of them are M4 spacings
at pin 0 of the upper macro of a stacked pair (``reports/5_2_route_drc.rpt``)::

    violation type: Metal Spacing  srcs: net:prof_rdata1\[0\] inst:u_prof_ram0/u_macro  bbox = (320.8340, 42.2880) - (320.8580, 42.3360) on Layer M4
    violation type: Metal Spacing  srcs: net:est_rdata0\[0\] inst:u_wgt_ram0/u_macro    bbox = (33.4840, 179.7120) - (33.5200, 179.7600) on Layer M4
    violation type: Metal Spacing  srcs: net:est_rdata1\[0\] inst:u_wgt_ram1/u_macro    bbox = (45.5200, 179.7120) - (45.5560, 179.7600) on Layer M4

The floorplan abutted the macros of each stack. In both fakeram LEFs ``rd_out[0]``
is an M4 rectangle 0.048 um above the macro's south edge, and an M4 obstruction
covers the whole macro. The tech LEF sets ``USEMINSPACING OBS OFF``, so the
obstruction counts at its full width, and the M4 spacing table then wants 0.072
um. The upper macro's pin 0 was 0.048 um from the lower macro's obstruction. Each
marker covers the whole width of the pin, so no route to that pin could be clean.
The lower macros' pin 0 faces the standard-cell rows behind the halo and has no
marker. The lower macro's top VDD rail and the upper one's bottom VSS rail (both
0.096 um wide) were also 0.048 um apart. The router does not check fixed
shapes against each other, and the kit has no fakeram GDS for DRC, so no check
reports that pair. The M4 tracks, the orientations, taps, straps and rail vias
were checked and are not involved.

0f12921 parts each stack by one M4 pitch (``stack_gap 0.048`` in
``flow/floorplan.tcl``). The estimate RAMs stay at the north edge, so the weight
RAMs move down to y 137.664 and ``u_prof_ram1`` moves up to y 42.336. Pin 0 then
lies 0.096 um from the lower obstruction, and the rails are 0.096 um apart. With a
gap of a whole pitch every pin stays on a track. ``flow/pins.tcl`` counts the gap,
so no port moves.

Two-macro test
--------------

Two macros stacked as in the block, with ``rd_out[0]`` and ``rd_out[1]`` of each
routed to M4 ports by ``global_route`` and ``detailed_route``
(``GAP=<gap> openroad -threads 2 -exit -no_init``, 40 x 90 um die):

=========================================  ======  =======  =======
Stack, router violations                   Gap 0   0.024    0.048
=========================================  ======  =======  =======
fakeram_256x64 over fakeram_256x64, R0     1       0        0
fakeram7_64x256 over fakeram_256x64, MY    1       not run  0
=========================================  ======  =======  =======

At gap 0 the marker is the block's own, ``Metal Spacing srcs: inst:u_lo net:o0
bbox = (20.0000, 44.0160) - (20.0240, 44.0640) on Layer M4``. At 0.024 um the
router reports no violation, but it gives DRT-0418 for each pin of the upper macro
(for example ``Term u_hi/rd_out[0] has no pins on routing grid``), which rules that
gap out. The second stack was not run at 0.024 um.

The floorplan stage with the gap ran on the synthesized netlist of 37b2b79 (74 s,
1.8 GB). It placed each ``rd_out[0]`` on an M4 track 0.096 um from the lower macro,
and all 425 ports lie where the flow before the change placed them.

Routed with the gap in make signoff of 89678f9 (``runs/make-signoff.rst``), the
router leaves no violation at an SRAM pin: its four markers are two M4 spacings of
net119 to the notch's keep-out, each reported twice.

Spacings at the notch
---------------------

Two more of the 20 violations lie in the 0.27 um strip between the core and the
notch, 3 to 5 um north of its inner corner. Their sources are the notch's
obstructions, not cells. ``initialize_floorplan`` already blocks each of the 30
layers over the notch, and ``flow/floorplan.tcl`` adds M1 to M7 again.

- ``net11933``: a VIA23 on the last M3 track at y 118.449 has its M2 pad 0.013 um
  from the M2 obstruction, where M2 needs 0.018 um. Marker (168.899, 118.440) to
  (168.912, 118.458).
- ``u_seq/_17089_``: a VIA45 on the last M5 track at (168.828, 116.748) has its M4
  pad 0.061 um from the wide M4 obstruction, where the table wants 0.072 um. Marker
  (168.851, 116.736) to (168.912, 116.760).

Both are vias on the last track before the notch that the router left after its
count stopped falling (22 violations from iteration 8 to 10). The fix proposed is
to give the notch obstructions the minimum width as their effective width
(``setEffectiveWidth``), which clears the M4 case, and to block V2 to V4 in a
0.06 um strip along the notch's west and south edges, which the M2 case needs.
Neither has been made or tested.
