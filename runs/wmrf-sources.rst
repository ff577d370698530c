Shared write data and trimmed reads in the WMRF
===============================================

On 3cc08a0 the size check counted 156,019 cells against the bound of 150,000
(176,482 at synthesis). Most of the excess repeated what the clock gates already
do. Every WMRF entry sits behind its own gate, enabled by a write to that entry,
and still had a multiplexer of its sources at each flop: 5,280 bits of A and the
column buffers, 2,880 of Y, Z and W, and 300 of the diagonal. The window copy in
``chest_seq`` kept ``if (s2_take)`` inside the clock gated by ``s2_take``, so each
of its 1,632 flops also had an enable multiplexer of two cells::

    \lag_q[0]$_DFFE_PP_  D from OA21x2 (s1_lags[1504], NAND2x1 of its own QN)

Changes
-------

The four steps below are separate, and the bench passes after each of them with
903 and 1,248 cycles (``signoff --only design,bench``).

1. The copy flops of ``chest_seq`` take the stage 1 outputs directly, and the gate
   is their only enable. What a reset loads through the open gate is replaced by
   the next take.
2. No part of the WMRF is written from two sources in one cycle, so the rows of a
   lane share one multiplexer between R and the lane's result and one between the
   reduction and the lane's result, and the diagonal one between R and the walk.
   Each entry's gate alone picks the source, and only the Y load keeps a
   multiplexer at each entry. The assertion ``write_sources`` checks the premise.
   In a copy of the RTL whose ``chest_cov`` writes R without waiting for
   ``r_free``, it fails in every bench run.
3. Column buffer ``b`` keeps rows ``b + 1`` to 11 only (288 flops fewer), and each
   buffer read has inputs only for the rows that its stream can name.
4. The own-row read ``t`` has no inputs for column 0 of A, which no G operation
   reads, and no sign bits for A, which the lane extends itself. The sequencer no
   longer sets the column 0 select.

``make synth SYNTH_JOBS=4`` of the whole block after each step, counted by the
size check (``signoff run --only size`` on a copy of ``signoff/chest.toml`` that
names the netlist):

========================  ==================  ==================
Step                      cells at synthesis  counted
========================  ==================  ==================
3cc08a0                   176,482             156,019
1, window copy            172,722             152,600
2, shared write data      153,421             137,432
3, buffer rows and reads  151,717             135,963
4, own-row read t         151,065             135,359
========================  ==================  ==================

By unit, counted:

=================  ========  ============
Unit               3cc08a0   this change
=================  ========  ============
``chest_lane`` x4  53,608    53,598
``chest_wmrf``     38,869    21,683
``chest_seq``      30,745    27,273
``chest_interp``   18,586    18,606
=================  ========  ============

The netlist has 23,721 flops (24,012 before) and 27,667 um2 of cells (30,286 um2
before). The floorplan sizes the outline from the netlist, so the L shrinks from
352.512 x 235.440 um to 337.824 x 226.800 um at the same starting utilization.
The outline derived in the specification has not been redone.

Placement
---------

``make place BUILD=build/c3 THREADS=4 SYNTH_JOBS=4`` from synthesis, then ``make
check`` and ``make early`` on the detail-placed database. The stage reports::

    worst slack max -146.6       (before the sizing step)
    worst slack max -0.3         (after it)
    tns max -0.3

    -0.3  18  u_seq/bk_k[1]$_SDFFE_PP1P_/QN  u_seq/iss_read[41]$_SDFF_PN0__copy2/D

==============================  ===================  ===================
Figure                          before               this change
==============================  ===================  ===================
outline                         352.512 x 235.440    337.824 x 226.800
utilization on the L            53.3%                52.7%
SLVT                            23.5%                23.4%
registers replicated            392 (345 better)     288 (247 better)
endpoints below zero, unsized   43                   162
WNS at SS, unsized              -120.0 ps            -146.6 ps
WNS at SS, after sizing         -3.8 ps              -0.3 ps
TNS at SS, after sizing         -7.3 ps              -0.3 ps
scan chains                     1,500 or 1,501       1,482 or 1,483
==============================  ===================  ===================

The figures before are those of ``select-fanout.rst``, on the same RTL. Before
the sizing step the worst endpoint is an address pin of ``u_wgt_ram0``, on a path
that no step of this change touches. The floorplan check and ``signoff --early``
pass.

Tests
-----

``make test`` passes: 28 of 30 and 18 of 20 mutants with the same four survivors
(14, 23, 94 and 109), 99.07% of lines and 97.91% of branches, and the bench gives
903 and 1,248 cycles. ``signoff --only gatesim`` passes on the synthesized netlist
in all twelve runs, from three random starts and from all ones. The final netlist
has no run, as before.

``signoff --only size,structure,crossings`` on a copy of ``signoff/chest.toml``
that names this netlist and the detail-placed database passes every item but the
pending rows of structure and crossings, under which nothing fails on a placed
database.

The row ranges of step 3 follow the stage 2 schedule. No assertion checks that a
select names only those rows, so a select outside them would read zeros, and only
the bench's bit-exact comparison would see it.

Not run: the clock and routing stages, hold, equiv, rtl, and the scan and
four-state simulations on the new netlist.
