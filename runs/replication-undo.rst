Replication undone where it does not pay
========================================

In make signoff of 37b2b79 the replication stage copied 285 registers, and 42 of
them had less output slack with their copies than without
(``reports/3_2_replicated.tsv``, 243 better). The 42 were timed at each load pin
on ``3_1_global_place.odb``, ``3_2_replicate.odb`` and ``3_3_detail_place.odb`` of
that build, with ``estimate_parasitics -placement`` in OpenROAD sessions at two
threads. Each loss was split at the worst load pin into the change of arrival at
that pin and the change beyond it.

In 38 registers the worst path still runs through the replicated net. The
register keeps the load group nearest to it, and replication removes the buffer
tree that repair had built around its SDFHx1, makes the register an SDFHx4 and
gives it up to 48 direct loads. The register is not moved to its group's centre,
so the critical load ends up 1.9 to 43.7 um away (10 um or more in 25 cases).
Arrival at QN rose by more than 5 ps in 31 of them, by up to 49 ps. The losses are
0.4 to 41.4 ps, and each of the 38 kept at least 92 ps of slack, so their copies
cost area and bought nothing. Examples are ``u_interp/digits[1][31]`` (167.4 to
126.0 ps, QN from 60 to 100 ps, load 13 um away) and
``u_seq/g_lane[0].u_lane/s2_active`` (487.9 to 448.8 ps).

In the other four the worst path ends at the D pin of another register's copy.
The copy stands at the centre of its own loads, far from its D logic, and the D
net now spans the register and every copy. ``u_seq/y_z`` went from 108.3 to -14.8
ps at ``u_seq/iss_read[41]`` copy 4, losing 153 ps beyond its load. The others
are ``u_seq/est_j[0]``, ``u_interp/read_step[16]`` and ``u_interp/saved_tap[0]``.
Undoing these registers would not recover that slack. Legalization was ruled out
as a cause, because the slack at the critical load changed by -4.6 to +1.5 ps from
``3_2`` to ``3_3`` for 41 of the 42.

The rule (cbbd8c3, ``flow/replicate.tcl``)
------------------------------------------

After replication and ``repair_design``, every register is timed once with all
copies in place. A register whose output slack has not gained at least 5 ps
(``REPLICATE_MARGIN_PS``) gets back its cell, its buffer tree, its loads and its
scan links as they were recorded before the split, and its copies and their
buffers are removed. 5 ps is the largest change of these slacks from global to
legal placement in 37b2b79 (4.6 ps). The exception is a register whose worst path
ends at another register's copy, which keeps its copies. Undone registers are
listed in ``reports/3_2_replication_undone.tsv``. An earlier form that also undid
registers whose copies' D slack had fallen was rejected. It undid 114 registers,
among them ``u_seq/iss_read[43]`` (output slack -262.5 ps with copies against
+194.4 ps), and the worst slack went from -94.6 to -262.5 ps.

On a copy of 37b2b79's ``3_1_global_place.odb`` (``BUILD=<copy> openroad -no_init
-no_splash -threads 2 -exit flow/replicate.tcl``, 4 min 26 s, 2.1 GB), slacks
read on the reloaded ``3_2_replicate.odb``:

=========================================  ===============  ===============
Figure                                     37b2b79          cbbd8c3
=========================================  ===============  ===============
registers keeping copies                   285              242 (43 undone)
copies                                     634              571
``check_replicated.py``                    285, 243 better  242, 238 better
worst slack at SS                          -165.5 ps        -165.5 ps
TNS                                        -15,377.0 ps     -15,230.6 ps
violating endpoints                        310              309
design area                                30,358 um2       30,362 um2
=========================================  ===============  ===============

The 43 undone are the 38 above and five that gained less than 5 ps. 35 of them
have better slack than with copies (mean +13.5 ps, -6.0 to +42.6 ps), and the 242
kept are unchanged or up to 19.0 ps better. The four registers of the second
kind keep their copies, and their loss stays as it was.

On the global placement of the 88dba5e trial, with the flow of 89678f9
(``3_2.log``, then ``python3 scripts/check_replicated.py`` on both tables)::

    replicate: u_seq/y_z$_SDFFE_PP0P_ keeps its copies, its worst path ends at u_seq/iss_read[44]$_SDFF_PN0__copy3/D
    replicate: 239 registers keep their copies, 46 are left as they were
    worst slack max -141.1
    elapsed 243.44 s, peak 2017224 kB
    replicated: 239 registers, 236 with better slack after replication, 46 undone

Open: the slacks of a reloaded ``3_2_replicate.odb`` are about 70 ps below those
of the replication session at the worst path, in both runs, and the cause is not
known. Nothing after CTS was timed, so skew between copies was not looked at. A
copy that should stand between its D driver and its loads is not handled, and the
register itself is not moved to its group's centre. Neither was tried.
