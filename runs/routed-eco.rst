Second routed pass and the flavour ECO
======================================

The flow ran from an empty build folder on 73db71a with ``make final THREADS=12
ROUTE_ITERATIONS=10``. Against the routed run of 489bb5b (``routed.rst``) it has
the clock trunks' non-default rule with double spacing only (7f1a17c), register
arrays named by word and bit in synthesis (bf6b751), buffers on the ports and the
scan ports free while ``repair_design`` runs (187e80c), and the clock gates' delay
buffers under names that the SPEF reader finds (73db71a). The ECO stage of fd6b989
then ran on the same routed database.

Stages
------

=====================  ==============================================================
Stage                  73db71a, ``THREADS=12``
=====================  ==============================================================
synthesis              156 s, 151,130 cells, 27,658 um2
floorplan, grid        39 s and 97 s; box 336.960 x 224.640 um (see Outline)
global placement       261 s, 16 chains, 217 links between clock groups, 231 input
                       and 190 output buffers
replication            129 s, 287 registers over 48 loads
detail placement       74 s, WNS 1.9 ps at SS
clock stage            301 s, 3.6 GB; 7,793 hold buffers; setup 0.0 ps at SS, hold
                       11.3 ps at SS and 5.9 ps at FF
global routing         745 s, 5.5 GB; no overflow, 33.0% of resources
 before repair         setup -80.9 ps at SS (137 endpoints), hold -5.9 ps at FF
 after repair          setup 1.3 ps, hold 13.7 ps at SS and 9.4 ps at FF; 986 hold
                       buffers, 164,257 cells
detailed routing       6,823 s, peak 32.4 GB; 35 violations after 11 iterations
final stage, GDS       335 s and 30 s
=====================  ==============================================================

The detailed router's iterations (log of ``make route``)::

    iteration   0      1      2      3     4    5    6    7    8    9    10
    violations  74,548 16,403 14,867 1,118 197  112  86   72   72   35   35
    minutes     18.8   32.5   23.6   15.1  4.9  2.2  1.3  1.9  1.8  5.3  0.2

Pin access took 4.2 minutes before them.

The 35 left are 14 shorts (12 on M4), 13 spacing, 5 end-of-line keep-outs, 3
end-of-line and one cut spacing, on M2, M4, V4 and M5. The wire is 1,497,382 um
long with 2,017,024 vias, and nothing lies on M1, M8 or M9. With the trunks at
the minimum width the count fell from 14,867 to 1,118 in the fourth iteration,
where on 489bb5b, with double-width trunks, three iterations had left 24,390;
the earlier record's view that later iterations would not converge held only for
the double-width trunks.

Timing on the routed wires
--------------------------

The final stage's own extraction (``extract_parasitics``, one SPEF read for each
corner)::

    final ss: setup -82.8 ps, hold -3.1 ps
    final ff: setup 226.1 ps, hold -10.3 ps
    final: 149 setup and 5 hold endpoints violate

Hold is near (-50.0 ps at FF on 489bb5b), since the delay buffers of the clock
gates now carry their parasitics. Setup is as far from the clock as global
routing before repair. The worst path, ``u_ingest/record_window[7]`` to
``u_ingest/u_cov/read_word[1]``, loses 66 ps to skew (launch clock at 493.0 ps,
capture at 426.9 ps) and carries 205 to 245 ps slews on three SLVT drivers of
long routed nets (``NAND2x1``, ``OAI21x1``, ``AND2x2``). A swap of flavour can't
mend either. Reading the SPEF back still warns of one instance and two nets that
the clock stage's gate cloning names with a hierarchical prefix
(``clone_1_u_cdc/u_bus_copy_gate/u_icg``, ``clonenet_1_u_cdc/bus_copy_clk``), so
that clock gate and its four registers' clock net are timed without wire
parasitics in the flow.

Flavour ECO
-----------

``make eco`` (fd6b989) swaps flavours on the routed database. The kit's L, R and
SL cells share their size, pins and obstructions and differ only in the implant
layer, so no cell moves and no wire changes. On the routed database above::

    routed ss: setup -82.8 ps, hold -3.1 ps
    routed ff: setup 226.1 ps, hold -10.3 ps
    setup swaps ss: setup -41.0 ps, hold -3.1 ps          69 swaps (41 LVT and 28 RVT to SLVT)
    hold round 1: 5 endpoints within 2 ps, 4 cells swapped
    hold round 4: 4 endpoints within 2 ps, 0 cells swapped, 4 paths without a cell to swap
    after eco ss: setup -41.0 ps, hold 8.2 ps
    after eco ff: setup 226.1 ps, hold -6.4 ps
    after eco: 16 setup and 4 hold endpoints violate
    eco: 75 cells changed flavour (69 for setup, 6 for hold), SLVT 22.0% of the cells

The final stage on the ECO's database gave the same figures from a fresh
extraction. The resizer stopped with 16 endpoints open, since their paths hold
no further cell to swap. Setup took 405 s and the apply session 989 s.

Two trials before the stage stood failed, and both are kept here. In the first the
resizer ran in the same session as the rest, and its swaps handed the cells' nets
to the global router, which dropped their detailed wires: the stage stopped on
199 unrouted nets. The resizer now only writes its list of swaps
(``reports/5_3_setup_swaps.tsv``), and the second session applies it with
``replace_cell``, which keeps the wires. In the second the hold swaps took LVT
for the slowest flavour, so that RVT cells turned LVT and hold went from -10.3 to
-21.3 ps at FF; the order is SLVT, LVT, RVT from fast to slow, and the stage now
swaps that way. The stage's check that no net loses its wire has not yet been
seen to fail; the earlier check that every net is routed failed on the first
trial. Its check that a cell changes nothing but its flavour failed on a bad
input, a swap list that turns ``hold4286`` from BUFx2 into BUFx4 (``ECO_STEP=apply``
on a scratch folder)::

    Error: eco.tcl, 214 eco: hold4286 changed from BUFx2_ASAP7_75t_R at 8046 163620 MX to BUFx4_ASAP7_75t_R at 8046 163620 MX

Outline
-------

The floorplan sized the L from the synthesized cell area at 52%. The 10 flops
that bf6b751 saves moved it to 336.960 x 224.640 um, one site column and one row
pair under the outline frozen with the RTL (337.824 x 226.800 um), and this run
was made on that smaller L (56,771 um2, 57.0% used when routed). 54e6546 fixes
the outline at the frozen figures, and the floorplan check now fails on any
other box: it failed on the placed database of this run and passed on that of
54e6546, which, from an empty folder with ``THREADS=3``, gave::

    outline: box 337.824 x 226.800 um, notch from (168.912, 113.400), L area 57463.9 um2; ... utilization 0.514
    cts ss: setup -0.1 ps, hold 14.7 ps
    cts ff: setup 242.6 ps, hold 7.3 ps
    repaired ss: setup -13.8 ps, hold 27.5 ps
    repaired ff: setup 231.4 ps, hold 5.9 ps
    repaired: 6 setup and 0 hold endpoints violate

That database was not routed.

Own checks
----------

``make own_checks THREADS=4`` on the final database of 73db71a (921 s):

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
floorplan check            passes: 57.0% of the L used, SLVT 21.9% of 165,248 cells,
                           no row, cell, pin or wire in the notch (the box check of
                           54e6546 was not in this run)
clock skew and insertion   core_clk at SS 453.2 ps (393.5 to 485.5), port registers
                           within 16.8 ps, at FF 291.4 ps, within 16.9 ps;
                           fabric_clk 207.4 ps and 129.7 ps, within 17.6 and 7.0 ps;
                           fails on the insertion delay (limit 300 ps)
replicated registers       287 registers, 254 with better slack
scan shift, 200 MHz        16 of 16 chains, 467 s
four-state reset           6 of 6 control outputs known after reset, 104 s
=========================  ==========================================================

On the ECO's database the floorplan check passes with SLVT at 22.0%.

Whole sign-off run
------------------

``signoff run signoff/chest.toml --record -j 6`` ran on the final database and GDS
of 73db71a, from a checkout of 73db71a, in 5,159 s beside the ECO and its own
timing run. It wrote ``runs/signoff.csv``. Every check that fails is on the
pending list, so the verdict is open rather than failed::

    SIGNOFF OPEN chest (not signed off): 21 passed; open: rtl, routing, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========  ====================================================================
Check        Worst figures
===========  ====================================================================
slack        setup -82.8 ps in func at SS, 149 of 49,723 endpoints, TNS
             -2.46 ns; setup met at TT and FF and in shift. Hold -5.3 ps at SS
             and -5.2 ps at TT (``scan_in[2]`` to a scan input, 2 endpoints),
             -8.9 ps at FF (``ahb_hsize[1]`` to ``u_ahb/dp_target_q[1]``, 4
             endpoints), the same in both modes
clocks       port registers within the limit (port skew 26.0 ps); 3 clock pins
             over 60 ps of slew at TT, the worst 103.1 ps at
             ``u_cdc/bus_select_q[0]`` copy 2, behind the cloned clock gate
electrical   779 pins over 320 ps of slew at SS, the worst
             ``u_seq/u_wmrf/_78214_/B`` at 523 ps; 72 at TT and 63 at FF, the
             worst the scan enable pins of the ``take_q`` copies at 386 ps.
             Every port has a buffer
routing      13 shorts, 12 of them pilot pins on M4 at the notch's west edge
             against VDD (x = 168.162 um) and ``sym_window[3]`` on M5 at the
             notch's south edge against VSS; end-of-line and spacing
             violations of AHB and scan pins on M5 at the south edge against
             the VSS rail; ``est_rdata0[0]`` and ``est_rdata1[0]`` on M4 beside
             their SRAMs. The router reported 35, the check 33 violations
drc          8 markers of M4.AUX.3 (M4 may not bend) at the same pilot pins; the
             other judged rules pass in 157 of 782 windows
lvs          2 shorts: VDD to ``pilot_data[126]``, ``[21]`` and ``[23]``, and VSS
             to ``sym_window[3]``
rtl          20 of 174 outputs, 16,402 of 24,193 register next states and 22 of
             830 macro inputs differ over random cycles
===========  ====================================================================

Figures of the passing checks: power 106.6 mW on the workload in func at TT
(internal 59.2 mW, switching 28.1 mW, leakage 1.3 mW, macros 35.9 mW), static
drop 0.92% (6.43 mV) on VDD and 0.93% (6.54 mV) on VSS with ideal supplies on
the M7 pins, 99,818 timed endpoints, 26 exceptions covering 1,270 endpoints, die
75,695 um2 (the smaller L), cells 26,273 um2, wire 1,497,383 um. The power and
drop of the fakerams rest on their Liberty views and are estimates.

Against the run of 489bb5b, the trunks' rule and the routing iterations took the
router's shorts from 2,423 to 13 and the DRC from 18 failing rules to one; the
port buffers and the free scan ports took the ports without a buffer from 163 to
none and the worst slew at SS from 3.37 ns to 523 ps. Hold at FF went from
-50.0 to -8.9 ps and the port registers came within the limit, with the clock
gates' delay buffers now annotated and far fewer detours; how much each change
gave was not separated. Every short left lies at a pin on an edge of
the die or the notch, where a pin shape meets a rail or strap of the grid; that
was read from the check's coordinates, and the grid and pin scripts were not
changed in this run.

The flavour ECO in sign-off
---------------------------

``signoff run signoff/chest.toml --only slack,clocks,electrical,parasitics -j 4``
on the final database of fd6b989 (the routed database above, with the ECO), in
2,716 s::

    PASS  parasitics   3 of 3 items passed
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.040966 ns, u_ingest/u_cov/r_col[3]$_DFF_P_/QN to
            u_seq/u_wmrf/g_row_a[10].g_entry[6].g_used.u_gate/u_icg/ENA; 16 of 49723 endpoints miss,
            by 0.1079 ns in all
            fail hold/func/FF: -0.00495 ns, ahb_hwrite to u_ahb/dp_write_q$_DFFE_PP_/D; 3 of 49516
            endpoints miss
            fail hold/shift/FF: the same
    OPEN  clocks       14 of 16 items passed (the same 3 clock pins)
    OPEN  electrical   7 of 13 items passed (733 pins over the slew limit at SS)

Hold at SS and TT passes after the ECO. The three hold misses at FF run from
AHB inputs to their first registers, whose paths hold no cell with 40 ps of
setup to spare.
