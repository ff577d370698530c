Synthesis of register arrays
============================

The first synthesis of the complete RTL (``make synth`` and ``make synth
LANES=5``) ran for 27 and 31 minutes and then stopped in the Verilog backend::

    Not mapping memory \cb_q in module \chest_wmrf$chest.u_seq.u_wmrf
      (write clock 1 is incompatible with other clocks).
    33. Executing Verilog backend.
    ERROR: Assert `port.en == State::S1' failed in kernel/mem.cc:492.

``read_slang`` takes every variable with an unpacked dimension as a memory
candidate. ``chest_wmrf`` writes each of ``cb_q``, ``diag_q``, ``a_q`` and
``yzw_q`` from several gated clocks (one clock gate per row), so the inferred
memories had write ports on different clocks, which ``memory_map`` refuses,
and the unmapped memory cells reached the backend.

``flow/synth.tcl`` now reads the RTL with ``--no-implicit-memories``, so every
array stays registers. The block has no memory that synthesis should infer (the
six SRAMs are instances), and no other setting changed. Both lane counts then
completed; their figures are in the record of the first synthesis and the lane
count.

=============================  ==========  ==========
Figure                         LANES = 4   LANES = 5
=============================  ==========  ==========
first run                      failed      failed
with --no-implicit-memories    1,853 s     2,138 s
peak memory                    2.7 GB      3.1 GB
=============================  ==========  ==========

ABC took 83% of the run (``Time spent: 83% 1x abc (1569 sec)``), one module at a
time, so a lane count that adds a lane adds about 200 s.

The statistics are taken from the written netlist, read back in a fresh design:
``stat`` on the live design stopped with an uncaught exception after the
first module. Not checked: the netlist was not simulated here.
