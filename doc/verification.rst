Sedona-CHEST verification
=========================

Reference model
---------------

``model/chest_model.py`` is the bit-exact integer model of the datapath. It is
written from the Arithmetic section of the Sedona-CHEST specification alone and
uses only the Python standard library. A complex value is a tuple ``(I, Q)`` of
Python integers, and each function carries one step of that section, so that a
unit can be checked against the step it implements.

==================================  =================================================
Function                            Result
==================================  =================================================
``rnd(x, s)``, ``sat(x, n)``        rounding half up, saturation to ``n`` bits
``recip(d)``, ``RECIP_TABLE``       ``(X, p)`` of a pivot after the clamp, the table
``lags_from_ram(cfg, ram)``         ``lags[s][k]`` from the profile words
``weights_from_ram(cfg, ram)``      ``G[s][n][t]`` of serving slots 0 and 1
``covariance(cfg, syms, lags)``     ``A[i][j]`` for ``j <= i``
``factor_solve(A, Y)``              ``L``, ``recips``, ``pivots``, ``clamp``,
                                    ``A_steps``, ``Yfwd``, ``Z``, ``W``
``estimates(cfg, syms, lags, W)``   ``E[s][i][a]``
``output_beats(cfg, E, weights)``   96 beats of four ``(I, Q)`` slot values
``window(cfg, pilots, syms, ram)``  all of the above, ``beats128`` and the flags
                                    ``clamp`` and ``saturated``
==================================  =================================================

``A_steps[k]`` is the lower triangle after column step ``k``. A pivot that was
clamped keeps its computed value there, and ``pivots`` holds the value after the
clamp. ``python3 model/chest_model.py dump CASE WINDOW`` prints every intermediate
of one window of a case in ``tests/cases``, and marks each beat that differs from
the expected beat in the case file.

``python3 model/test_model.py`` checks rounding and saturation at their edges, the
reciprocal against ``1/d`` for every ``d`` below 2^16 and every third ``d`` from
2^22 to 2^23 (every mantissa), a two-port window worked by hand, the pivot clamp,
and that the model reproduces every committed case. The relative error of the
reciprocal, ``|X d 2^-(16+p) - 1|``, is at most 2.32 x 2^-16 over all mantissas,
and the test holds it to 2.5 x 2^-16.

Case files
----------

``python3 model/gen_cases.py`` writes the cases into ``tests/cases/<case>/``, and
``python3 model/gen_cases.py --check`` regenerates them into a temporary folder
and fails when a committed file differs. The seeds are fixed. Each case folder
holds three text files for ``$readmemh``, and each file begins with one ``//``
comment line.

=============  ==========================================================================
File           Contents
=============  ==========================================================================
``ram.hex``    1,024 lines of 16 hex digits, one 64-bit word each: lines 0 to 255 are
               the words of ``u_prof_ram0``, then ``u_prof_ram1``, ``u_wgt_ram0`` and
               ``u_wgt_ram1``. Unused words are 0.
``meta.hex``   one line, the number of windows ``N`` as 8 hex digits
``win.hex``    ``N`` x 121 lines of 32 hex digits (128 bits), one block per window
=============  ==========================================================================

=============  ==========================================================================
Line of block  Contents
=============  ==========================================================================
0              header: bits 7:0 window index, bits 62:8 the packed ``cfg_t`` of
               ``chest_pkg`` (noise_var 62:47, slot_en 46:43, slot_port 42:35,
               cdm_group 34, prof_sel 33:14, wgt_sel 13:8), bit 63 the expected
               ``PIVOT_CLAMP`` of the window, bit 64 set when an output part of the
               window saturated in sat16, other bits 0
1 to 12        ``pilot_data`` of beats 0 to 11
13 to 24       ``sym_data`` of beats 0 to 11 in bits 7:0
25 to 120      expected ``est_data`` of beats 0 to 95
=============  ==========================================================================

Within ``slot_port`` slot ``s`` is in bits ``2s+1:2s`` of the field, within
``prof_sel`` in bits ``5s+4:5s``, and within ``wgt_sel`` in bits ``3s+2:3s``.
Window indices in a case are consecutive modulo 256.

Every case uses the same RAM image. The profiles are the frequency correlations of
exponential power-delay profiles (30, 100, 300 and 1,000 ns, and a flat profile of
one path) at a lag spacing of two 30 kHz subcarriers, scaled by the port power
(1.0 = 16384). Profiles 0 to 9 of ``u_prof_ram0`` hold serving powers of 0.7 to
1.2 and the flat profile at 0.9 (profile 8). Profiles 0 to 9 of ``u_prof_ram1``
hold interferer powers of 0.25 to 0.6, and profiles 8 and 9 hold 1.8 and 1.5. The
eight weight sets are LMMSE interpolation weights of the four taps for one delay
spread and CDM group each, quantized to 14 fraction bits. ``u_wgt_ram0`` is
computed with a regularization of 0.01 and ``u_wgt_ram1`` with 0.05, so the two
RAMs differ. Channels are drawn from the selected profiles per antenna, the pilot
symbols are random for every port, and noise is added at the SNR of the window.

========  =======  =======  ==================================================================
Case      Windows  Indices  Contents
========  =======  =======  ==================================================================
workload  12       250-5    four slots (ports 0 to 3, two interferers), one configuration,
                            20 dB
config    10       0-9      a new configuration in every window: 1 to 4 slots, both CDM
                            groups, SNR 5 to 30 dB, other ports and selects. Window 4 has a
                            noise variance of 0 and clamps and saturates.
reload    8        128-135  windows 0 to 3 select profiles 0 to 3 and weight set 0, windows
                            4 to 7 profiles 4 to 7 and weight set 1
corner    6        254-3    pivot clamp (flat profile, one port, noise variance 0), output
                            saturation, noise variance 0 with two ports (clamps and
                            saturates), one port, interferers stronger than the serving
                            ports, pilots of +32767 and -32768 only (saturates)
========  =======  =======  ==================================================================

The generator asserts that corner window 0 clamps and corner window 1 saturates,
and that no window with a nonzero noise variance outside ``corner`` does either.

Floating-point check
--------------------

``python3 model/check_float.py`` compares the integer estimates ``E / 256`` with a
floating-point joint LMMSE solve by complex Gaussian elimination on the same lags,
noise variance and pilots, over 400 random windows (seed 7). Each window has one to
four slots with random ports and CDM group, delay spreads of 30 to 1,000 ns, SNR of
0 to 30 dB, and pilots scaled to a peak of 24,000. For each slot of a window the
error is the largest deviation over the 48 estimates, relative to the rms magnitude
of the float estimate. The bounds are measured, not derived: the worst error must
stay within 1.0e-2 and the median within 2.5e-4.

======================================================  ========  =======  =======
Run                                                     Median    99%      Max
======================================================  ========  =======  =======
``check_float.py`` (400 windows, seed 7, 0 to 30 dB)    1.62e-4   1.66e-3  3.35e-3
``--windows 2000 --seed 1``                             1.36e-4   1.51e-3  4.12e-3
``--windows 2000 --seed 2``                             1.48e-4   1.49e-3  3.67e-3
======================================================  ========  =======  =======

An earlier form of the arithmetic rounded ``Q`` to 18 fraction bits and kept ``Y``,
``Z`` and ``W`` in 28 bits with 6 fraction bits. Its worst error over 0 to 30 dB
was 0.62, because the rounding of ``Q`` is multiplied by ``1/d`` for the small
pivots of a high-SNR window, and ``W`` reached its limit with pilots near full
scale. ``Q`` now keeps 34 fraction bits, and ``Y``, ``Z`` and ``W`` have 30 bits
with 4 fraction bits.

``--mutate rot`` (rotation with ``i`` and ``j`` exchanged), ``--mutate recip``
(``X`` raised by 1/512) and ``--mutate rnd`` (truncation in place of rounding)
perturb the model, and each of them fails the default run (worst errors 3.98e3,
3.55e3 and 7.93e-3, medians 186, 8.35e-3 and 3.59e-4).

Testbench
---------

``tb/chest_tb.sv`` (top ``chest_tb``) is the self-checking top-level testbench. It
is written from the interface description and the specification, drives ``chest``
only through its ports, and compares every estimate beat with the case files of
the reference model. It runs under Verilator with ``--binary --timing``, from the
project's root, once for each run below, and the core clock period is taken from
``+period_ns`` (0.941 ns when absent). The fabric clock has a period of 2.5 ns and
starts 0.317 ns after the core clock, so the two edges drift against each other.
Scan inputs are held at 0.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

The stream sources and the estimate sink change their signals on the falling edge
of ``core_clk`` and decide there whether the coming rising edge transfers a beat,
which relies on ``pilot_ready``, ``sym_ready`` and ``est_valid`` coming from
registers. Between beats the data, ``last`` and index inputs carry random values.
A source never withdraws a beat that it has offered. The AHB master changes its
signals 0.2 ns after the rising edge of ``fabric_clk``, samples 0.3 ns before the
next one, pipelines address and data phases, and feeds ``ahb_hreadyout`` back to
``ahb_hready``.

Each run keeps a schedule of windows, each with its case window, its index and an
optional fault on either stream. A window must arrive when all 12 pilot beats and
all 12 symbol beats were taken after the last core reset, neither stream carried a
fault, and the window before it on that stream did not lose its ``last``. Every
other window must not arrive. The first beat of an arriving window must carry the
index of the oldest window that must still arrive, every beat must equal the
expected beat, and ``est_last`` must be set on beat 95 alone. A run ends when
every window that must arrive has arrived, and 400 more cycles must pass without a
beat.

Before the first symbol beat of a window, the bench makes sure that the core holds
the window's configuration. When it does not, the symbol source waits while the
bench writes the four staged registers and ``COMMIT`` and polls ``STATUS`` until
``CFG_PENDING`` is clear. Profile and weight sets are loaded through the SRAM
window (half 0, then half 1 of each word), and only the sets that the run's
windows select are loaded, so a run never depends on the other words.

The bench also checks the following in every run.

========================================  ===============================================
Condition                                 Check
========================================  ===============================================
``core_rst_n`` low for more than 5        ``pilot_ready``, ``sym_ready`` and ``est_valid``
cycles                                    low
first 4 cycles after ``core_rst_n``       the same three outputs low
rises
``fabric_rst_n`` low for more than 4      ``ahb_hreadyout`` high, ``ahb_hresp`` low
cycles
every AHB transfer                        an ERROR is one cycle of ``ahb_hreadyout``
                                          low with ``ahb_hresp`` high, then both high;
                                          no wait state or response outside a data
                                          phase; no transfer longer than 4,000 cycles
streams                                   a transfer at least every 8,000 core cycles
========================================  ===============================================

The 5 and 4 cycles of grace cover the reset synchronizers, through which a reset
reaches the port registers. Every run has a watchdog of 60 us of simulated time,
about three times the longest run.

Runs
~~~~

=============================  =========  ==========================================================
Plusargs                       Case       What the run does and checks
=============================  =========  ==========================================================
``+test=workload``             workload   12 windows at full load, ``est_ready`` high. Every
                                          latency, from the last pilot beat taken to the last
                                          estimate beat taken, must be 1,900 cycles or less, and
                                          successive windows must end 969 cycles apart or less.
                                          Prints ``FIGURE window_cycles`` and
                                          ``FIGURE window_latency``.
``+test=stalls +seed=1``       workload   random gaps on both inputs (70% and 60% of cycles),
                                          pauses of 100 to 900 cycles after 20% of the windows,
                                          ``est_ready`` high in 75% of cycles, held low for 3,000
                                          cycles in mid-window and 1,500 cycles between windows
``+test=lead``                 workload   the pilots of a window are offered only once its 12
                                          symbol beats are taken, so the symbols lead by a window
``+test=config``               config     a new configuration for every window, committed in
                                          traffic. Every third commit follows a commit of random
                                          values at once, and after every other commit random
                                          values are staged without ``COMMIT`` and read back.
``+test=reload``               reload     the sets of windows 4 to 7 are loaded while windows 0
                                          to 3 run. ``CFG_BUSY`` must read set right after the
                                          commit for window 4, and every older window must have
                                          left when it first reads clear.
``+test=core_reset``           workload   a core reset after the symbols of a window are taken and
                                          while its pilots wait, then the sources go on with the
                                          pilots of that window and the symbols of the next, so
                                          ``WINDOW_DROP`` must be set. A second core reset falls
                                          after 3 pilot beats of a window, and the source sends the
                                          rest of it, so ``PILOT_FRAME`` must be set. Nothing is
                                          reprogrammed, and the pilot source offers a beat in the
                                          first cycle after each reset.
``+test=reset_commit``         config     the configuration of window 0 written and committed with
                                          the core held in reset (writes end without wait states,
                                          ``CORE_READY`` clear and ``CFG_PENDING`` set), then the
                                          core released. Later, ``COMMIT`` for window 5 with the
                                          core reset falling in its address phase. Both blocks must
                                          reach the core without a second commit.
``+test=reset_stall``          workload   ``est_ready`` low for 3,000 cycles from beat 20 of the
                                          first window, then a core reset. ``est_valid`` must fall,
                                          no beat of a dropped window may follow, and later
                                          windows must arrive.
``+test=ahb_reset``            workload   with traffic running: SRAM readback of words that no
                                          window selects, a fabric reset 0 to 3 cycles into the
                                          data phase of four half 1 writes, an AHB access in the
                                          first cycle after each reset, register reset values, a
                                          core reset in the address phase of a half 1 write, SRAM
                                          accesses with the core in reset, and an SRAM read in the
                                          first cycle after the core reset. A word cut by a reset
                                          must hold its old or its new value, its neighbours their
                                          own.
``+test=corner``               corner     one window at a time. ``PIVOT_CLAMP`` must match bit 63
                                          of the header after each window. The first clamp is
                                          cleared by writing 1 to it, the second by a core reset.
``+test=ahb``                  none       reset values, writable bits, ``COMMIT`` reading 0,
                                          ``CFG_PENDING`` and ``CFG_BUSY`` after a commit, ERROR
                                          for sizes other than 2, misaligned and unmapped addresses
                                          and SRAM accesses with the core in reset, IDLE and BUSY
                                          transfers, transfers without ``ahb_hsel`` or with
                                          ``ahb_hready`` low, SRAM decode and the cases of the
                                          holding register
``+test=framing``              workload   one fault at a time, each followed by a clean window:
                                          ``last`` early, ``last`` missing and an index change on
                                          either stream, and a window missing on either stream
                                          across the index wrap. The sticky bits must match after
                                          each and clear when written with 1.
=============================  =========  ==========================================================

A fault on the pilot stream leaves ``WINDOW_DROP`` unchecked, because whether the
paired symbol window is released with the dropped pilots or discarded later is not
specified. A fault on the symbol stream must set ``WINDOW_DROP``, because the
pilots of that window can then only be discarded by pairing.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An access "in the first cycle after a reset" has its address phase sampled at
  the first rising edge at which the reset input is high.
* A pilot window that is discarded by pairing and also carries ``last`` early must
  set ``PILOT_FRAME``, because the framing outcomes are stated for every window on
  an input stream.
* A half 0 write while the core is in reset is not tested. The interface states
  both that it ends at once with OKAY and that an SRAM access with the core in
  reset ends with ERROR.
* An SRAM access right after a core reset may end with ERROR or OKAY, since the
  bench cannot see when the fabric sees the core out of reset. With OKAY the data
  must be right.

Results
~~~~~~~

All twelve runs together take 2.3 s (Verilator 5.046, after a build of about 45 s),
the longest 21 us of simulated time. The workload run at ``+period_ns=0.941176``
prints ``FIGURE window_cycles 898`` and ``FIGURE window_latency 1243``. On the RTL
of the stage 1 and 3 landing, ten runs pass. ``+test=reload`` fails because
``CFG_BUSY`` reads clear while window 131, whose record is older than the block,
is still waiting in stage 1 for its pilots. ``+test=core_reset`` fails because
the pilot window cut by the second reset sets ``WINDOW_DROP`` but not
``PILOT_FRAME``. The checks were seen to fail on bad input by flipping one bit of
an expected beat (a mismatch in slot 2 of beat 40 of window 255), by lowering the
latency and interval limits below the measured figures, by removing the reset
grace (``est_valid`` high in the first cycles of a reset) and by expecting a window
that carried ``last`` early. Gate-level runs, coverage and mutants have not been
run.

Mutants
-------

``signoff run signoff/chest.toml --only mutants`` at commit e672222 caught 26 of
30 mutants over all modules (86.7%) and 17 of 20 in control logic (85%), against
bars of 85% and 70%. The first run of the check failed before any mutant: the RTL
as Yosys writes it back gave zero in estimate slots 1 to 3, because a write to a
variable part-select of the estimate word became a signed shift that Verilator
evaluates otherwise. The word is now written at constant offsets.

The seven survivors were read one by one.

==============================================  ==============================================
Survivor                                        Reading
==============================================  ==============================================
``chest_recip``: bit 16 of ``M`` stuck at 1     ``M`` lies in 2^16 to 2^17 - 1 for every pivot,
                                                so the bit is always 1 and no input can show it
``chest_ahb``: ``!rst`` stuck at 1 in           the core side ignores requests while the fabric
``ram_request``                                 side is in reset; no test was found that shows it
``chest_seq``: bit of ``p_k + 2`` in the        a scoreboard distance of the back substitution;
back-substitution hazard check                  the schedule never issues the operations that it
                                                would let through too early, so it changes no
                                                output
``chest_seq``: ``ready_y`` hazard term stuck    as above, for the broadcast read of Y; not shown
at 0                                            by any window of the cases
``chest_ingest``: bit 0 of the pilot port       the port then closes only on ``last``; a window
counter stuck at 0                              without ``last`` still ends as the framing rules
                                                say, so the bench sees the same beats; a check of
                                                ``pilot_ready`` after the 12th beat would show it,
                                                and the interface does not specify that yet
``chest_cov``: ``slot_en[0] | slot_en[2]``      a profile read pass of disabled slots is then
and ``slot_en[1] | slot_en[3]`` stuck at 1      made anyway; its lags are multiplied by zero, so
                                                only power changes
==============================================  ==============================================

No better test was written for them in this round. The two hazard terms and the
port counter are listed as weaknesses of the bench.
