One-hot selects of the column buffer and reciprocal reads
=========================================================

On 5a924bd the 30 worst placed endpoints were the 50 copies of ``p_k[0]``
(-361.0 ps at SS). The pivot, bulk and walk counters were the binary selects of the
WMRF's column buffer reads and of the pivot's reciprocal read, so ABC hung over
2,000 multiplexer inputs on bit 0 of each. Replication then gave each of them 44
to 50 copies, and the issue decision drove one D net to all the copies across the
block through about ten buffers.

Commit 345eb93 decodes one-hot selects (``cb_next_sel``, ``cb_bulk_sel``,
``cb_walk_sel``, ``x_rsel``) in every cycle from the counters' values after the
choice. A select bit drives only its 48 or 22 multiplexer inputs, and the
counters drive only the decisions.

Loads a bit, through buffers and inverters (a scratch count on the netlists,
not kept):

=========================  ===========================  ============
Register                   5a924bd                      345eb93
=========================  ===========================  ============
``p_k[0..3]``              2,412, 1,227, 76, 58         32, 31, 28, 28
``p_target[0..3]``         311, 161, 111, 62            26, 17, 16, 20
``b_k[0..1]``              2,137, 1,081                 22, 22
``walk_m[0..1]``           2,128, 1,072                 16, 17
=========================  ===========================  ============

``make place THREADS=4 SYNTH_JOBS=4`` on the RTL of 345eb93 (in a worktree of its
own, 41 minutes):

==============================  ===================  ===================
Figure                          5a924bd              345eb93
==============================  ===================  ===================
cells at synthesis              181,895              176,488
counted by the size check       160,680              156,020
area at synthesis               30,595 um2           30,286 um2
registers replicated            412                  392 (345 better)
placed area                     33,621 um2           33,171 um2
SLVT                            23.5%                23.5%
placed WNS at SS                -361.0 ps            -120.0 ps
placed TNS at SS                -36.1 ns             -1.58 ns
==============================  ===================  ===================

43 endpoints still miss. The worst start at the issue read select of lane 3::

    -120.0  11  u_seq/iss_read[47]$_SDFF_PN0_/QN  u_seq/g_lane[3].u_lane/s0_b_i[4]$_DFF_P_/D
    -109.4  13  u_seq/iss_read[47]$_SDFF_PN0_/QN  u_seq/g_lane[3].u_lane/s0_b_i[12]$_DFF_P_/D
     -77.0  10  u_seq/iss_read[62]$_SDFF_PN0_/QN  u_seq/g_lane[3].u_lane/s0_b_i[5]$_DFF_P_/D
     -47.0  15  u_seq/take_q$_SDFF_PP0_/QN        u_seq/est_distance[1]$_DFF_P__copy15/D

``iss_read[47]`` is an SDFHx1 with a 285 ps slew and an INVx1 of 154 ps ahead of
the WMRF's AND-OR tree and the lane's multiplexer, so its drive, not the logic,
is what remains of this path.

The bench passes with 903 and 1,248 cycles. Each new assertion failed on a stale
select in 11 of the 16 bench runs.

Sizing on placed wires
----------------------

The remaining misses are drive, not logic depth: ABC sized every cell without
wires, so an SDFHx1 that now drives 22 fF of wire gives a 285 ps slew and the
INVx1 behind it takes 154 ps. The detail placement stage now resizes cells on the
placed wires (``repair_timing -setup -skip_buffering -skip_gate_cloning
-skip_buffer_removal``), adding and removing no buffer, and places again.
``PLACE_SIZING=0`` leaves the step out. It was run on the replicated database of
the run above, with the commands of ``make place`` (``STEP=detail``, 4 threads,
296 s)::

    worst slack max -120.0       (before the sizing step)
    worst slack max -3.8         (after it)
    tns max -7.3

==============================  ===================  ===================
Figure                          repair_design only   with sizing
==============================  ===================  ===================
placed WNS at SS                -120.0 ps            -3.8 ps
placed TNS at SS                -1.58 ns             -7.3 ps
placed area                     33,171 um2           33,171 um2
SLVT                            23.5%                23.5%
utilization on the L            53.3%                53.3%
==============================  ===================  ===================

The three endpoints still below zero are the issue read selects into lane 3 and
the ``y_k`` decision into a copy of ``iss_read``::

    -3.8  10  u_seq/iss_read[77]$_SDFF_PN0_/QN  u_seq/g_lane[3].u_lane/s0_b_i[3]$_DFF_P_/D
    -2.5  11  u_seq/iss_read[40]$_SDFF_PN0_/QN  u_seq/g_lane[3].u_lane/s0_a_i[9]$_DFF_P_/D
    -0.9  15  u_seq/y_k[0]$_SDFFE_PP0P_/QN      u_seq/iss_read[59]$_SDFF_PN0__copy2/D

A whole ``make place BUILD=build/head THREADS=4 SYNTH_JOBS=4`` of commit 8bef0f6,
from synthesis, gave the same figures (176,488 cells, -120.0 ps before the
sizing step, -3.8 ps and -7.3 ps after it, SLVT 23.5%, 316 s for the stage).

Hold was not repaired at this stage (the clocks are ideal until the clock stage).
The clock and routing stages have not run on this netlist.
