make signoff from a clean clone (9ada867)
=========================================

Run: ``git clone`` of 9ada867 into an empty folder, ``build`` linked to an empty
folder, then ``make signoff THREADS=12 ROUTE_ITERATIONS=10 SIGNOFF_FLAGS="--record -j 6"``.
A flow trial at three threads ran beside it for part of the time. Wall time
4 h 10 min 43 s; exit status 2 (the sign-off verdict is FAIL, and the own checks fail on
insertion delay).

Stages (elapsed, from the stage logs): synthesis 148 s (151,130 cells), floorplan
44 s, grid 105 s, global placement 289 s, replication 141 s, detail placement
152 s, clock 324 s, global routing 1,570 s (no overflow; after repair setup
-13.8 ps at SS, hold 5.9 ps at FF), detailed routing 6,320 s (peak 31.2 GB,
18 violations left after ten iterations), ECO 605 s and 304 s, final stage 243 s.

ECO (``build/flow/5_3_eco.log``): 153 cells changed flavour, 143 for setup and 10
for hold; setup at SS from the routed database's figure to -27.5 ps, hold at FF
-2.7 ps on the stage's own extraction; SLVT 22.1% of the cells.

Whole sign-off, ``signoff run signoff/chest.toml --record -j 6``: SIGNOFF FAIL,
20 checks pass.

- failed: gatesim and lvs. LVS passes all its items; it fails only because the
  pending list still held a row for it, which is now removed. gatesim fails on
  the final netlist from random start states 2 and 3 in all twelve bench runs
  ("fabric in reset: ahb_hreadyout 0 ahb_hresp 0" from core cycle 12, then
  "ahb_hreadyout low with no transfer in its data phase"). The synthesized
  netlist passes. Reading ``chest_ahb``: during reset a response register that
  holds DEFER keeps it while ``ahb_hready`` is low, and in the bench
  ``ahb_hready`` follows ``ahb_hreadyout``, which is low in DEFER; a register that
  powers up as DEFER therefore stalls the port through the fabric reset. The
  73db71a netlist passed with the same seeds, since its random start values fell
  elsewhere. This is an RTL fault at power-up; it is not fixed here.
- open, on the pending list:

  - slack: setup -27.5 ps in func at SS (8 endpoints, TNS -0.083 ns); met at TT
    and FF and in shift. Hold met in both modes at SS (+23.5 ps), TT (+12.8 ps)
    and FF (+1.8 ps).
  - routing: 18 router violations, at AHB pins on M5 beside VSS straps on the
    south edge and at three SRAM pins. No short.
  - drc: 2 markers of M5.S.2 at ahb_hrdata[24] (135.56, 0.23).
  - clocks: 8 clock pins over 60 ps of slew at TT (138.9 ps) behind the cloned
    gate of ``u_cdc``; port skew 35.9 ps passes.
  - electrical: 800 pins over 320 ps of slew at SS (worst 694 ps), 71 at TT,
    44 at FF.
  - rtl: 21 of 174 outputs and 17,506 of 24,213 register next states differ over
    random cycles.

- figures (``build/signoff/full/report.json``): power 105.9 mW at TT (macros
  36.0 mW, an estimate); IR drop 1.49% (10.4 mV), ideal supplies on the M7 pins;
  die 337.824 x 226.800 um, bounding box 76,618 um2; 165,228 placed cells.

Own checks (``make own_checks`` inside ``make signoff``): floorplan pass
(utilization 56.3% of the 57,464 um2 L, SLVT 22.1%), scan shift and four-state
reset pass, replicated registers pass; the clock check fails on insertion,
417.9 ps at SS against 300 ps.

Not landed from this session: a pin placement that keeps M4 and M5 pins clear
of the grid's rails and straps, with a floorplan check for it, and flat names for
the clock gates that the clock stage clones. They were run to global routing
only, at three threads, where core_clk latency at a WMRF register read 717.6 ps
against 485.6 ps in this run and hold at FF after repair -28.0 ps; the cause was
not found.
