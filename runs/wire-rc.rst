Wire RC of the global-route estimate
====================================

Repair after global routing works on ``estimate_parasitics -global_routing``. In
make signoff of 37b2b79 it used the kit's layer RC. The repaired routes then
read -28.2 ps of setup at SS with 62 pins over the 320 ps slew limit. The
sign-off extraction of the same build reads -74.1 ps and 993 pins. e191099
scales the estimate to the extraction and gives the repair a margin for the part
that scaling cannot reach.

Both sides were compared on ``5_1_grt.odb`` of 37b2b79 in OpenROAD sessions at
two threads. The database was loaded as ``flow/route.tcl`` loads it and then
written out with ``estimate_parasitics -global_routing -spef_file``, and the
sign-off ``SS.spef`` was read with ``read_spef -corner ss``. Each SPEF was summed
by net. Layer lengths come from the global-route guides, which give back the
kit's C within 3%. The sign-off extraction has one rules corner (its SS, TT and
FF files are identical), and 57% of its C is coupling, which ``read_spef`` grounds
at full value.

Signal nets of 20 um or more with at least half their length on one layer,
extracted over estimated, kit values:

=====  =====  ======================  ========  ========  ======================
Layer  Nets   C median (10-90%)       R median  Coupling  C, kit to e191099
=====  =====  ======================  ========  ========  ======================
M2     1,733  0.979 (0.61 to 1.16)    0.938     51%       0.1845 to 0.1807 fF/um
M3     4,368  1.037 (0.84 to 1.19)    0.961     57%       0.1540 to 0.1597
M4     4,753  1.080 (0.89 to 1.20)    0.977     64%       0.1894 to 0.2046
M5     1,858  1.044 (0.77 to 1.25)    0.956     57%       0.1716 to 0.1791
M6     2,517  1.167 (0.87 to 1.38)    0.947     62%       0.1761 to 0.2056
M7     209    1.003 (0.85 to 1.34)    0.952     41%       0.1470 to 0.1475
=====  =====  ======================  ========  ========  ======================

``load_stage`` in ``flow/setup.tcl`` now sets each layer to the kit's C and R times
these medians. The median is used because the ratio has a long tail on both sides.
Nets under 20 um are left out because their pin access, not the layer, sets the
ratio (under 5 um the estimate is 1.8 times the extraction in C). With the new
values every layer's median lies within 0.96 to 1.03 in C and 0.98 to 1.00 in R.
For placement, ``set_wire_rc -signal`` takes C times 1.14 (0.1976 fF/um), the
median over nets of 20 um or more on ``3_3_detail_place.odb``. R keeps the kit's
value there, because via stacks put short nets at 1.3 to 1.8 and long nets at 0.77
to 0.96. Clock nets extract at 0.80 of the estimate in C. The global-route
estimate uses the same layer values for clock and signal nets, so the two cannot
be set apart.

Timing at SS on ``5_1_grt.odb`` of 37b2b79, propagated clocks:

==================================  ========  ==========  =========  =========
Parasitics                          WNS (ps)  TNS (ps)    Endpoints  Slew pins
==================================  ========  ==========  =========  =========
estimate, kit values                -28.2     -71.3       4          62
estimate, e191099 values            -38.9     -441.1      46         337
estimate, C at the 75th percentile  -62.9     -3,707.4    215        1,045
sign-off extraction                 -74.1     -2,435.8    103        993
==================================  ========  ==========  =========  =========

The session reading the extraction reproduces the build's own figure of -74.1 ps
and 103 endpoints (``5_3_eco_setup.log``)::

    FIG grt_default: ss setup wns -28.2 ps, tns -71.3 ps, 4 setup endpoints, 62 max-slew pins
    FIG grt_calibrated: ss setup wns -38.9 ps, tns -441.1 ps, 46 setup endpoints, 337 max-slew pins
    FIG route_ss_spef: ss setup wns -74.1 ps, tns -2435.8 ps, 103 setup endpoints, 993 max-slew pins

The calibration corrects the average net. It does not cover the tail. The 993
sign-off slew pins lie on 143 nets with a median length of 120 um, mostly on M6
and M4, and these nets extract at 1.17 times the estimate (1.2 to 1.5 on M6).
They are long, heavily coupled nets on the busy upper layers. C at the 75th
percentile reproduces the slew count, but it doubles the failing endpoints because
it also loads the average net. The worst sign-off path is ``u_seq/state[2]`` to
``u_seq/take_q`` copy 12. It reads +25.2 ps with the kit values, -15.7 ps with
e191099 and -74.1 ps extracted. Its net ``u_seq/_34509_`` (76 um on M4 and M6) is
14.1 fF estimated, 15.8 fF calibrated and 18.0 fF extracted. A margin in repair
covers the tail, so ``flow/route.tcl`` repairs to 20% inside the slew limit and
10% inside the load limit (``repair_design -slew_margin 20 -cap_margin 10``). Load
passed sign-off, with 1% left at its worst pin. Setup is repaired to 20 ps
(``SETUP_MARGIN``). That is less than the 35 ps between the calibrated and
extracted WNS, and the flavour ECO on the extracted wires took 37b2b79 from -74.1
to -22.0 ps.

Not checked: the new values and margins have not yet run through the flow's
repair and routing, so their effect on a routed build is not known. Hold and the
FF corner were not compared. The two nets of the cloned ``u_cdc`` clock gate were
not annotated from the SPEF (STA-1650), as in the build's own log.
