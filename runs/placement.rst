Placement of the full netlist
=============================

The netlist of commit e672222 (309,314 cells, 832 s of synthesis) was placed with
the flow of commit 1660ece as ``make ci`` places it: ``GPL_TIMING_DRIVEN=0`` and
``GPL_REPAIR=0``, so global placement runs by wire length and congestion and no
stage runs ``repair_design``. A second run of the same flow with the repair left
in stood in the first ``repair_design`` after global placement for over 40 minutes
without finishing an iteration and was not waited for.

=====================  ========  ===========
Stage                  Time      Peak memory
=====================  ========  ===========
floorplan and scan     193 s     2.6 GB
power grid             331 s     3.2 GB
global placement       1,218 s   3.4 GB
replication            328 s     3.2 GB
detail placement       210 s     3.3 GB
=====================  ========  ===========

Result
------

::

    scan: 25313 flops in 16 chains, 2 lockup latches
    replicate: 762 registers drive more than 48 loads
    Design area 45177 um^2 39% utilization.
    worst slack max -2669.7
    tns max -15863659.0

The 39% is over the bounding box. On the L the placed cells, taps and macros take
52.0% (``scripts/check_floorplan.tcl``). The chains hold 1,582 or 1,583 flops
each. Of the cells, 16.2% are LVT, 62.0% RVT and 21.8% SLVT, within the 28% bound
on SLVT.

Cause
-----

The worst 200 endpoints all start at ``u_core_rst_sync/rst_q``, the last stage of
the core reset synchronizer. Registers use a synchronous reset, so this one flop
drives the reset input of most core registers through eight unbuffered cells.
Without ``repair_design`` the slack figures measure the unbuffered nets and not the
logic: the setup report's first crossing path spends 528 ps in one INVx1 that
drives 79 fF. Replication made some registers worse for the same reason
(``u_seq/p_k[0]``, 2,415 loads in 50 copies, -635 ps before and -1,936 ps after),
because the copies' nets were not buffered either.

===============================  ======  ======  =================  ================
Register                         Loads   Copies  Slack before (ps)  Slack after (ps)
===============================  ======  ======  =================  ================
``u_seq/iss_tidx[0]``            3,548   73      -999.3             -870.9
``u_seq/p_k[0]``                 2,415   50      -635.2             -1,935.7
``u_seq/b_k[0]``                 2,127   44      -285.3             -1,569.4
``u_seq/walk_m[0]``              2,122   44      -494.2             -1,595.9
``u_seq/iss_tidx[1]``            1,769   36      -1,056.2           -855.2
``u_ingest/u_cov/step[1]``       1,541   32      258.2              41.0
===============================  ======  ======  =================  ================

The whole table, written by ``flow/replicate.tcl`` in that run, is
``runs/replicated_registers.tsv``.

What follows
------------

Placed timing within 5% of the period is not reached. Three causes are known and
none is fixed yet. The synchronous core reset needs a distribution of its own
(registered copies behind the synchronizer, one per unit, so that the
synchronizer's last stage drives a handful of flops). The sequencer's issue and
pivot-step registers fan out to thousands of WMRF read multiplexer inputs, which
points at the WMRF's read structure as much as at replication. And
``repair_design`` must finish at this size, which it did not in 40 minutes; a
smaller netlist would help every stage.
