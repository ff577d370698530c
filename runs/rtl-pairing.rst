Register copies and the rtl check
=================================

The rtl check pairs every register of the final netlist with a register of the
RTL and proves each paired next state. It reads the RTL as written first. When
that reading leaves registers unpaired, it reads the RTL again with equal bits
merged and reports the second reading. The check's folder then holds
``read_slang-optimised``, but so do the folders of two runs that were not turned
(see Slack limit in the replication stage), so the readings below are told apart
by their counts. On the final netlist of 89678f9 and 8b7c52d the check reports
17,624 of 24,170 register next states differing, with the copies of 145 of the
248 replicated registers unpaired (``chest:rtl`` in ``signoff/pending``).

The runs below used the global placement and replication databases of the flow
run of eb98d75, whose RTL is that of main. Each scratch configuration is
``signoff/chest.toml`` with only ``files.odb`` (and ``files.synth``, to the same
run's netlist) changed, run from the checkout as
``signoff run <configuration> --only rtl -j 2 --out <folder>`` (signoff 1.6d).
Copies of ``3_2_replicate.odb`` were edited with ``runs/rtl_pairing_drop.tcl``,
which removes the copies of the registers that a list keeps or drops and hands
their loads to the register, and ``runs/rtl_pairing_feedback.tcl``, which moves
chosen loads of copies back to their register::

    IN=3_2_replicate.odb OUT=<odb> KEEP=<list> \
      openroad -no_init -no_splash -threads 2 -exit runs/rtl_pairing_drop.tcl

Runs
----

"Turned" means the check went on to the merging reading. Runs stopped after
turning have no counts.

================================= ======== ====== ==============================================
Database                          Copies   Result Figures
================================= ======== ====== ==============================================
``3_1_global_place.odb``          0        PASS   6 of 6, 361 s
``3_2_replicate.odb``             586      FAIL   17,605 of 24,173 next states differ; 466 netlist
                                                  and 367 RTL registers unpaired, 381 of them
                                                  copies of 145 registers; 719 s
copies of the 103 paired only     205      PASS   6 of 6, 517 s
copies of the 145 only            381      FAIL   17,305 of 23,986; the same 466 and 367
                                                  unpaired; 1,035 s
``u_seq/w0_ai[13]`` only          1        PASS   6 of 6, 419 s
8 with RTL-equal bits only        71       PASS   6 of 6, 606 s
all but those 8                   515      turned
``u_interp`` (45 registers)       65       PASS   6 of 6, 328 s
lanes and ``u_seq`` w0 to w4      156      PASS   6 of 6, 370 s
(67 registers)
25 others of ``u_ingest``,        89       turned
``u_cdc``, ``u_out``, ``u_seq``
11 of them, ``y_z`` included      61       PASS   6 of 6, 440 s
the other 14 (``u_cdc``,          28       turned
``record_cfg``, ``u_cov``)
``u_cdc``, ``record_cfg``,        24       PASS   6 of 6, 406 s
``u_cov/r_we``
``u_cov/row[0]`` only             1        turned
``u_cov/col[0]``, ``col[1]``      3        FAIL   725 of 24,023; 7 netlist registers unpaired
only                                              (the 3 copies and ``pick_col[0]`` to ``[3]``);
                                                  708 s
all but ``y_z`` and               584      turned
``u_cov/row[0]``
all but ``u_cov`` row and col     582      FAIL   120 of 24,555; 48 unpaired, every one a copy of
                                                  ``u_seq/g_sel``; 33 RTL registers unpaired, as
                                                  at global placement; 1,091 s
the same without ``y_z``          581      FAIL   120 of 24,554; the same 48 copies unpaired;
                                                  829 s
the same without                  575      FAIL   120 of 24,642; the same 48 copies unpaired;
``seq_reset_q``                                   788 s
pick registers of ``row[0]``      586      turned
and ``col[0]`` fed from the
register instead of its copy
================================= ======== ====== ==============================================

The 145
-------

The 145 registers are a product of the merging reading. Apart from those of
``u_cov`` row and col, their copies pair in the written reading, since every
other subset of them tried above passes there. The copies of the 145 alone give
the same 466 unpaired registers as the whole database. The hypothesis that they are registers merged by synthesis from equal
RTL bits does not hold. A flattened read of the RTL with ``opt -full`` finds
such bits behind 8 of the 145 (``est_distance[12]`` to ``[14]``, which
synthesis merged from the four lanes, ``s2_first`` of lanes 1 to 3,
``seq_reset_q`` and ``u_ingest/reset_q``) and behind none of the 103. The copies
of those 8 alone pass, and the database without them still turns. Copies that
feed their own register do not decide it either. Only ``u_seq/y_z`` and
``u_ingest/u_cov/row[0]`` have a copy in their own next-state logic, and the set
with ``y_z`` passes. No copy reaches its register through one or two more
registers, except one copy of ``u_seq/take_q``, which is in that passing set too.
The D, SE and SI nets of the copies, their inverters and their polarity do not
separate the two groups.

Cause
-----

The copies of ``chest_cov``'s ``row`` and ``col`` counters turn the check. The
single copy of ``row[0]`` does so alone, and the three copies of ``col[0]`` and
``col[1]`` leave ``pick_col`` unpaired with them. Without these three registers
the check stays on the written reading, and only the 48 copies of
``u_seq/g_sel`` remain unpaired, which make the 120 differences (``iss_bc``,
``red_z[0]``) and leave ``iss_op[1]`` and ``order_q`` undecided. The copies of
``g_sel`` pair in the run of the 103, but not beside the other copies, and
removing the copies of ``y_z`` or of ``seq_reset_q``, both of which feed
``g_sel``'s next state, does not pair them. So whether a copy pairs depends on
which other copies are present, not on its own name, and renaming cannot help. Which property of ``row`` and ``col`` the check trips on was not
found: moving the loads of ``pick_row[0]`` and ``pick_col[0]``, the only loads
that these copies drive alone among register inputs, back to the register did
not stop the turn.

The three registers needed no copies. Before replication their output slack was
+423.6 ps (``row[0]``), +496.3 ps (``col[0]``) and +453.4 ps (``col[1]``), and
155 of the 248 registers had more than +100 ps.

Fix
---

The replication stage already gives back a register whose copies gain less
than 5 ps. The same rule can leave alone a register whose output slack before
replication is above a limit, and the limit must lie below the +423.6 ps of
``row[0]``, so that ``row`` and ``col`` keep no copies. The run without their
copies shows what that gives: the check stays on the written reading, and 120
next states differ instead of 17,605. The run record then lists these registers
with the undone ones. A limit was not chosen or run (at +100 ps, 155 of the 248
registers would keep no copies). ``g_sel`` has down to -115.2 ps and still needs
copies, so the 120 differences through its copies remain. Until the copies that
keep them unpaired are found, ``chest:rtl`` stays a ``tool:`` row, with the
checks that stand in for it as before. The flow was not changed here.

Not checked
-----------

The flow's replication stage was not run with any change, and no database
after replication other than the edited copies of ``3_2_replicate.odb`` was
checked. ``col[0]`` and ``col[1]`` were not tried apart, and the copies that keep
``g_sel``'s copies unpaired were not bisected. The merging reading's
own pairing of the 145 was not examined further. Equivalence of the edited
databases with the synthesized netlist was not run. The rtl check decides them
on outputs and macro inputs, which passed in every run.

Slack limit in the replication stage
------------------------------------

The slack limit gives ``flow/replicate.tcl`` a second kind of register to give
back. It was tried as a patch on a copy of the global placement of eb98d75 (below)
and is in the flow since the commit that removed ``runs/replication-slack.patch``.
After
``repair_design``, with every copy in place, a register whose output slack
before replication is above ``REPLICATE_SLACK_LIMIT_PS`` (200 ps) gets back its
cell, its buffer tree and its loads, whatever its copies gain. This rule is
applied before the one that lets a register keep copies when its worst path ends
at another register's copy. Such a register is listed in
``reports/3_2_replication_undone.tsv`` beside those whose copies gained less
than 5 ps, and the table's new last column, ``reason``, reads
``slack_over_limit`` or ``gain_under_margin``. ``scripts/check_replicated.py``
reads the new column and fails on any other value, as it does on a table
without the column, a slack that is not a number or a register listed as both
kept and undone (tried on edited copies of this run's tables and on the table of
eb98d75's run).

The limit must lie well above the slack that a placed path of this flow loses
by routing, so that a register left alone does not turn critical later. The
largest loss in the records is 65.2 ps, from +5.5 ps after the clock stage to
-59.7 ps on the global routes before repair (clock stage of c9a4fa8,
``clock-tree-trial.rst``). The stages of 89678f9 went from +0.3 ps after the
clock stage to -28.4 ps after repair on the global routes and -32.4 ps
extracted. 200 ps is three times the larger loss and lies 223.6 ps below the
+423.6 ps of ``row[0]``. The registers' slacks run across 200 ps without a gap
(199.6 and 200.1 ps are the nearest), so the limit rests on the routing loss
alone. No other value was run.

Run
~~~

The stage, with the patch applied to 1c8c457, ran on a copy of the global
placement of the flow run of eb98d75,
whose replication database is the one examined above, and the tables were
checked::

    BUILD=<copy> openroad -no_init -no_splash -threads 3 -exit flow/replicate.tcl
    replicate: 286 registers drive more than 48 loads
    replicate: u_seq/y_z$_SDFFE_PP0P_ keeps its copies, its worst path ends at u_seq/iss_read[68]$_SDFF_PN0__copy3/D
    replicate: 208 registers keep their copies, 78 are left as they were (47 over 200.0 ps before, 31 gained under 5.0 ps)
    worst slack max -217.3
    elapsed 552.12 s, peak 2016756 kB

    python3 scripts/check_replicated.py 3_2_replicated.tsv 3_2_replication_undone.tsv
    replicated: 208 registers, 206 with better slack after replication, 78 undone (47 over the slack limit)

The rtl check then ran alone on this run's ``3_2_replicate.odb``, with a scratch
configuration as above (``files.synth`` is the netlist of the same flow run),
from the checkout::

    signoff run <configuration> --only rtl -j 2 --out <folder>
    FAIL  rtl          5 of 6 items passed, 1090 s
            fail registers: 120 of 24450 registers' next states differ from the RTL: u_seq.iss_bc[0], u_seq.iss_bc[10], u_seq.iss_bc[11], u_seq.iss_bc[12], u_seq.iss_bc[13] and 115 more
            note: 33 registers of the RTL have no partner: u_seq.w1_square[1], u_seq.w1_square[0], u_seq.cs_i[1], u_seq.cs_i[0], u_seq.cs_q[1] and 28 more
            note: 48 registers of the final netlist have no partner: u_seq.g_sel[0]$_SDFFE_PP1P__copy1, u_seq.g_sel[10]$_SDFFE_PP0P__copy1, u_seq.g_sel[11]$_SDFFE_PP0P__copy1, u_seq.g_sel[12]$_SDFFE_PP0P__copy1, u_seq.g_sel[13]$_SDFFE_PP0P__copy1 and 43 more
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Slacks in the table below were read on the reloaded databases at SS with
placement parasitics.

======================================  ========================  ==========================
Figure                                  eb98d75                   limit of 200 ps
======================================  ========================  ==========================
registers over 48 loads                 286                       286
registers keeping copies                248                       208
registers left as they were             38                        78 (47 over the limit)
copies                                  586                       474
worst slack, TNS                        -217.3 ps, -7,871.5 ps    -217.3 ps, -7,871.5 ps
violating endpoints, slew violations    97, 20                    97, 20
design area                             30,482 um2                30,469 um2
rtl check                               17,605 of 24,173 next     120 of 24,450 next states
                                        states differ             differ
unpaired, netlist and RTL               466 and 367               48 and 33
rtl check time                          719 s                     1,090 s
======================================  ========================  ==========================

The 47 left alone by the limit are ``row[0]``, ``col[0]`` and ``col[1]`` of
``u_cov``, 33 other registers that kept copies before, the four that had kept
them by the worst-path rule (``u_interp/read_step[16]``,
``u_interp/saved_tap[0]``, ``u_seq/est_j[0]`` and ``est_j[1]``) and seven that
had been given back already. The 40 that had kept copies held 112 of them, which
is the whole drop from 586 to 474. The lowest output slack of the 47 after the
stage is +179.0 ps (``saved_tap[0]``). The four of the worst-path rule end 87 to
165 ps below their slack before replication, and lower than with their copies,
since their worst paths ended at other registers' copies in eb98d75's run.
``u_seq/w1_m[0]`` and ``w1_m[1]`` lose 27 to 30 ps. Worst slack, TNS and violations did not change.

Without the copies of ``row`` and ``col`` the check gives the figures of the
edited run without them above. The 120 differences are ``u_seq/iss_bc`` and
``red_z[0]`` (60 each), ``iss_op[1]``, ``order_q[1]`` and ``y_ant[1]`` are
undecided, and the 48 unpaired netlist registers are the copies of
``u_seq/g_sel``. The check's folder holds ``read_slang-optimised`` here too, as
did the folder of that edited run, so the folder alone does not tell the two
readings apart. ``chest:rtl`` still fails, now on the copies of ``g_sel`` alone,
which need their copies (down to -115.2 ps).

Two rows of the stage's own tables disagree with the reloaded database:
``u_out/spare_valid`` reads -745.1 ps after replication in the session and
-217.3 ps reloaded, and ``u_interp/read_bank`` (given back, 9 copies tried)
reads -387.5 ps and +386.6 ps. Both session figures lie below the session's own
worst slack, and the other 284 rows agree within 0.5 ps, as do all 286 rows of
eb98d75's run. The cause was not found.

Not run: detail placement and the later stages on this database, so the slack of
the 47 after the clock tree and routing is not measured. Equivalence with the
synthesized netlist, hold and the other sign-off checks were not run. The copies
that keep ``g_sel``'s copies unpaired were not looked for, and
``signoff/pending`` was left as it is.

The clock-stage database of 9d9c5d2's RTL
-----------------------------------------

The flow run of ``runs/flow-ports.rst`` replicates with the slack limit (195
registers keep 440 copies). Its clock-stage database (``4_1_cts.odb``, with scan
and the copies, before hold buffers) was linked as the final database of a
worktree at e4ed125 and judged alone with signoff 1.6d::

    signoff run signoff/chest.toml --only lock,rtl -j 2

The check ran 814 s and fails as before: ports, the 174 outputs, clocks, resets
and the 830 macro inputs pass, and 15,029 of 24,245 register next states differ.
273 registers of the netlist have no partner, 252 of them copies (the most are
those of ``u_seq/take_q``, 38, ``u_seq/est_distance[12]``, 31, and
``est_distance[13]``, 15), and 303 RTL registers have no partner (among them
bits of ``u_seq/sc0_q``, ``sc0_i`` and the lanes' ``s0_addend_i``, which
synthesis merges). The check's points list 12,383 registers unmatched, 2,646 that
differ and 576 on one side only. The ``tool:`` row stays, with this run added to
its reason. The final database of this RTL has not been judged.
