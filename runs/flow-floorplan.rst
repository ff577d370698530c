Floorplan from the first synthesis
==================================

``flow/floorplan.tcl`` sizes the outline from the netlist that enters it, after
every flop has become its scan twin. The netlist of the four-lane synthesis
(see the synthesis record) gave::

    scan: 24358 flops swapped to SDFH
    vt: 79917 of 302126 cells were slvt, 7407 turned lvt
    outline: cells 37887.8 um2, macros 5921.2 um2, L 84248.1 um2 at 0.52
    outline: box 411.264 x 274.320 um, notch from (205.632, 137.160), L area 84613.5 um2, utilization 0.518

Derivation
----------

The L is a box of width W and height 2W/3 less its north-east quarter, so its
area is 3/4 x W x 2W/3 = W^2/2, and W = sqrt(2A).

===============================  ==============================================
Quantity                         Value
===============================  ==============================================
cell area, scan flops included   37,887.8 um2
macro area (LEF)                 5,921.2 um2 (4 x 16.72 x 42.0 + 2 x 33.25 x 46.8)
L area at 52%                    (37,887.8 + 5,921.2) / 0.52 = 84,248.1 um2
W = sqrt(2A)                     410.49 um, rounded up to 411.264 (476 x 0.864)
H = 2W/3                         274.18 um, rounded up to 274.320 (127 x 2.16)
notch                            x from 205.632, y from 137.160 (W/2, H/2)
L area as built                  84,613.5 um2, starting utilization 51.8%
===============================  ==============================================

W is kept to a multiple of 0.864 um so that W/2 falls on the site grid
(0.054 um), and H to a multiple of 2.16 um so that H/2 falls on whole rows
(0.27 um) and the macro origins on the M4 track pitch (0.048 um). The core is
the same L, one row (0.27 um) inside the die, so that the rails along the edges
and their vias lie inside the die.

OpenROAD accepts the L as a polygon die and core: rows, taps and the power grid
stop at the notch. The notch still gets a hard placement blockage and M1 to M7
obstructions, because the global placer and router work on the bounding box.

Macros
------

==============  ===========  ============================  ============
Instance        Orientation  Lower left (um)               Pins face
==============  ===========  ============================  ============
u_est_ram0      MY           (0.270, 227.232)              the channel
u_wgt_ram0      MY           (16.800, 185.232)             the channel
u_est_ram1      R0           (45.520, 227.232)             the channel
u_wgt_ram1      R0           (45.520, 185.232)             the channel
u_prof_ram0     R0           (394.274, 0.288)              west
u_prof_ram1     R0           (394.274, 42.288)             west
==============  ===========  ============================  ============

The channel between the two columns is 12 um wide (33.520 to 45.520 um). The
south-east arm is 137 um tall, so the profile RAMs stack on the east edge with
their pins towards ``chest_cov``. Rows stop 2 um from every macro, and taps
stand every 25 um on every row (3,014 endcaps, 5,356 taps).

Power grid
----------

The grid of ``flow/pdn.tcl`` (M1 and M2 rails, M5 and M6 straps at 5.4 um, M7
straps of 0.544 um at 10.8 um as the block's pins, V6 arrays at a 0.078 um cut
pitch) was analysed on the placed database with OpenROAD's own tools, fed over
all M7 straps, at SS with a flat 10% activity (92 mW, 18 mW of it in the
fakerams)::

    analyze_power_grid -net VDD -corner ss -source_type STRAPS
    Average IR drop  : 4.20e-04 V
    Worstcase IR drop: 2.23e-02 V
    Percentage drop  : 3.53 %

Four of 310,819 nodes lie beyond 2%, all at the clock gate of ``u_seq`` that
drives 1,633 flops unbuffered before the clock tree, and at cells beside it. The
figure is an estimate: there is no clock tree, no workload activity, and the
feed is every M7 strap rather than the modem's M8 crossings.

Not checked here: routing of the channel and the pin edges, and the drop with
sign-off's sources and power. The plan's outline of 247 x 165 um no longer holds at this cell area.
