Design review
=============

The plan was reviewed twice by reading it against the requirements, with concrete
cases worked step by step. Each row gives the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it. Testbench
runs are named by their ``+test`` value (see the verification description,
Testbench).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Admission was tied to R being ready. R depends only on the symbols, so with
       symbols ahead R(n+1) was complete long before the rule allowed, and
       ``pilot_ready`` never rose.
     - serious
     - ``pilot_ready`` rises when the lanes will need the next y within 52 cycles.
       Symbols and R go ahead as soon as there is room.
     - ``lead``, ``workload``
   * - R2
     - Every stage read the live configuration, so a select written mid-window
       changed the weights after part of the window's beats.
     - serious
     - A configuration record is captured at the window's first symbol and travels
       through all three stages.
     - ``config``
   * - R3
     - A 64-bit RAM word written as two AHB halves could be read half-written.
     - serious
     - 64-bit holding register and whole-word writes. Sets are changed by rewriting
       an unselected set and switching the select.
     - ``reload``, ``ahb``
   * - R4
     - A core reset in mid-window left the source, which was not reset, sending the
       rest of the window, which the block took as a new one.
     - serious
     - ``last`` flags on all streams, framing errors and resynchronization.
     - ``core_reset``, ``framing``
   * - R5
     - After a core reset alone, the core's configuration returned to reset values
       while the fabric kept the programmed ones, and a write during the reset
       could never complete.
     - serious
     - The configuration crosses as one block, resent after every core reset.
       Configuration writes never wait on the core, and the streams stay not ready
       until the block arrives.
     - ``core_reset``, ``reset_commit``
   * - R6
     - Long backpressure stopped the output registers' gated clock, so a short core
       reset did not reach them and a dropped window's beat was delivered.
     - serious
     - Every clock gate is forced on while its domain's reset is asserted.
     - ``reset_stall``
   * - R7
     - A fabric reset during an SRAM write cleared the held address and data before
       the core saw the request fall, and a short core reset made the core take the
       same request twice.
     - serious
     - Held data registers have no reset, receivers copy on the rising edge of the
       synchronized request, each side waits for the other's signal low after its
       own reset, and acknowledge synchronizers reset to busy.
     - ``ahb_reset``
   * - R8
     - At the first outline the north-west arm could not hold the four macros with
       room for hold buffers.
     - serious
     - Two macro columns facing a 12 um channel in the north-west corner, output
       logic and pins on the west edge below.
     - ``scripts/check_floorplan.tcl`` on the placed database; global route not
       run yet
   * - R9
     - The cell estimate was smaller than the plan's own registers, so every zone
       was drawn on too small an outline.
     - serious
     - The outline is derived from the first synthesis at 52% utilization and
       frozen with the RTL.
     - record of the first synthesis, floorplan check
   * - R10
     - The block took the whole 3% drop from ideal feeds at the M8 crossings,
       although the modem's grid adds its own drop.
     - serious
     - Adopted in part. The limit stays 3% from the block's M7 pins, the grid is
       designed for 2%, and the integration notes state the feed assumption and
       the split.
     - sign-off ir check, not run yet
   * - R11
     - Twelve taps per interpolated beat made stage 3 miss the interval and the
       latency.
     - minor
     - Four taps, the nearest pilot REs, 240 cycles.
     - ``workload`` latency figure
   * - R12
     - The latency budget left out the admission wait, and a 273-PRB carrier has a
       PRB that a fixed window cannot frame.
     - minor
     - The budget counts the 52-cycle wait. The last window of a symbol is sent as
       PRBs 271 and 272.
     - ``workload`` latency figure, integration notes
   * - R13
     - A lane count was accepted at the 969-cycle limit while the plan asked for
       margin.
     - minor
     - A lane count is accepted at 940 cycles or fewer.
     - ``workload`` window_cycles figure
   * - R14
     - The west-edge output budget left too little time to reach the stage-3 RAMs
       through hold buffers.
     - minor
     - ``est_*`` outputs from flops at the pins, ``est_ready`` into a two-entry skid
       buffer.
     - sign-off timing of the port paths in both modes, not run yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset after a window's symbols were accepted but before its pilots
       left the source sending pilots of window N+1 and symbols of N+2. Both
       streams framed correctly, so every later window was solved with the next
       window's symbols. The equalizer could not tell which windows were lost.
     - serious
     - A window index on both input streams and on the estimate stream. The older
       of two mismatched windows is discarded, and ``WINDOW_DROP`` is set.
     - ``core_reset``, ``framing``
   * - S2
     - A request raised while the core was in reset stayed high after the reset,
       and the core waited for it to fall, so the configuration never arrived and
       the streams stayed not ready.
     - serious
     - The fabric holds every request low while it sees the core in reset and sends
       the block afterwards. The internal core reset lasts at least 16 core cycles.
     - ``reset_commit``, ``core_reset``
   * - S3
     - Two registers written one after the other reached the core as two blocks, so
       a window could take a new port map with an old profile. A fabric reset alone
       sent default values into live traffic.
     - serious
     - Staged registers and a ``COMMIT`` register. Only a commit sends a block, and
       a core reset resends the last committed block.
     - ``config``, ``ahb_reset``
   * - S4
     - Software could not tell when a deselected set was no longer used by windows
       in flight.
     - serious
     - ``STATUS.CFG_BUSY`` stays set until the committed block has reached the core
       and every window with an older record has left stage 3.
     - ``reload``

Clock tree review
-----------------

The Clock tree section of the plan was reviewed against the requirements, the
constraints of both modes and the reports of ``make signoff`` on 37b2b79 (func
mode, SS and FF). Paths that those reports do not show were timed in OpenROAD on
the same run's routed database and SS and FF parasitics, with the func constraints
of 37b2b79 (``report_checks -format full_clock_expanded``). Figures are in ps.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The skew target of 20 ps for pairs that part at the first split breaks the
       section's own bound that no pair of the new tree may pay more than the
       worst path of 37b2b79. That path (``u_seq/bk_k[0]`` to
       ``u_seq/g_sel[10]`` copy 1, -22.0 at SS) pays 36.2 of variation and 1.7
       of skew (launch mean 476.0, capture mean 474.3), 37.9 in all. A pair at
       the first split of a 300 ps tree pays 33.6 plus up to 20 of skew, 53.6,
       so that path would fall to about -38. The 66.8 that ``est_ready`` leaves
       is the budget of a port path, not of a register path.
     - serious
     - Derive the pair skew from the register paths. Either hold setup-critical
       pairs that part at the first split within about 4 of skew, or plan and
       state the 16 that timing repair after the tree must recover.
     - sign-off setup at SS
   * - C2
     - The tightest SRAM input (``u_wgt_ram0`` ``addr_in[7]``, 27.9 at SS) is
       launched by ``u_out/spare_valid`` copy 5, a port register of
       ``est_ready`` in ``chest_out``, through ``u_interp`` and ``g_arb[2]``,
       and not by the arbiter. It parts from the SRAM at ``clkbuf_4_4_0``
       (credit 53.1), and its clock term is 22.9 (launch late 535.8, SRAM early
       459.8). In the new tree the west-edge register and the weight RAM part
       near the first split (about 34 of variation). With the port window (up to
       20 late) and an SRAM clock up to 15 early, the path reaches about
       27.9 + 22.9 - 69 = -18. At zero skew it keeps about 17.
     - serious
     - Take the launchers of each SRAM from the timing paths, set the offset
       against the latest of them with the port window counted, or move or
       replicate ``spare_valid`` beside the arbiters (copy 5 drives 47 loads with
       172 of slew and 106.7 from clock to output).
     - sign-off setup at SS
   * - C3
     - An SRAM cannot part from all its launchers at the leaf. An estimate RAM has
       264 inputs and a leaf has at most 24 pins, and the weight and profile RAMs
       have 74 inputs each. They part at the gate level or above, which costs 14
       at SS and 9 at FF, not 7 and 4.5. The worst SRAM hold path
       (``u_seq/word_q[184]`` to ``u_est_ram1`` ``wd_in[184]``, 7.6 at FF) has
       46.0 from clock to QN, not 34.2, and the SRAM clock 25.4 later than its
       launcher after a credit of 27.9.
     - moderate
     - Budget the hold delay of SRAM inputs at 50 + 8 + 9 less the measured clock
       to output, about 33 per input, and state the level at which each SRAM parts
       from its launchers.
     - sign-off hold at FF
   * - C4
     - The 7% rule is low for the reference register. On the binding
       ``est_ready`` path the reference ``u_seq/u_wmrf/g_cb[2].g_row[9]``
       ``g_used.buffer[2]`` sits behind an ICGx1 and arrives late at 507.6
       against its mean of 471.7 (7.6%). The capture register ``spare_valid``
       copy 3 arrives early at 443.2 against 476.9 (7.1%). The clock term is 64.4
       where the rule gives 61.2. At 300 ps the tree costs about 44, which leaves
       2.7 of the 4.8 kept for the pin stage. The clock check judges 312 port
       registers, while the sign-off clocks check judges 343 because it includes
       the ``scan_*`` ports of func mode.
     - minor
     - Count 7.6% on the reference side, and add ``scan_*`` to the port groups of
       the clock check.
     - clock check, sign-off clocks
   * - C5
     - The pin stage of ``est_ready`` is not fixed by the port budget. The binding
       path carries two hold buffers (``hold3730`` 28.6, ``u_out/hold3731`` 45.8)
       and an AND3x1 of 101.9 with 183.7 of slew, and its hold slack at FF is
       25.8. The 66.8 left to the tree is a result of this netlist's repair, and
       the hold delay on it follows the FF clock term that the new tree changes.
     - minor
     - Derive the window from a pin stage without hold buffers and count the hold
       delay as the tree's cost at FF. Measure again after the tree.
     - sign-off setup at SS, hold at FF
   * - C6
     - The trunk budget of 20 is below every BUFx24 stage in the paths of
       37b2b79, which take 25 to 50 at SS (``clkbuf_0_core_clk`` 48.7 with 12 fF,
       distribution buffers with five to nine loads 37 to 42). A trunk that drives
       four to eight buffers from the south edge to the centroid needs about 40,
       which brings the total to about 300 and leaves none of the 19 kept for the
       spread.
     - minor
     - Budget the trunk at 40 and the levels to 300 in all, or drop one
       distribution level.
     - clock check, insertion at SS
   * - C7
     - The ``fabric_clk`` limits were set from AHB setup only. Its hold
       uncertainty is 75, and port paths get no credit. ``ahb_hsel`` to
       ``u_ahb/dp_valid_q`` pays 17.0 at FF on one leaf buffer (capture late
       144.1, reference early 127.1) and has 8.9 of slack, and ``ahb_hrdata[4]``
       has 7.3 of output hold slack. A tree at the 300 limit (about 193 at FF)
       with a 30 window costs 57 where 37b2b79 pays about 27. The structure of one
       distribution level gives about 200 at SS.
     - minor
     - Set the ``fabric_clk`` insertion limit at about 220 and its window at 20,
       or state the added hold delay on every AHB input and output.
     - sign-off hold at FF
   * - C8
     - The hold case of near pairs holds, with less margin than derived. The worst
       scan link in shift at FF (``u_ingest/record_cfg[46]`` to the SI of
       ``u_seq/g_lane[1].u_lane/s2_v_q[18]``, 3.1) has 34.2 from clock to QN and
       5.6 of hold time. It parts at ``clkbuf_4_2_0`` (credit 33.4) with 6.8 of
       skew, and the uncommon part (about 61 a side) pays 11.0, which is 9% a
       side. At the gate level that is 11.5 plus 6.4 of skew, against 20.6.
     - minor
     - Use 9% a side below the distribution level in the near-pair figures.
     - sign-off hold at FF, both modes

The port derivation was reproduced. The 66.8 left to the tree comes from
``est_window[3]`` (27.2 of slack, 28.4 after the mean), and the worst
``est_ready`` slack is 17.6 at ``spare_valid`` copy 3. The pilot and symbol
figure (188.4), the output figure (202.7) and the pilot hold figure at FF (46.3)
match the reports. The credit on port paths is 0.0 in every port path timed,
including ``ahb_haddr[11]`` at SS, where the reference and the capture register
share the root. The estimate for a gated register against the free tree is borne
out by the read path from ``u_wgt_ram1`` to ``u_interp/digits[1][4]``, which
parts at the root (credit 6.9) and pays a clock term of 113.3.

The insertion delay of 300 and the ``core_clk`` port window of 20 can stand, with
about 2.7 of margin (C4). The skew target for pairs that part at the first split
(C1) and the SRAM offset (C2) cannot stand as derived. The ``fabric_clk`` limits
need the hold side (C7). Shift-mode timing between the two clocks, clock pin slew
and the level delays of the new structure were not checked, because no tree of
that structure has been built.

The plan's Clock tree section was then revised. The limits of the clock check
followed it, and none of the revised targets has been measured, because no tree
of that structure has been built.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - Id
     - Resolution
   * - C1
     - The bound is dropped. Pairs above the gate level keep 20 of skew, and the
       section states that timing repair after the tree must recover up to 14.4
       (32.3 + 20 - 37.9) on setup paths that part at the first split.
   * - C2
     - The SRAM offset is set against the latest launcher taken from the timing
       paths, which counts the port window. The weight RAMs arrive 0 to 5 before
       it, keeping 15 on ``addr_in[7]``. The estimate and profile RAMs keep 0 to
       15, to be confirmed on the placed design. ``spare_valid`` is not moved.
   * - C3
     - The section states the parting level of each SRAM (a distribution level
       for the estimate RAMs, the gate level or above for the others) and budgets
       hold delay at 50 + 8 + 11.5 less the launcher's clock to output, about 35
       per input (39 on an estimate RAM), with the 46.0 of ``word_q[184]``.
   * - C4
     - Port paths count 7.6% on a reference behind a clock gate, so 300 costs
       44.1 and the 20 window keeps 2.7. The clock check takes the ``scan_*``
       ports, as the sign-off clocks check does.
   * - C5
     - The ``est_ready`` pin stage is counted without its 74.4 of hold buffers,
       so the tree and the hold delay share 141.2 and the hold delay may reach
       77.1 at SS. The FF clock term of the new tree is about that of 37b2b79 and
       is measured again after the tree.
   * - C6
     - The trunk is budgeted at 40, and the levels add up to the 300 limit with
       no reserve. Dropping a distribution level would leave at most 64
       gate-level cells, fewer than the 176 WMRF gates.
   * - C7
     - ``fabric_clk`` is limited to 220 of insertion (one distribution level) and
       a 20 window, from AHB hold at FF. About 6 of hold delay is added on
       ``ahb_hrdata[4]`` and 5 on ``ahb_hsel``.
   * - C8
     - Near pairs count 9% a side below the distribution levels at FF (11.5 at
       the gate level). The 10 target stands with 2.7 of margin against the
       20.6 that the worst scan link covers.

Review of the tree as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The section was reviewed again once the clock stage built the tree by location
(``flow/clock.tcl`` at c9a4fa8, on the detail-placed database of eb98d75, row 12
of ``runs/clock-tree-trial.rst``). A copy of that stage's database was loaded in
one OpenROAD session at two threads as ``scripts/clock_skew.tcl`` loads it, with
both corners and placement parasitics, and paths were read with
``report_checks -format full_clock_expanded``. Arrivals from the mean are the
mean of early and late, as sign-off takes them. The ``core_clk`` means are 289.5
at SS and 185.3 at FF, and every register arrives between 263.4 and 331.0 at SS.
Figures are in ps.

Port paths need care in such a session. The constraints pick the reference
register when they are read, before the parasitics, and it comes out as
``u_seq/u_wmrf/g_cb[0].g_row[7].g_used.buffer[0]``, 6.6 early at SS and 6.0 at
FF. The register nearest the mean at one corner alone, as ``corner_reference`` of
``flow/port_reference.tcl`` finds it in the same session, is
``u_seq/lag_q[2][156]`` at SS (late arrival 315.3, against 305.9) and
``u_seq/u_wmrf/g_row_a[6].g_entry[0].g_used.entry[2]`` at FF (early arrival
170.2, against 165.7). The port slacks below are read against the first register
and moved by these differences, 9.4 at SS and 4.6 at FF.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Case worked
     - Severity
     - Finding and change
     - Covered by
   * - C9
     - All 145 ``est_*`` port registers hang on two of the four chains, 88 on
       ``core_clk_level_0_2_0`` and 57 on ``core_clk_level_0_3_0``. They range
       from -12.1 to +3.9 at SS and from -11.0 to +7.9 at FF. The earliest,
       ``u_out/est_inverted[21]``, passes the pin, root and trunk (98.4, late,
       SS), the chain (33.4, 36.2, 44.6), ``core_clk_gate_5`` (52.2) and a leaf
       (32.4). ``est_data[21]`` has 242.2 of setup at SS and 83.4 of hold at FF
       against the sign-off references. ``est_data[73]``, the latest, has 231.1
       and 97.6. The worst estimate outputs have 162.3 of setup
       (``est_data[1]``) and 36.5 of hold (``est_data[115]``). The binding input
       is ``est_ready`` into ``u_out/spare_valid`` copy 4, on the same chain at
       -11.3. It has 65.4 at SS, with a clock term of 57.4 (reference late
       315.3, capture early 257.9) against ``0.147 * 289.5 + 11.3 = 53.9``
       from the section.
     - minor
     - Accepted. The outputs keep more than 150 of their budget and
       ``est_ready`` keeps 65.4. The section calls each chain three BUFx16f,
       but the balance resizes the last buffer of every chain (BUFx5 on
       ``core_clk_level_0_2_0`` and ``core_clk_level_0_4_4``, BUFx8 on the
       others). The text should say so.
     - clock check, sign-off timing at SS and FF
   * - C10
     - The longest gated branch is ``u_seq/u_wmrf/g_row_a[4].g_yzw[1]``, the
       one gate behind the delay buffer. Its 60 registers pass eight cells (root,
       trunk, three distribution levels, ``core_clk_port_delay_0``, the ICGx4,
       a leaf) and arrive 5.7 to 8.7 early at SS. The delay buffer takes 22.3
       late at SS. ``u_ingest/g_y[4].row_inverted[50]`` (behind its own gate
       under ``core_clk_level_1``) reaches ``yzw[36]`` and parts from it at the
       trunk. Its mean is 284.0 against 281.9 at SS and 175.8 against 174.0 at
       FF, so the skew is 2.1 and 1.8, and the hold slack at FF is 10.5
       (credit 8.5). Setup into the branch from ``u_seq/sum_v`` (skew 3.2,
       parting at the trunk) has 240.1, and out of it to ``u_seq/iss_bc[33]``
       (parting at ``core_clk_level_2``, credit 21.4) 208.9. The 14 cells of
       ``u_seq/u_copy_gate`` range from -8.1 to +2.4 at SS.
     - none
     - Accepted. The added stage is the one departure from a uniform path, and
       it costs about 1.6 of derate on each pair that parts above it.
     - sign-off timing at SS and FF
   * - C11
     - The weight RAM clocks are copies of ``core_clk_leaf_128`` and
       ``core_clk_leaf_129`` under ``core_clk_gate_28``, the latest free-branch
       cell (+24.3 to +41.5 at SS). They arrive at 327.1 and 326.5, +12.4 and
       +11.8 after their latest launcher ``u_interp/beat_valid`` (+25.2), and
       +9.0 and +8.4 at FF. The tightest input, ``u_wgt_ram0`` ``addr_in[7]``,
       is launched by ``u_out/spare_valid`` at -6.4, parts from the RAM at the
       trunk (credit 14.4) and has 20.4 at SS. Placed 0 to 5 before
       ``beat_valid``, the clock would come 12.4 to 17.4 earlier and leave this
       input about 4 to 9, not the 15 that the section keeps. The late clock
       costs little: the worst input hold at FF is 10.3 (``u_wgt_ram1``
       ``ce_in``) and 10.7 (``addr_in[7]``, through ``hold5649`` of 20.5), with
       11 hold cells in the input cone of each RAM, and the worst read path
       (``u_wgt_ram1`` to ``u_interp/digits[1][7]`` copy 2, parting at the
       trunk) has 113.3 at SS.
     - moderate
     - Change the target. The offset counts from the latest launcher, but the
       binding input comes from a launcher 31.6 earlier, so the two can't both
       hold. The weight RAM clock should be set by ``addr_in[7]`` keeping 15,
       which on this tree means at least about 7 after the latest launcher.
       The offsets of c9a4fa8 are accepted, and the SRAM buffer on the lowest
       common node (Changes to the clock stage) is dropped for the weight RAMs.
     - sign-off setup at SS, hold at FF
   * - C12
     - Input hold at FF against ``u_seq/u_wmrf/g_row_a[6].g_entry[0]``
       ``g_used.entry[2]``, the FF reference of sign-off. ``sym_data[3]`` into
       ``u_ingest/sym_in_data[3]`` (+7.0 at FF) has 11.1. The clock term is
       37.3 (capture late 207.5, reference early 170.2), and the path carries
       four hold buffers of 49.2 in all. ``scan_in[5]`` into the SI of
       ``u_seq/u_wmrf/g_row_a[9].g_entry[1].g_used.entry[10]`` (-4.8) has
       16.6, and ``pilot_in_data[112]`` (-3.7) has 6.5. The reference picked when
       the constraints are read in a session set up like the clock check is 4.6
       earlier, which reads these as 6.5, 12.0 and 1.9.
     - minor
     - Accepted. The clock term is below the 48.4 that the section allows for a
       register at the edge of the window. Port paths read in such a session
       must be moved to the per-corner references, as the later stages do with
       ``flow/port_reference.tcl``.
     - sign-off hold at FF
   * - C13
     - The section says that structure balances the tree. The chains keep the
       seven stages and part at the trunk, so a chained register pays derate on
       the same uncommon latency as any other (199.3 late below the trunk for
       ``est_inverted[21]``). The branch under ``core_clk_level_0_4``,
       which serves the north-west macro corner, is late without being chained: its BUFx16f takes
       68.2 at SS, and ``core_clk_gate_28``, ``core_clk_gate_29`` and the
       ``u_interp`` word, product and sum gates put registers up to 41.5
       behind the mean. ``u_seq/sc2_low_q[34]`` (+34.0) to ``u_seq/sc3_q[67]`` (+5.3)
       parts at ``core_clk_level_0_4`` with 28.7 of skew, beyond the 20 for
       pairs that part above the gate level. The path has 183.5. The worst hold
       of the stage, the scan link ``u_seq/word_q[231]`` to ``word_q[227]``
       (1.6 at FF), lies inside that branch.
     - minor
     - The section should state that the balance and the chains centre port
       registers only and that the north-west branch lies 30 to 40 late, and
       treat the pair skew rows as budgets that sign-off judges on paths. A
       chain for that branch is not asked for, since its paths have slack.
     - sign-off timing at SS
   * - C14
     - The pin, root and trunk take 98.4 late at SS on every path read, against
       80 in the level table (40 and 40). The levels below meet their budgets on
       the paths read (distribution 118.7, gate 53.7, leaf 35.0 on the
       ``core_clk_level_1_2_3`` path). The insertion is 289.5, inside the 300,
       and the window is met at 12.1 and 13.2 in the stage's own figures.
     - minor
     - Restate the root and trunk budgets from the measured 98.4. The level
       table then adds to about 318 late, and the insertion limit stands on the
       mean, which is below the late figures.
     - clock check, insertion at SS

The window, the insertion delay and the ``est_ready`` budget hold on the tree as
built, and so does the section's argument on derate, since the chains keep the
stage count and the one delay buffer adds a single stage. The weight RAM offset
does not, because it is measured from the wrong launcher (C11). The estimate RAMs
(+0.8 and +0.7 after their latest launcher ``u_seq/word_q[237]`` at SS) and the
profile RAMs (+4.3 and +1.3) were read for their offsets only, and their input
and read paths were not worked.

Everything above uses placement parasitics. Nothing was routed or extracted, and
``scripts/clock_skew.tcl`` was not run again, so the window and insertion of C14
are the stage's own figures, which the arrivals read here match. The slacks
against the per-corner references were derived from the reported paths and the
reference arrivals, not reported directly. The reference that the clock stage
itself picked for its repair, shift mode, ``fabric_clk``, the clock pin slew and
the cloned gates were not checked.

Review of the tree after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree of c9a4fa8 was measured again on the global routing stage's database of
the same run (``runs/clock-tree-trial.rst``, Global routing of the tree), with
the parasitics of its global routes. The clock check and the sessions below ran
at three or four threads. Figures are in ps.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Case worked
     - Severity
     - Finding and change
     - Covered by
   * - C15
     - The ``core_clk`` mean insertion at SS is 304.4 (273.4 to 344.6), over the
       300 of the targets, against 289.5 with placement parasitics. The port
       registers lie within 14.3 at SS and 18.2 at FF. The root, trunk,
       distribution and chain cells are 110 cells, all LVT. In SLVT, swapped on
       a copy of the database and read by the clock check, they give 273.7 at
       SS and 187.3 at FF, with the port registers within 12.8 and 17.0.
     - moderate
     - Those 110 cells become SLVT, a departure from LVT for the clock buffers
       that costs 110 of the 28% SLVT allowance and the leakage of 110 large
       buffers. The gates, leaves and delay buffers stay LVT. The route ECO
       makes the swap on the routed database, on the extracted wires, so that
       the detailed routing of c9a4fa8 stands. On the extracted wires of that
       route the LVT tree came to 277.5 at SS and 179.5 at FF, inside the limit,
       so the global routes overstated it by 26.9. The swap then gave 250.0 and
       170.7, and is kept for the margin that it leaves the later stages and the
       port paths' derate. The clock stage should make it when the stage is
       next run.
     - clock check, insertion at SS
   * - C16
     - The worst setup path of the stage, ``u_seq/g_lane[0].u_lane/s2_v_i[42]``
       to ``s3_data[37]`` (-79.1 at SS), launches at 335.8 through
       ``core_clk_level_2_3_3`` and ``core_clk_gate_81`` and captures at 276.0
       through ``core_clk_level_1_4_1`` and ``core_clk_gate_73``. The pair parts
       at the trunk with 59.8 of skew, 14.7 of it given back as reconvergence
       credit, beyond the 20 of the targets for pairs that part above the gate
       level. Where the two registers stand was not read.
     - moderate
     - Not changed in the tree. The route ECO repairs the data path on the
       extracted wires, and sign-off judges it. A tree that serves each lane
       from one distribution branch would remove this skew and is not built.
     - sign-off timing at SS
