Register copies and the rtl check
=================================

The rtl check pairs every register of the final netlist with a register of the
RTL and proves each paired next state. It reads the RTL as written first. When
that reading leaves registers unpaired, it reads the RTL again with equal bits
merged (the check's folder then holds ``read_slang-optimised``) and reports the
second reading. On the final netlist of 89678f9 and 8b7c52d the check reports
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
