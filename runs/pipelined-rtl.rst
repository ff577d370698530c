Synthesis and placement of the pipelined RTL
============================================

The placement of commit 263f3b1 missed the clock by 1,225 ps, on RTL stages of 21
to 31 cells (runs/flow-placement.rst). The RTL of commit d020493 shortens them and
distributes the core reset:

- the lanes multiply 30 x 24 bits as radix-4 Booth digits into a carry-save tree
  with the rounding folded in, and register the shift and saturation before the
  write; the lag is rotated by the pilot symbol in place of W, which gives the same
  exact product and lets the operand shrink from 32 to 30 bits;
- the WMRF's read and write selects are one-hot and registered, and every WMRF
  entry has its own clock gate;
- the estimate-phase lag is chosen one operation ahead, and the Newton products of
  the reciprocal are Booth trees;
- the serving interpolation uses Booth digits into a carry-save tree with one
  accumulator, and stage 3 is two cycles shorter;
- each core unit registers the synchronized core reset once, one cycle behind the
  synchronizer.

The bench passes at 898 cycles a window and a latency of 1,243 cycles.

Synthesis
---------

``make synth`` took 508 s (six ABC processes) and gave 221,223 cells, 33,700 um2 and
23,243 flops, against 309,314 cells and 42,700 um2 at commit e672222.

=========================  ==========  ===========
Unit                       e672222     d020493
=========================  ==========  ===========
``chest_lane`` x 4         128,766     78,344
``chest_wmrf``             78,074      63,150
``chest_seq`` (own logic)  39,741      38,741
``chest_interp``           37,397      19,884
``chest_cov``              10,237      9,657
``chest_ingest``           5,939       2,753
``chest_recip``            4,883       4,237
=========================  ==========  ===========

The count is still 1.5 times the bound of 150,000 cells. The sixteen lane
multipliers and the WMRF's 8,712 flops with their one-hot multiplexers are most
of it.

Placement
---------

``make place THREADS=8``, then ``make check``, on the content of d020493:

=================  ========  ============
Stage              Run time  Peak memory
=================  ========  ============
2_1 floorplan      126 s     2.2 GB
2_2 pdn            253 s     2.4 GB
3_1 global place   932 s     3.2 GB
3_2 replicate      535 s     2.5 GB
3_3 detail place   136 s     2.7 GB
=================  ========  ============

::

    replicate: 773 registers drive more than 48 loads
    Design area 36837 um^2 40% utilization.
    worst slack max -475.6
    tns max -235240.6
    outline: 369.792 x 248.400 um, notch from (184.896, 124.200)
    utilization: 53.5% of 68892.2 um2
    check_floorplan: pass

The outline follows the smaller netlist at 52% starting utilization. The chains
hold 1,452 or 1,453 flops, with 2 lockup latches. SLVT is 21.7% of the cells. Of
the 773 replicated registers, 643 came out better, and the median slack rose from
+72 to +142 ps (``reports/3_2_replicated.tsv`` of the run).

==========  =========  =====  ======================================================
Worst (ps)  Endpoints  Cells  Path
==========  =========  =====  ======================================================
-476        57         18     ``chest_seq`` ``w4_j`` through the WMRF diagonal read
                              to ``clamp_sticky`` and the pivot walk
-428        8          26     lane ``acc_q`` to ``chest_seq`` ``sum_q`` (the
                              back-substitution reduction over the lanes)
-424        45         18     ``seq_reset_q`` to the enables of the WMRF's Y, Z, W
                              clock gates
-399        52         14     ``chest_seq`` broadcast to the lanes' operand registers
-358        5          14     ``seq_reset_q`` into ``chest_ingest`` through the
                              stage-2 handshake
-228        33         27     ``chest_seq`` to the WMRF entries
==========  =========  =====  ======================================================

WNS went from -1,225 to -476 ps and TNS from -7,161 to -235 ns. Every path in the
list lies in stage 2 or starts at its reset copy. The worst one also shows weak
drivers that placement does not size (an INVx1 on 14.7 fF taking 162 ps), because
the placement stages run ``repair_design`` and no setup repair.

A second run
------------

Commit 32ca5a1 carries the rest of the stage-2 work: the lag rotation's sign in the
lanes' Booth negate bits, the walk's diagonal and X read a stage early, ``s2_take``
from a register decided a cycle ahead, the estimate word register as
``est_wdata`` (256 flops fewer) and the reduction and the scaler as single
carry-save trees. It also loads ``est_last`` only with a taken beat. The same
commands gave:

=================  ========  ============
Stage              Run time  Peak memory
=================  ========  ============
1 synth            520 s     2.1 GB
2_1 floorplan      114 s     2.2 GB
2_2 pdn            268 s     2.5 GB
3_1 global place   917 s     3.3 GB
3_2 replicate      700 s     2.7 GB
3_3 detail place   139 s     2.8 GB
=================  ========  ============

::

    226663 cells, 34241 um2, 22995 flops
    replicate: 816 registers drive more than 48 loads
    Design area 37395 um^2 41% utilization.
    worst slack max -325.0
    tns max -139922.0
    utilization: 53.9% of 69375.1 um2
    check_floorplan: pass

The lanes grew by about 1,500 cells each with the negate bits, so the count rose
slightly. SLVT is 21.4% of the cells. Of the 816 replicated registers 675 came out
better, and the median slack rose from +86 to +134 ps.

==========  =========  =====  ======================================================
Worst (ps)  Endpoints  Cells  Path
==========  =========  =====  ======================================================
-325        26         19     lane ``acc_q_q`` to ``chest_seq`` ``sum_*``, the
                              reduction over the lanes in one cycle
-270        54         9      ``chest_seq`` ``iss_read`` to the lanes: the one-hot
                              read select across the 350 um of the lanes
-232        66         18-20  ``chest_seq`` ``y_ant``, ``y_k`` to the Y-phase issue
                              decision
-226        31         13     ``chest_seq`` scoreboard to the hazard and issue logic
-181        15         10     ``chest_seq`` ``sum_q`` to the WMRF
-149        5          22     ``chest_seq`` ``p_phase`` to the issue decision
==========  =========  =====  ======================================================

WNS went from -476 to -325 ps and TNS from -235 to -140 ns. What is left is the
reduction, which needs a stage of its own, the broadcast of the issue register to
four lanes that lie apart, and the issue decision of ``chest_seq``.

A third run
-----------

Commit 88a0de8 gives the lanes' reduction a stage of its own (the scoreboard grows
to seven entries and back substitution by four cycles), selects the broadcast read
by one-hot registers loaded a cycle ahead, issues the estimate operations without
a hazard check under an assertion and holds the pivot target in a register. The
bench gives 902 cycles a window and a latency of 1,247 cycles.

=================  ========  ============
Stage              Run time  Peak memory
=================  ========  ============
1 synth            569 s     2.0 GB
2_1 floorplan      102 s     2.2 GB
2_2 pdn            251 s     2.5 GB
3_1 global place   1,140 s   3.3 GB
3_2 replicate      691 s     2.7 GB
3_3 detail place   156 s     2.8 GB
=================  ========  ============

::

    224800 cells, 34067 um2, 23266 flops
    replicate: 878 registers drive more than 48 loads
    Design area 37518 um^2 41% utilization.
    worst slack max -304.0
    tns max -156896.5
    outline: 372.384 x 248.400 um, notch from (186.192, 124.200)
    utilization: 54.1% of 69375.1 um2
    check_floorplan: pass

SLVT is 21.1% of the cells, and the chains hold 1,454 or 1,455 flops. Of the 878
replicated registers 723 came out better, and the median slack rose from +65 to
+141 ps.

==========  =========  =====  ======================================================
Worst (ps)  Endpoints  Cells  Path
==========  =========  =====  ======================================================
-304        14         23     ``chest_seq`` estimate scaler, first stage to itself
                              through the carry-save tree
-301        54         9-13   ``chest_seq`` ``iss_read`` to the lanes' operand and
                              addend registers
-242        13         17-20  ``chest_seq`` ``xcount`` to ``iss_read``, ``g_sel`` and
                              ``iss_bc``
-241        118        26     ``chest_seq`` ``w*_diag`` to the WMRF's diagonal
==========  =========  =====  ======================================================

WNS went from -325 to -304 ps, and TNS from -140 to -157 ns. The reduction left the
list, as the unit timing of the change expected, but the issue broadcast to the
lanes did not move: its nine to thirteen cells are short, and the loss is in the
wire from the WMRF's read multiplexers to lanes that lie up to 350 um apart. A
copy of the issue register in each lane would add a cycle of issue latency to the
pivot chain, whose largest interval already reaches the limit of 16 in step 6, so
the next step is in the placement of the lanes and their rows, or in a schedule
that absorbs that cycle.

``signoff run --only crossings,structure`` on this detail-placed database passes
both: the nine crossing items and the seven structure items, with the two lockup
latches and ``ahb_htrans[0]`` listed.

Not checked here: clock trees, hold, routing and congestion.
