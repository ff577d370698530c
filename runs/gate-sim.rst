Scan shift and four-state reset on the placed netlist
=====================================================

Both gate-level checks of Sedona-CHEST verification (section Gate-level netlists)
ran on the database of the second placement run of ``runs/flow-placement.rst``
(RTL of commit 263f3b1, ``build/flow/3_3_detail_place.odb``), copied into
``build/flow`` with its chain table. OpenROAD wrote its netlist in 38 s: 317,395
instances, 308,806 without tap cells, of them 26,958 scan flops (25,313 in the
chains and 1,645 register copies), 2 lockup latches, 75 clock gates and 6 SRAM
macros. The tools were Verilator 5.046 and Icarus Verilog 13.0, with at most three
threads.

Scan shift
----------

::

    make scan_sim THREADS=3
    verilator: model built in 349 s
    run: Verilator, resets held high, 2095 cycles at 5 ns, random register contents from seed 2, 0.1 s
    run: Verilator, resets held low, 2095 cycles at 5 ns, random register contents from seed 3, 0.1 s
    run: Icarus Verilog, four states, resets held high, 1711 cycles at 5 ns, every register X at the
      start, 1170 s with its compilation
    chain 15: 1582 flops, 2 lockup latches, expected 1582 cycles not inverted; scan_out follows
      scan_in after 1582 cycles, not inverted; four states: X in the first 1581 cycles; 1158 bits
      checked, 0 wrong, 0 unknown: pass
    scan_sim: 16 passed, 0 failed
    PASS in 1177 s

=========  ======  =======  ========  =====================  =====================
Chains     Flops   Latches  Inverted  Length seen            Bits checked
=========  ======  =======  ========  =====================  =====================
0 to 6,    1,582   0        no        1,582 in all runs      1,158 each, 0 wrong,
8 to 14                                                      0 unknown
7          1,583   0        yes       1,583 in all runs      1,155, 0 wrong,
                                                             0 unknown
15         1,582   2        no        1,582 in all runs      1,158, 0 wrong,
                                                             0 unknown
=========  ======  =======  ========  =====================  =====================

In the four-state run every ``scan_out`` was X for its first ``L - 1`` samples and
known after them. A Verilator run takes 0.1 s. With ``scan_en`` a constant in the
testbench, Verilator can remove the functional inputs of the scan flops, which
Icarus Verilog evaluates with the rest of the netlist in 16 to 20 minutes.

The whole check took 1,177 s of wall time with three threads and 5.0 GB of peak
memory: the Verilator build 349 s on two jobs, the two Verilator runs 0.1 s each,
and the Icarus Verilog compilation and run 1,170 s beside them.
An earlier run of the same check, with a comment of the cell models and the
stimulus file of the four-state run changed since, passed in the same way in
998 s (build 304 s, four-state run 961 s).

The check was seen to fail on a copy of the written netlist with two faults: the
scan input of the 800th flop of chain 5 (``u_seq/g_lane[0].u_lane/high_qq[2]``)
left open, and the scan inputs of the 400th and 1,000th flops of chain 12
(``u_seq/u_wmrf/g_row_a[1].yzw[92]`` and ``u_ingest/g_y[5].row[8]``) exchanged,
which cuts the 600 flops between them out of the chain into a loop. The copy
differs from the simulated netlist in three lines::

    -    .SI(\u_seq/g_lane[0].u_lane/_001142_ ));
    +    .SI());
    -    .SI(\u_ingest/_1078_ ));
    +    .SI(\u_seq/u_wmrf/_011242_ ));
    -    .SI(\u_seq/u_wmrf/_011242_ ));
    +    .SI(\u_ingest/_1078_ ));

::

    python3 scripts/gate_sim.py scan build/scan_broken/chest_broken.v \
      --chains build/flow/reports/scan_chains.tsv --out build/scan_broken/run --threads 2
    chain  5: 1582 flops, 0 lockup latches, expected 1582 cycles not inverted; scan_out follows
      scan_in at no length; four states: X in the first 1711 cycles; 1158 bits checked,
      514 wrong, 130 unknown: FAIL
    chain 12: 1582 flops, 0 lockup latches, expected 1582 cycles not inverted; scan_out follows
      scan_in after 982 cycles, not inverted; four states: X in the first 981 cycles; 1158 bits
      checked, 554 wrong, 0 unknown: FAIL
    scan_sim: 14 passed, 2 failed
    FAIL in 1075 s

The Verilator runs see the open input as a constant, so chain 5 shows there as
wrong bits, and the four-state run shows it as X from the open input on. An
earlier run of the same copy with the two Verilator runs alone failed on the same
two chains in 330 s.

A separate four-state run of the whole netlist for 2,095 cycles under Icarus
Verilog, before the check ran it itself, took about 20 minutes and agreed: every
chain was X for ``L - 1`` cycles and then matched in all 514 (513 for chain 7)
later bits.

Four-state reset
----------------

::

    make xprop_sim THREADS=1
    iverilog: compiled in 84 s
    NOTE configuration committed after 2 status reads, STATUS 0x00000003
    NOTE STATUS 0x00000001 after the core reset
    run: at 1105.264 ns of simulated time, 117 s
    pilot_ready    1144 samples after reset, 0 unknown; known from 4.8 ns on: pass
    sym_ready      1144 samples after reset, 0 unknown; known from 4.8 ns on: pass
    est_valid      1144 samples after reset, 0 unknown; known from 4.8 ns on: pass
    est_last       1144 samples after reset, 1084 unknown, the first at 48.050 ns; unknown at the end: FAIL
    ahb_hreadyout  433 samples after reset, 0 unknown; known from 2.6 ns on: pass
    ahb_hresp      433 samples after reset, 0 unknown; known from 2.6 ns on: pass
    est_last with est_valid high: 0 samples, 0 unknown
    AHB: 20 transfers, 2 with ERROR, 0 timed out, 0 reads with unknown data
    data outputs, not checked: est_data_or_window_unknown 1144 scan_out_unknown 1144 of 1144 core samples
    xprop_sim: 5 passed, 1 failed
    FAIL in 208 s

The whole check took 208 s and 3.5 GB on one thread: the netlist written by
OpenROAD, 84 s of compilation and 117 s of simulation. An earlier run with the same
result took 158 s (45 s and 89 s) on a less loaded machine.

The check fails on ``est_last``, which is unknown from the 20th core cycle after
the core reset is released to the end of the run, while ``est_valid`` is low.
``chest_out`` loads it from ``beat_last`` whenever its head entry is free, and
``chest_interp`` loads ``beat_last`` from its pair register, which has no reset.
The other five control outputs pass. The RTL is unchanged here, so the check stays
a miss until the ``last`` flags are qualified with their valid bits.

A first version of the testbench fed ``ahb_hreadyout`` back as ``ahb_hready`` at
all times, as the functional bench does. Then ``ahb_hreadyout`` never left X, and
``ahb_hresp`` was X from the release of the fabric reset on, because ``chest_ahb`` keeps its response register at ``DEFER``
during reset while ``ahb_hready`` is low, and with the feedback that condition is
itself unknown. The testbench now returns ``ahb_hreadyout`` only in the block's
data phases, as an interconnect does.

The check was seen to fail on a copy of the netlist in which the AND gate that
applies the core reset to ``u_out/est_valid`` (``u_out/_1921_``) has its reset
input tied to 1:

::

    python3 scripts/gate_sim.py xprop build/xprop_broken/chest_no_reset.v \
      --out build/xprop_broken/run --threads 1
    NOTE STATUS 0x0000000X after the core reset
    est_valid      1144 samples after reset, 1144 unknown, the first at 29.230 ns; unknown at the end: FAIL
    est_last       1144 samples after reset, 1086 unknown, the first at 47.109 ns; unknown at the end: FAIL
    AHB: 20 transfers, 2 with ERROR, 0 timed out, 2 reads with unknown data
    xprop_sim: 4 passed, 2 failed
    FAIL in 147 s

Scan shift on the pipelined RTL
-------------------------------

The detail-placed database of commit 32ca5a1 (229,635 cells, 25,072 flops, 2
lockup latches), the netlist now written without renaming:

::

    make scan_sim THREADS=3 GATE_INPUT=build/flow/3_3_detail_place.odb
    verilator: model built in 255 s
    run: Icarus Verilog, four states, resets held high, 1566 cycles at 5 ns, every register X at the start, 902 s with its compilation
    scan_sim: 16 passed, 0 failed
    PASS in 931 s

Every chain shifted with its table length (1,437 or 1,438 flops) and polarity in
all three runs.

Reset check on the pipelined RTL
--------------------------------

``chest_out`` now loads ``est_last`` only with a taken beat. The check on the
detail-placed database of commit 32ca5a1:

::

    make xprop_sim THREADS=1 GATE_INPUT=build/flow/3_3_detail_place.odb
    est_last       1144 samples after reset, 0 unknown; known from 4.8 ns on: pass
    xprop_sim: 6 passed, 0 failed
    229635 cells simulated in four states under Icarus Verilog
    PASS in 171 s

Not run
-------

Neither check has run on a clock-tree or routed netlist, which the flow does not
build yet, and neither has delays. Capture cycles, traffic and resets during
traffic were not simulated at gate level.
