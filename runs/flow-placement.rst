First placement of the four-lane RTL
====================================

The netlist of the first synthesis at ``LANES`` = 4 (302,126 cells) was taken
through floorplan, power grid, global placement, scan stitching, register
replication and detailed placement, and timed at SS with
``constraints/chest_func.sdc`` (5% derates, 28 ps setup uncertainty, ideal
clocks, placement parasitics). No timing repair ran beyond ``repair_design``.

::

    make -o build/flow/1_synth.v place
    worst slack max -1305.7
    tns max -8205295.0
    core_clk period_min = 2246.74 fmax = 445.09

=================  ========  ============  ===========================================
Stage              Run time  Peak memory   Result
=================  ========  ============  ===========================================
2_1 floorplan      144 s     2.6 GB        outline, 24,358 scan flops, 5,356 taps
2_2 pdn            341 s     3.0 GB        VDD and VSS connected (check_power_grid)
3_1 global place   2,053 s   4.1 GB        16 chains of 1,522 or 1,523, 2 lockup latches
3_2 replicate      719 s     3.1 GB        686 registers, 1,492 copies
3_3 detail place   167 s     3.4 GB        legal, 45,515 um2
=================  ========  ============  ===========================================

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
WNS at SS                              -1,305.7 ps
TNS at SS                              -8,205 ns
violating endpoints                    15,426
utilization on the L                   53.8% (cells, taps and macros)
SLVT, LVT, RVT                         21.8%, 17.5%, 60.8% of 302,443
=====================================  ===============================

Worst paths by RTL stage
------------------------

The violating endpoints were grouped by the registers they start and end at.

==========  =========  ===============================================================
Worst (ps)  Endpoints  Path
==========  =========  ===============================================================
-1,306      59         ``chest_cov`` ``done`` and ``chest_ingest`` ``sym_state`` to
                       ``chest_cov`` ``step``, ``row``, ``col``, ``read_word``
                       (27 to 31 cells)
-1,083      2,850      ``chest_ingest`` ``sym_state`` to the WMRF's ``yzw`` rows and
                       their clock-gate enables (``u_y_gate``, -969 ps)
-966        312        ``chest_seq`` ``w5_v`` to the WMRF's ``diag``, and to ``w6_diag``
                       (-800 ps)
-902        about 2k   lane ``s3_r_i``, ``s3_r_q`` to the WMRF's ``entry`` rows and
                       ``g_cb`` buffers (write-back through rounding, saturation and
                       the row write multiplexer)
-869        about 230  ``chest_seq`` ``e_j`` to ``iss_lag``, and ``b_j`` to ``iss_tidx``
                       (-554 ps)
-676        about 250  ``chest_interp`` ``est_word`` to the ``g_mac`` half products
-637        46         lane ``s0_a_i`` to ``low_iq`` (one half product a stage)
-628        about 130  ``chest_seq`` ``w2_m`` to ``w3_hi``, ``w3_lo``, and the lanes'
                       ``acc_*_q`` to ``sum_i``, ``sum_q`` (-610 ps)
-623        about 450  ``chest_seq`` ``iss_bc``, ``iss_tidx`` to the lanes' ``s0_a``
                       operand registers
-614        50         lane ``low_iq`` to ``s2_p_q`` (two 57-bit additions in one stage)
-150        18         ``chest_recip`` ``f_5`` to ``tf_6`` (the Newton product)
-65         about 30   the core reset (``rst_q``) to the RAM pins, arbiters and
                       ``chest_out``
==========  =========  ===============================================================

The first two rows are control decoded across units in one cycle: the symbol
state of ``chest_ingest`` steers ``chest_cov`` and the load of the y buffer into
the WMRF, 28 to 31 cells deep, against roughly 20 at this clock. The WMRF rows
are written through a multiplexer over every source (lanes, covariance,
pilots), so each write-back row (``s3_r``, ``w5_v``) carries its own arithmetic
and that multiplexer in one stage. Inside the lanes, the half product and the
combination of two half products with a second addition each fill a stage and
more. These are RTL stages that are too long for 941 ps; sizing and buffering
at the tree stage recover tens of picoseconds, not the 600 to 1,300 here.

A second run
------------

``make place`` with every stage rerun, on the RTL of commit 263f3b1 (309,314 cells,
25,313 flops, synthesis with one ABC process per datapath module), gave the same
picture. The outline grew to 415.584 x 278.640 um at 51.5%.

=================  ========  ============
Stage              Run time  Peak memory
=================  ========  ============
1 synth            784 s     2.7 GB
2_1 floorplan      125 s     2.6 GB
2_2 pdn            368 s     3.2 GB
3_1 global place   1,401 s   4.1 GB
3_2 replicate      873 s     3.2 GB
3_3 detail place   156 s     3.4 GB
=================  ========  ============

::

    replicate: 762 registers drive more than 48 loads
    worst slack max -1224.9
    tns max -7160902.5
    -1224.9  21  u_seq/e_j[3]$_SDFFE_PP1P_/QN  u_seq/iss_lag[29]$_DFF_P_/D

The 762 registers got 1,645 copies; 636 of them came out better, and the median
slack went from -373 to -318 ps. ``make check`` passed (16 chains of 1,582 or
1,583 flops, 53.5% on the L). The worst path is now the estimate-phase lag
selection of ``chest_seq`` (``e_j`` to ``iss_lag``, 21 cells).

Not checked here: timing after the clock tree, hold, routing and congestion
(the placer's estimate ended with 25% of its tiles over capacity), the shift
mode, and the register copies' own D paths, which replication lengthens.
