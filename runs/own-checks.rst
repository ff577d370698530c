Project checks in make signoff
==============================

``make signoff`` builds the flow to the GDS and then runs the project's own
checks on the final database (``make own_checks``) ahead of the sign-off
command. Every check runs even when an earlier one fails, and the target fails
at the end if any did. Each was seen to fail on a bad input.

=========================  ===============================  ==================================================
Check                      Figure                           Failure on a bad input
=========================  ===============================  ==================================================
floorplan and scan         outline, utilization on the L    SLVT share: the detail-placed database of 88a0de8
(``check_floorplan.tcl``)  without fillers, SLVT share,     with 146,793 cells swapped to SLVT by a scratch
                           pins, layers, chains             script (below)
clock skew and insertion   insertion, spread and port       a detail-placed database, which has no tree,
(``clock_skew.tcl``)       registers' distance from the     and the insertion limit on the clock stage of
                           mean, SS and FF                  88a0de8 (runs/flow-clock-route.rst)
replicated registers       registers, copies, slack         a table without the slack columns, and a
(``check_replicated.py``)  before and after                 missing table
scan shift                 16 chains at 200 MHz             a chain broken in a copy of the netlist
(``make scan_sim``)                                         (runs/gate-sim.rst)
reset, four states         six control outputs known        ``est_last`` unknown on the database of 263f3b1
(``make xprop_sim``)                                        (runs/gate-sim.rst)
=========================  ===============================  ==================================================

The SLVT share is new in the floorplan check. On the detail-placed database of
88a0de8 it reads 21.1%, and on the swapped copy::

    slvt: 146793 of 221285 cells, 66.3%
    FAIL: slvt share 66.3% exceeds 28%
    check_floorplan: 1 failures

The replicated-register check on the table of 88a0de8 and on two bad inputs::

    replicated: 878 registers, 723 with better slack after replication
    FAIL: /tmp/t/bad.tsv does not start with the columns register loads copies slack_before_ps slack_after_ps
    FAIL: [Errno 2] No such file or directory: '/tmp/t/none.tsv'

No final database exists yet (runs/flow-clock-route.rst), so ``make own_checks``
has not run as a whole. The figures above come from the detail-placed and
clock-stage databases.
