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
corner    9        254-6    pivot clamp (flat profile, one port, noise variance 0), output
                            saturation, noise variance 0 with two ports (clamps and
                            saturates), one port, interferers stronger than the serving
                            ports, pilots of +32767 and -32768 only (saturates), then
                            three windows of two slots at 36 and 37 dB with a matched
                            noise variance of 4 or 3, whose late pivots are small
========  =======  =======  ==================================================================

The generator asserts that corner window 0 clamps and corner window 1 saturates,
and that no window with a nonzero noise variance outside ``corner`` does either.
Corner windows 6 to 8 must neither clamp nor saturate, and each must have a pivot
below 2^12 (``p`` of 11 or less). Each of them is drawn from a seed of its own, so
that it stays the same when other windows change.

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
estimate beat offered and not taken       at the next edge ``est_valid`` is still high
                                          and ``est_data``, ``est_last`` and
                                          ``est_window`` are unchanged, unless
                                          ``core_rst_n`` fell in between
pilot or symbol beat offered and not      at the next edge the valid input is still
taken                                     high and its data, ``last`` and window index
                                          are unchanged, also across a core reset
12th pilot beat of a window that pairs    ``pilot_ready`` low at the next edge, with or
with its symbol window, the stream in     without ``pilot_last``
step and no core reset since its first
beat
12th pilot beat of a window that must     ``pilot_ready`` low in each of the next 720
arrive, no core reset since its first     cycles while the next pilot window sent is
beat                                      one that must arrive
first pilot beat of a window that must    taken at least 721 cycles after the 12th
arrive                                    pilot beat of the last window before it that
                                          must arrive, when no core reset lies between
first pilot beat of a window that must    taken within 40 cycles
arrive, offered with its 12 symbol beats
taken and every earlier window out
========================================  ===============================================

The input streams are driven by the bench, so their hold check watches its own
sources: no run offers the block a beat that is withdrawn or changed before it is
taken. The least gap follows from admission and the stage 2 cycle counts of the
specification. Stage 2 takes a window at the earliest in the cycle after its 12th
pilot beat, and the pilot port opens for the next window only when the estimate
phase of that window has 40 operations left. With the shorter schedule of five
lanes (775 cycles, of which the last 14 are the drain), the estimate phase ends
775 - 14 = 761 cycles after the window was taken, so the next window is admitted
no earlier than 761 - 40 = 721 cycles after it, which is the gap that the bench
checks. The bench
prints the least of these gaps in each run. A pilot window that pairing will
discard may be taken earlier, so the check of ``pilot_ready`` itself ends where
the next window sent is one that must not arrive.

The 40 cycles are the margin of the admission rule. Once every earlier window has
left the block, stage 2 is idle and needs the next window's y at once, so
``pilot_ready`` must let the first beat in within the margin, whether or not the
window's symbols have been taken. The check of every run starts only once the
window's symbols have been taken, so that a symbol source that pauses can't fail
it, and ``+test=pilot_first`` checks the same margin for a window whose symbols
have not started.

The 5 and 4 cycles of grace cover the reset synchronizers, through which a reset
reaches the port registers. Every run has a watchdog of 60 us of simulated time,
about two and a half times the longest run (``+test=framing``, 23 us).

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
                                          symbol beats are taken, so the symbols lead by a window.
                                          Then the pilots lead (``+test=pilot_first`` runs this
                                          part alone). The 12 pilot beats of window 6 are offered
                                          before any symbol beat. With stage 2 idle and the y
                                          buffer empty, the first must be taken within 40 cycles
                                          of its offer and the 12th within 51, and only then are
                                          the symbols sent. Windows 7 to 10 follow RE by RE, pilot
                                          beat ``i`` before symbol beat ``i``. A pilot beat
                                          offered for 4,000 cycles without ``pilot_ready`` fails
                                          the run, and the symbols are then sent regardless, so
                                          that the run ends.
``+test=config``               config     a new configuration for every window, committed in
                                          traffic. Every third commit follows a commit of random
                                          values at once, and after every other commit random
                                          values are staged without ``COMMIT`` and read back.
``+test=reload``               reload     the sets of windows 4 to 7 are loaded while windows 0
                                          to 3 run. ``CFG_BUSY`` must read set right after the
                                          commit for window 4, and every older window must have
                                          left when it first reads clear. While windows 4 to 7
                                          run, the bench takes the four RAMs in turn between its
                                          other accesses, writes and reads back a word of a set
                                          that no window selects and reads a loaded word. Every
                                          access must end with OKAY and return its word, and
                                          every RAM must be taken at least once.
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
                                          first cycle after each reset, two half 1 writes taken
                                          in the first cycle after a fabric reset while the reset
                                          falls again, 16 fabric resets of 5 to 8 cycles with a
                                          write in the first cycle after each, register reset
                                          values, a core reset in the address phase of a half 1
                                          write, SRAM accesses with the core in reset, and an SRAM
                                          read in the first cycle after the core reset. A word cut
                                          by a reset must hold its old or its new value, its
                                          neighbours their own. A held write that the reset drops
                                          must leave its word unchanged, and ``ahb_hreadyout``
                                          must stay high for 12 idle cycles after the next
                                          release. Each write after the 16 resets must be held
                                          for at least one cycle, end with OKAY and read back.
                                          Last comes a status part (``+test=status_reset`` runs
                                          it alone). Symbol window 7 ends with ``last`` early,
                                          window 8 waits at the estimate port with ``est_ready``
                                          low, and a new block is committed, so ``STATUS`` must
                                          read 0xC03 (``CORE_READY``, ``CFG_BUSY``,
                                          ``SYM_FRAME``, ``WINDOW_DROP``). Then 40 fabric resets
                                          of 2 to 6 cycles, with the core running, are each
                                          followed by four ``STATUS`` reads, the first with its
                                          address phase on the 1st to 8th edge after the
                                          release, in the internal reset and after it. Every
                                          read must return 0xC03. Window 8 must
                                          then arrive, and ``CFG_BUSY`` clear once it has left.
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
                                          each and clear when written with 1. Last, pilot window 13
                                          is missing while symbol window 13 stops after 6 beats
                                          until pilot window 14 has been offered for 40 cycles
                                          or taken, then ends with ``last`` on its 9th beat. ``SYM_FRAME``
                                          and ``WINDOW_DROP`` must be set and window 14 must
                                          arrive. Symbol windows 15 and 17 are held the same
                                          way while their pilot windows are missing. Window 15
                                          then ends with ``last`` on its 12th beat, so only
                                          ``WINDOW_DROP`` may be set and window 16 must arrive.
                                          Window 17 sends 12 beats without ``last``, so
                                          ``SYM_FRAME`` and ``WINDOW_DROP`` must be set, symbol
                                          window 18 is lost to the resynchronization, its pilots
                                          are discarded by pairing, and window 19 must arrive.
                                          Then the first-beat part (``+test=first_beat`` runs it
                                          alone). Four times a pilot window is sent while stage 2
                                          is idle and no symbol window is held, and its 12 beats
                                          must be taken within the admission margin. A symbol
                                          window of one beat with ``last`` follows, twice of the
                                          pilot window's own index, then of a newer and of an
                                          older one. Every ``STATUS`` read that ends five fabric
                                          cycles or more after that beat must return 0xC01
                                          (``CORE_READY``, ``SYM_FRAME``, ``WINDOW_DROP``), and
                                          the bits are then cleared. After each of the first
                                          three, the pilots of the next window go ahead of its
                                          symbols, whole, RE by RE and whole again, and the
                                          window must arrive. After the last, the held pilot
                                          window must pair with its own symbol window and arrive.
=============================  =========  ==========================================================

The 16 fabric resets of ``+test=ahb_reset`` last 5, 6, 7 and 8 cycles, counted as
rising edges of ``fabric_clk`` with ``fabric_rst_n`` low, and this sequence runs twice
for each of two release times. The first eight resets are released together with
the master's address phase, 0.2 ns after a rising edge. The last eight are released
at a random time 0.5 to 2.0 ns after that edge, while the address is already on the
bus. The transfer after a reset writes a random nonzero value to ``NOISE_VAR`` and
reads it back in the next transfer, or writes both halves of an SRAM word that no
window selects, which is then read back. The two kinds alternate. Eight resets in a
row bring the number of reset cycles since power-up to every value modulo 4, so a
hold that wrongly counts earlier reset cycles toward its three-cycle limit is dropped
at least once for each release time.

A fault on the pilot stream leaves ``WINDOW_DROP`` unchecked, so the discard of
the held symbol window that follows it (interface description, Framing) is not
tested. A fault on the symbol stream must set ``WINDOW_DROP``, because the pilot
window of that index is then dropped too.

The first-beat part rests on the same section and on the specification. A ``last`` on
beat 0 drops the symbol window, sets ``SYM_FRAME`` and resynchronizes the stream
after that beat (interface description, Framing). A pilot window taken while no
symbol window is held is paired at the first beat of the next symbol window
(specification, Window index and pairing), here the one beat. With the pilot
window's own index, the pilot window loses its symbol window to the framing error
and is dropped with ``WINDOW_DROP`` (interface description, Framing). With a newer
index the pilot window is the older one and pairing discards it. With an older
index pairing discards the symbol window, and the pilot window stays for the next
symbol window, which is its own. The one beat is the event from which the STATUS
table counts both bits in every case. No dropped or discarded window may send an
estimate beat, and once the pilot window has gone, the y buffer is empty and
stage 2 idle, so the next window's first pilot beat must be taken within the 40
cycles of the admission margin.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An access "in the first cycle after a reset" has its address phase sampled at
  the first rising edge at which the reset input is high.
* A pilot window that is discarded by pairing and also carries ``last`` early must
  set ``PILOT_FRAME``, because the framing outcomes are stated for every window on
  an input stream.
* The internal fabric reset can end two cycles after ``fabric_rst_n`` rises, so a
  transfer taken in the first cycle after a release is certainly held only until
  the next rising edge. The bench lets the reset fall again in that cycle, or
  0.3 ns before the edge that takes the transfer. The second is a release that the
  synchronizer never sees, with the transfer taken while ``fabric_rst_n`` is low,
  so its hold can end only at the three-cycle limit. A reset that falls later in
  the hold may meet a transfer already under way, and is tested as a fabric reset
  in mid-transfer.
* A half 0 write while the core is in reset, which ends at once with OKAY, is not
  tested.
* An SRAM access right after a core reset may end with ERROR or OKAY, since the
  bench cannot see when the fabric sees the core out of reset. With OKAY the data
  must be right.
* The estimate port is a valid/ready stream, so a beat that is offered stays
  offered, unchanged, until it is taken. The interface description does not say
  so in words. A core reset is the one exception, because it cuts the window where
  it stands.
* ``pilot_ready`` rises for each window under admission, so it falls after the
  12th beat of every window that the block takes into its y buffer, also when that
  beat lacks ``last``. The block counts 12 beats to a window while the stream is in
  step, and a missing ``last`` does not let it take the next window's first beat
  before the y buffer has been emptied. While the stream resynchronizes, or for a
  pilot window that pairing discards, the port may stay open until the next
  ``last``, and the bench does not check it there.
* A symbol window is held in stage 1 from its first beat, when its record is
  taken. A pilot window of a later index that is offered while the symbol window
  is still arriving therefore discards it, and its remaining beats are framed as
  a discarded window's.
* The specification's Framing resynchronizes a stream "after the next ``last``",
  and the interface description "after that ``last``" for one on beats 0 to 10.
  For a ``last`` on beat 0 the bench reads both as that beat, so the symbol
  window after a one-beat window is framed from its own first beat.
* Neither document says when the y of a pilot window dropped at a symbol beat
  leaves the y buffer. The bench takes it to leave with the drop. The next pilot
  window is offered only after the ``STATUS`` reads and the clear that follow the
  drop.
* A ``STATUS`` read that ends less than five fabric cycles after the beat may show
  each bit that the beat sets at either value. Every other bit must read as before.

Results
~~~~~~~

``signoff run signoff/chest.toml --only lock,design,bench --out build/sb_1`` on the
working tree of commit 0cb3f29 with the testbench as described here passes all
twelve runs. The runs take 2.6 s together (Verilator 5.046), after a build of
about 45 s, and the bench check 48 s in all. The longest run is 21 us of simulated
time, against a watchdog of 60 us. The workload run prints ``FIGURE window_cycles
898`` and ``FIGURE window_latency 1243``.

=====================================================  ===========================
Figure                                                 Runs
=====================================================  ===========================
least gap from a 12th pilot beat to the next admitted  887 cycles in the traffic
window                                                 runs, 877 in
                                                       ``+test=stalls``, 1,284 and
                                                       1,304 in ``+test=framing``
                                                       and ``+test=corner``
=====================================================  ===========================

Every check was seen to fail on a bad input. The earlier checks failed when one
bit of an expected beat was flipped (a mismatch in slot 2 of beat 40 of window
255), when the latency and interval limits were set below the measured figures,
when the reset grace was removed (``est_valid`` high in the first cycles of a
reset) and when a window that carried ``last`` early was expected. The checks added
for the mutant survivors were run against copies of the RTL with one fault each,
built in the build folder and not kept, and against mutant 102:

==================================================  ===================================================
Fault                                               Result
==================================================  ===================================================
``chest_out`` loads its head register also on a     ``+test=stalls`` and ``+test=reset_stall`` fail:
take while the head waits                           beat 9 of window 250 changed while not taken
``admit`` high for the whole estimate phase         every run with traffic fails except ``framing``
                                                    and ``corner``, which send one window at a time:
                                                    gaps of 391 to 410 cycles against 716 (the
                                                    bench's bound then), while the latency
                                                    (1,725 cycles) still passes
a window discarded by pairing no longer framed      ``+test=framing`` fails: ``STATUS`` 0x801 after
(``sym_check`` cleared)                             the mid-window discard, ``SYM_FRAME`` missing
mutant 102 (see Mutants)                            ``+test=framing`` fails: ``pilot_ready`` high
                                                    after the 12th pilot beat of window 3
mutant 10 of commit 88a0de8 (see Mutants)           ``+test=reload`` fails: a transfer to ``0x1FC4``
                                                    never ends
a testbench copy that finds no free set             ``+test=reload`` fails at every SRAM turn
a testbench copy that makes no SRAM access beside   ``+test=reload`` fails: no SRAM access to any
the traffic                                         of the four RAMs
==================================================  ===================================================

The hold check of the input streams, the two checks of ``pilot_ready`` around
admission and the two discarded symbol windows of ``+test=framing`` were added on
commit bd5aebb. Each was seen to fail on a copy of the bench or of the RTL with
one change, built in the build folder and not kept:

==================================================  ===================================================
Change                                              Result
==================================================  ===================================================
the pilot source flips bit 7 of ``pilot_data`` in   ``+test=lead`` fails: ``pilot beat changed while
each cycle while the first beat of entry 3 waits    not taken``
the symbol source withdraws the waiting first beat  ``+test=workload`` fails: ``sym beat changed while
of entry 5 for one cycle                            not taken: sym_valid 0``
``admit`` high for the whole estimate phase         ``+test=workload`` and ``+test=stalls`` fail:
                                                    ``pilot_ready`` high 411 and 416 cycles after the
                                                    last pilot beat of window 250
``admit`` not raised while stage 2 is idle          ``+test=workload`` and ``+test=stalls`` fail:
                                                    ``pilot_ready`` low for 41 cycles with the first
                                                    beat of window 250 offered
a discarded symbol window leaves the skip state on  ``+test=framing`` fails in the last phase alone:
its 12th beat without ``last`` (``chest_ingest``)   a beat of window 18, which must have been dropped
the skip state expects ``last`` on the 11th beat    ``+test=framing`` fails in the phase with ``last``
of a discarded symbol window                        in place (``STATUS`` 0xC01), and in three earlier
                                                    phases
==================================================  ===================================================

A copy in which the 12th beat of a discarded symbol window may lack ``last``
without a framing error passes ``+test=framing``. The next window's index then
differs from the discarded one, which sets ``SYM_FRAME``, and the stream
resynchronizes at the same ``last``, so the ports show the same outcome. None of the new checks fails on the design.
``signoff run signoff/chest.toml --only design,bench`` on commit bd5aebb passes all
twelve runs, and the bench check takes 37 s. ``+test=framing`` now checks 12
windows in 17 us of simulated time, and the longest run is still 21 us. The least
admission gaps are 892 cycles in the traffic runs, 883 in ``+test=stalls``, and
1,289 and 1,309 in ``+test=framing`` and ``+test=corner``.

The check of a held transfer that the fabric reset drops fails when the age
condition is removed from the reset hold in ``chest_ahb``. ``+test=ahb_reset``
then reports ``fabric in reset: ahb_hreadyout 0 ahb_hresp 0``, followed by
``ahb_hreadyout`` low in all 12 idle cycles after the release and SRAM word 767
written. The write dropped in the first cycle of the hold passes on that RTL,
because the internal reset there ends for a cycle before the second reset
arrives.

The check of the 16 transfers after a fabric reset fails on an edit of
``chest_ahb``, not kept, in which the age of a hold counts up in every cycle of the
internal reset instead of starting from 0 when a transfer is taken, as in mutant 14
of the draw on commit 88dba5e. On that RTL ``+test=ahb_reset`` reports eight of the 16 transfers lost, four for
each release time (length 6 in the first round of four, and 5, 7 and 8 in the
second), the first of them as follows::

  ERROR ahb_reset at 3755.517 ns, core cycle 3990: word written in the first cycle
  after a 6-cycle fabric reset released with the edge: SRAM word 249 reads
  1d3af6ef48627d9f, expected 1d3af6efbb1334aa

The same eight are lost with random register contents at power-up
(``+verilator+rand+reset+2`` with seeds 1, 2 and 4), whereas the access after the
four earlier fabric resets of the run is lost at seeds 2 and 4 but not at seed 1.
Seeds 3, 5 and 6 stopped at time 0 on the ``take_ready`` assertion of
``chest_seq``, before the core reset had acted. Since commit 395906b every
assertion of ``chest_seq`` and ``chest_wmrf`` waits for the first clock edge with
its reset asserted, and all twelve runs pass from random start values with seeds
3, 5 and 6. On the unchanged RTL every one of the 16
transfers is held and then performed. ``signoff run signoff/chest.toml --only
design,bench`` on the working tree of 88dba5e with this bench passes all twelve
runs in 22 s, of which the runs take 10.8 s. The longest run is still 21 us of
simulated time.

The admission check measures from the 12th pilot beat, because the ports do not
show when stage 2 takes a window. An admission 200 operations early (``admit`` at
240 operations left) gives gaps of 727 to 746 cycles and is not found by it. Its
latency of 1,389 cycles is within the limit of 1,900. Gate-level runs and coverage
have not been run.

The pilots-first part of ``+test=lead`` and the status part of ``+test=ahb_reset``
fail on the RTL of commit 1493068. The earlier parts of both runs report no
error.
``signoff run signoff/chest.toml --only bench`` on that RTL with this bench passes
the other ten runs, and the bench check takes 49 s. The longest run is now
``+test=lead`` at 26 us of simulated time, of which the two time-outs take 7.5 us.
A copy of that RTL with ``LANES = 5``, built beside the build folder and not kept,
fails the same two parts with the same messages. The pilot port takes no beat of a
window before its first symbol beat, so both pilots-first windows stop at pilot
beat 0::

  ERROR lead at 16480.674 ns, core cycle 17514: pilot window not taken ahead of its
  symbols: beat 0 of window 6 (entry 12, case window 0) offered for 4000 cycles
  without pilot_ready, 0 symbol beats sent; the symbols now go regardless
  ERROR lead at 21432.216 ns, core cycle 22776: pilot window not taken ahead of its
  symbols: beat 0 of window 7 (entry 13, case window 1) offered for 4000 cycles
  without pilot_ready, 0 symbol beats sent; the symbols now go regardless

Once the symbols are sent, all 17 windows arrive with every beat as expected. In
the status part every one of the 20 fabric resets fails. The first read returns
0x000 and the next 0xC02, except after the 2-cycle reset with the address phase on
the first edge, where the first read returns 0xC03 and the next two 0x000 and
0xC02. The reads that follow return 0xC03, as does every read six cycles later::

  ERROR ahb_reset at 12813.017 ns, core cycle 13616: STATUS reads after a 2-cycle
  fabric reset, the first with its address phase on edge 1 after the release:
  00000c03 00000000 00000c02 00000c03, the core holds 00000c03
  ERROR ahb_reset at 12860.517 ns, core cycle 13666: STATUS reads after a 2-cycle
  fabric reset, the first with its address phase on edge 2 after the release:
  00000000 00000c02 00000c03 00000c03, the core holds 00000c03

The held window then arrives, and the later windows with it. ``+test=pilot_first``
and ``+test=status_reset`` alone fail in the same way.

The first-beat part of ``+test=framing`` fails on the RTL of commit 2d1bb54, the
parent of dfb6ebd, where a held pilot window was not paired at a symbol window of
one beat. ``signoff run signoff/chest.toml --only lock,design,bench`` on that RTL
with this bench passes the other eleven runs. After the first one-beat window the
reads return 0x401 from 8.0 ns on, without ``WINDOW_DROP``, and the pilot port then
takes no beat of the next window, whole or RE by RE, until the time-out lets its
symbols go::

  ERROR framing at 17073.017 ns, core cycle 18143: symbol window of held window 20
  (entry 26, case window 0) cut to its first beat: STATUS reads, with their end
  after the beat: 00000001 (5.5 ns) 00000401 (8.0 ns) 00000401 (10.5 ns) 00000401
  (13.0 ns) ... expected 00000c01 from 12.5 ns, 00000001 or 00000c01 before
  ERROR framing at 20874.203 ns, core cycle 22183: pilot window not taken ahead of
  its symbols: beat 0 of window 21 (entry 27, case window 1) offered for 4000
  cycles without pilot_ready, 0 symbol beats sent; the symbols now go regardless

The symbols then make pairing discard the held pilot window, so ``STATUS`` reads
0x801 once that window has arrived. After the one-beat window of a newer index
``STATUS`` is right, but the next window waits in the same way, and the case of an
older index passes. The run ends with seven errors at 34 us of simulated time, and
``+test=first_beat`` alone fails in the same way. With the RTL of dfb6ebd all twelve
runs pass, at four lanes and on a copy with ``LANES = 5`` made as the run record
Bench at five lanes describes (``bench_window_cycles`` 903 and 775). Every
``STATUS`` read from 7.7 to 8.6 ns after the one beat on returns 0xC01, and
``+test=framing`` checks 16 windows in 23 us of simulated time (21 us at five
lanes), with a least admission gap of 1,284 cycles (1,157).

Mutants
-------

``signoff run signoff/chest.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and catches a mutant when a bench run fails
or hangs. The bars are 26 of 30 and 14 of 20. The draw comes from the text of each
expression with the default seed, so it stays the same while the RTL does not
change. The stage 2 rewrite of commit 3bb6832 changed the text of ``chest_seq``
and ``chest_lane``, so the draw on commit 32ca5a1 differs from the earlier one, and
the mutants that both draws hold have new numbers. The two runs on 32ca5a1 drew
the same 50 mutants, and neither replaced a mutant by a proof. The draw on commit
88a0de8 holds the same 30 mutants over all modules, with the same numbers, and 19
of the same 20 in control logic. Control mutants 104 to 109 of commit 32ca5a1 are
numbered one lower there, so mutant 108 is now 107.

==========================================  ==================  ===========  ===========
Tree                                        Folder              All          Control
==========================================  ==================  ===========  ===========
commit 0cb3f29, its own testbench           ``build/mut_1``     26 of 30     17 of 20
working tree of 0cb3f29 with the            ``build/mut_2``     26 of 30     18 of 20
testbench of commit a5fcaeb
commit 32ca5a1                              ``build/mut_head``  26 of 30     18 of 20
working tree of 32ca5a1 with the corner     ``build/mut_3``     27 of 30     18 of 20
case
commit 88a0de8                              ``build/mut_r2``    26 of 30     18 of 20
working tree of 88a0de8 with the testbench  ``build/mut_4``     27 of 30     18 of 20
as described here
commit 0d71ce2 (RTL of 5a924bd)             ``make test``       28 of 30     18 of 20
commit 345eb93                              ``make test``       28 of 30     18 of 20
working tree of 88dba5e with the testbench  ``build/mut``       29 of 30     19 of 20
as described here
commit 395906b                              ``--only mutants``  29 of 30     19 of 20
commit bd5aebb                              ``--only mutants``  29 of 30     19 of 20
==========================================  ==================  ===========  ===========

The first run of the check, at commit e672222, failed before any mutant: the RTL
as Yosys writes it back gave zero in estimate slots 1 to 3, because a write to a
variable part-select of the estimate word became a signed shift that Verilator
evaluates otherwise. The word is written at constant offsets since.

Survivors
~~~~~~~~~

Six mutants survived on commit 32ca5a1 (6, 14, 22, 23, 94 and 108) and six on
commit 88a0de8 (10, 14, 22, 23, 94 and 107). Mutants 6 and 10 are now caught. Of
the other five, three are equivalent at the ports for the reasons below, and two
remain, because the specification leaves open the only thing that they change. For
these five, a copy of the bench that prints every output port at every edge of its
clock was run with the mutated netlist of the check on commit 32ca5a1, in all
twelve runs, and each mutant gave the same trace as the netlist without a mutant.
That comparison has not been repeated on commit 88a0de8.

On commit 0d71ce2, whose ``chest_seq`` takes the issue and walk decisions from
registers and whose WMRF stores its entries inverted, four mutants survive: 14,
23, 94 and 109. Mutant 109 is the former 107, and mutants 14, 23 and 94 are the
ones read below. Commit 345eb93, with one-hot column buffer and reciprocal
selects, leaves the same four. The stream order of commit 0d71ce2 is a function evaluated a cycle
ahead, so the draw no longer holds mutant 22. The output traces of these four
were not compared again on this commit.

The reset hold of commit 37b2b79 changed the text of ``chest_ahb``, so the draw on
commit 88dba5e differs again. Its mutant 14 is the condition of the reset hold
stuck at 1 in the next state of ``defer_age_q`` alone. The age of a hold then
counts in every cycle of the internal reset, and a transfer taken in the first
cycle after the release can start its hold near the three-cycle limit and be
dropped. Whether that happens depends on the number of reset cycles since
power-up modulo 4, so the mutant survived the single accesses after the four
fabric resets of ``+test=ahb_reset``. The 16 resets described under Runs catch it.
With the testbench described here, mutants 23 and 94 survive on that commit, and
the control draw no longer holds the former mutant 109. Commit 395906b, in which
the assertions of ``chest_seq`` and ``chest_wmrf`` wait for the first reset, has the
same draw and the same two survivors (``signoff run signoff/chest.toml --only
mutants,coverage``, 612 s), which are read below. So has commit bd5aebb, with the
checks added to the bench there (636 s).

Commit 9d9c5d2 changed ``chest_ingest``, ``chest_cdc`` and ``chest_ahb``, so the
draw on commit ec4f2a8 differs again (``signoff run signoff/chest.toml --only
lock,design,bench,mutants,coverage``, mutants 614 s). Three mutants survive, 29 of
30 of the whole draw and 18 of 20 of the control draw are caught. Mutant 24 of the
whole draw is the former mutant 23 and mutant 93 of the control draw the former
mutant 94, both read below. Mutant 109 of the control draw,
``cfg.slot_en[1] | cfg.slot_en[3]`` stuck at 1 in ``pass_used``, is the twin of
mutant 23 for the second pass. A window in which slots 1 and 3 are both disabled
then still reads the second pass, and the reading of mutant 23 applies to it
unchanged, so it remains for the same reason. The output traces of these three
were not compared on this commit. Commit ce35114, whose bench checks the
admission gap of 721 cycles, has the same draw and the same three survivors
(``signoff run signoff/chest.toml --only lock,design,bench,mutants,coverage -j 2``,
mutants 949 s).

Mutant 10 drops the hold term of ``pending_q`` in the arbiter of ``u_prof_ram1``,
so a bus access is kept for one cycle only and is lost when the datapath reads the
RAM in that cycle. The AHB transfer then never ends. On commit 32ca5a1
``+test=reload`` caught it, because one of the loads made while windows 0 to 3 ran
met a profile read. On commit 88a0de8, which changed the timing of stage 2, no
load meets one. ``+test=reload`` now makes SRAM accesses to all four RAMs
throughout windows 4 to 7, about eight to each. With the mutated netlist of
``build/mut_r2`` and the bench described here, the run fails with a transfer to
``0x1FC4`` (half 1 of word 248 of ``u_prof_ram1``) that never ends, at each of the
seeds 1 to 7. Without a mutant it passes.

Mutant 6 inverts bit 3 of one of the two carry-save rows of the Q part that lane 3
registers (``s1_q`` of ``g_lane[3]``), so the sum of every lane 3 operation is
off by 8 before its shift. Lane 3 holds rows 3, 7 and 11. L and Z shift the sum by
the pivot exponent ``p``, and G and Y by 16. With pivots near unit port power (``p``
of 16 to 19), a change of 8 crosses a rounding boundary in about one operation in
2^13 or fewer. A change in Z of a row whose pivot is tiny reaches ``W`` along the
near-null direction of R, so the estimates hardly show it. In corner window 0, for
example, the mutant changes ``W(3)``, ``W(7)`` and ``W(11)`` by 8 and ``W(0)`` by
the opposite of their rotated sum, and all of it cancels in every estimate because
R has rank one. Corner windows 6 to 8 are windows at 36 and 37 dB whose noise
variance matches the noise of their pilots. Their late pivots lie between 2^3 and
2^12 (``p`` of 3 to 11), so Z of row 11 in window 8 (``p`` = 3) keeps bit 3 of
its sum, and in windows 6 and 7 a G operation of a row of lane 3 crosses its
rounding boundary. With the mutant, ``+test=corner`` fails with 76 wrong beats
(20, 48 and 8 in the three windows). The three were picked among random windows of
this kind, of which fewer than one in a hundred show the change, with the model's
arithmetic and a copy of the lane's Booth and carry-save tree. That copy was built
in the build folder and is not kept, and it predicts the same 76 beats.

Mutant 14 of the draws up to commit 345eb93, ``!rst`` stuck at 1 in ``ram_request``
(``chest_ahb``), is equivalent at the ports at the clock periods of the
specification. The request then also stays high in the first cycle of a fabric
reset. The handshake state is in reset in that cycle, so no request is raised, and
the slave in reset does not look at ``ram_error``. The only effect is that the held
registers of the SRAM handshake are loaded with the access that the reset drops, and
only when the handshake is idle. The core copies the held registers only on a rising
edge of its synchronized request, and every request rises in the same cycle as the
load of its own access. A stale copy would need a request cut by an earlier fabric
reset to be still on its way through the core's synchronizer. That take ends within
three core cycles (2.8 ns), and the fabric returns to its idle state no earlier than
three fabric cycles (7.5 ns) after the earlier reset began. ``chest_cdc`` has not
changed since this reading was first made, and the reset hold added to ``chest_ahb``
since leaves the expression of ``ram_request`` as it was.

Mutant 22, bit 1 of ``p_k`` stuck at 1 in ``p_k + 2`` of the stream order
(``chest_seq``), is equivalent. In steps 1, 4, 5 and 8 the update of column
``k + 2`` then waits until the bulk stream has passed column ``k + 4`` instead of
``k + 2``. Every operation that reads that column after step ``k`` comes later in
the pivot stream or waits for its L operations, so the wait changes the order of
issue but no value. The stage 2 schedule does not depend on the data or on the
ports. A copy of ``chest_seq`` with the mutant written in and a print of every
pivot stream issue delays the update of column 3 in step 1 by two cycles, and no
other printed event moves. The factorization still ends 214 cycles after
``s2_take``, and the next ``s2_take`` follows 898 cycles after it, in all 12
windows of ``+test=workload``.

Mutant 94 of the draw on commit 395906b is the last reduction term of ``hazard``
(a scoreboard entry of a reduction with the row and antenna of a G operation)
stuck at 0 in the copy of the function that forms ``ready_y`` (``chest_seq``). It
is equivalent, for these reasons.

1. ``ready_y`` is read only in the ``ST_FACT`` arm of the issue choice.
2. The term can be 1 only for a scoreboard entry with ``red`` set, and ``sb_new``
   sets ``red`` only for an operation of kind ``OP_B``. Only ``cand_back`` has that
   kind, and it issues only in ``ST_BACK``. The candidates of ``ST_FACT`` are of
   kinds ``OP_L``, ``OP_G``, ``OP_Y`` and ``OP_Z``.
3. The scoreboard is a shift register of seven entries that moves in every cycle,
   so an entry leaves it seven cycles after its issue. A reset clears it.
4. ``ST_FACT`` is entered only from ``ST_IDLE``. From the last ``ST_BACK`` cycle the
   state passes ``ST_BANK``, then ``ST_EST``, which lasts 576 cycles with one
   estimate operation in each, then ``ST_DRAIN`` and ``ST_IDLE``. The scoreboard
   therefore holds no reduction entry in any ``ST_FACT`` cycle.

The term is thus 0 in every cycle in which ``ready_y`` is used, with or without
the mutant. The assertion ``fact_without_reduction`` in ``chest_seq`` checks the
conclusion of steps 2 to 4 in every bench run: no valid reduction entry is in the
scoreboard in ``ST_FACT``. It passes in all twelve runs, and it fails in
``+test=workload`` at 2,001 ns on a copy of the RTL, not kept, in which ``OP_Y``
operations also set ``red``. The check reads the RTL without assertions, so the
assertion does not move the draw.

Mutant 23 of the same draw, ``cfg.slot_en[0] | cfg.slot_en[2]`` stuck at 1 in
``pass_used`` (``chest_cov``), is not equivalent and remains. ``pass_used`` gates
only the profile RAM enable ``prof_ce`` and the load of the lag copy. The read
counter runs through both passes of six words in every window, so the covariance
timing does not change. With the mutant, a window in which slots 0 and 2 are both
disabled still reads the first pass. Those reads load the lag registers of the two
disabled slots, which no covariance entry or estimate uses, and the port traces of
the earlier comparison were equal. The one change at the ports is that an AHB access to ``u_prof_ram0`` or ``u_prof_ram1`` that meets the
first pass of such a window waits up to six more core cycles. The specification
lets an AHB access wait for a cycle in which the RAM is idle and gives no bound on
the wait, and it does not say that the profiles of disabled slots are left
unread. Both behaviours therefore meet it, and a check written from it cannot tell
them apart. A bound on that wait, or a statement that only the passes of enabled
slots are read, would let a timed profile access in ``+test=reload`` catch it.

Earlier draws
~~~~~~~~~~~~~

Of the survivors of ``build/mut_1``, mutant 102 of that draw, bit 0 of the pilot
port counter stuck at 0 (``chest_ingest``), kept the pilot port open after a 12th
beat without ``last``. The bench checks ``pilot_ready`` after the 12th beat of
every paired window since, and ``+test=framing`` fails at the window that lacks
``last``. Mutant 6 of that draw, bit 16 of ``M`` stuck at 1 in ``M T``
(``chest_recip``), is equivalent, because ``M`` of every clamped pivot has bit 16
set. It is not drawn on commit 32ca5a1. No draw with another ``--seed`` has been
run.

Coverage
--------

``signoff run signoff/chest.toml --only coverage`` counts the lines and branches of
the RTL that the twelve bench runs reach, and is part of ``make test``. On commit
88a0de8 the runs reach 99.0% of the lines and 97.8% of the branches, against 90% for
each (``build/mc_r2``), on commit 0d71ce2 99.0% and 97.9%, on commit 345eb93 99.1%
and 97.9% (``make test``), and on the working tree of 88dba5e with the testbench
described here 99.1% (2,027 of 2,046 lines) and 97.9% (655 of 669 branches,
``build/mut``). The 14 points left on 88a0de8 are listed in the run's
``coverage/uncovered.txt``, and the same 14 branches are left on that working tree. They are the branch of either handshake side that waits
to see the other side ready, the framing-error branches of the two input streams in
the cycle of another event, the stale marks of ``chest_out`` set by a configuration
change while a beat waits, the saturating arms of the reciprocal's two roundings,
the scan-mode bypass of the reset synchronizer, two hazard terms and the estimate
branches of ``chest_seq``, and the default of one of its case statements. No
exclusion is listed. On commit 395906b the runs reach 99.07% of the lines and
97.92% of the branches, and on commit bd5aebb 99.17% and 98.07%
(``signoff run signoff/chest.toml --only mutants,coverage``). The symbol window of
``+test=framing`` that is discarded and then lacks ``last`` reaches the framing
error branch of the symbol skip state, so 13 branches are left.
With the first-beat part of ``+test=framing`` on the RTL of dfb6ebd the runs reach
99.18% of the lines (2,055 of 2,072) and 98.09% of the branches (669 of 682). The
points left are the same as without that part, so its checks, and not coverage,
are what tell the pairing at a one-beat symbol window from the one before
dfb6ebd.

Gate-level netlists
-------------------

Two checks simulate the netlist of the latest database that the flow builds, now
``build/flow/3_3_detail_place.odb``. ``scripts/gate_sim.py`` writes the netlist
with OpenROAD (``scripts/write_netlist.tcl``) and takes a written netlist or
another database as its argument, so the same checks serve the clock-tree and
routed databases once the flow builds them.

The platform has Verilog models of its RVT cells only. Every cell is mapped to its
RVT twin, since the flavours differ in threshold alone, and the combinational
models are read where they lie in ``$FLOW_HOME/platforms/asap7``. The platform's
sequential models keep their state in UDPs, which Verilator does not run and which
update in the active region, so that a zero-delay netlist with gated or buffered
clocks races. The scan flops, plain flops and latches are therefore modelled in
``tb/models/asap7_sequential.sv`` with the functions of the platform's models and
nonblocking updates. Under a four-state simulator a clock edge from or to X gives X
wherever the state would change, as the platform's tables do. The clock gate and
the SRAMs use the models of the RTL bench. The runs below read the database of
commit 263f3b1, in which the scan stitching and the register replication named
5,546 buffers, lockup latches and register copies after the nets they drive. Verilog
does not allow that in one scope, so those instances were renamed in the copy that
was simulated. The flow now gives those nets a suffix of their own.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make scan_sim`` (``scripts/gate_sim.py scan``) shifts random bits through all 16
chains in the shift mode. ``tb/chest_scan_tb.sv`` holds ``scan_mode`` and
``scan_en`` at 1, drives both clocks from one 5 ns tester clock and holds the
functional inputs low. Each cycle it applies one bit to every ``scan_in`` while the
clock is low and samples ``scan_out`` 2 ns after the rising edge. The chain lengths
come from the chain table of the scan stitching (``reports/scan_chains.tsv`` beside
the database, or ``--chains``).

==============================  ==========================================================
Run                             Settings
==============================  ==========================================================
Verilator, two states           resets held high, random register contents, longest
                                chain plus 512 cycles
Verilator, two states           resets held low, random register contents from another
                                seed, the same cycles
Icarus Verilog, four states     resets held high, every register X at the start, longest
                                chain plus 128 cycles
==============================  ==========================================================

Both reset levels are run because the tester may hold the resets either way, and
in scan mode they reach the registers directly. A chain of ``L`` flops passes when,
in every run, ``scan_out`` after rising edge ``k`` equals the ``scan_in`` bit of
cycle ``k - L + 1`` for every ``k`` from ``L - 1`` on, inverted when ``L`` is odd,
with no X or Z, and when a search over every length and both polarities finds ``L``
and that polarity alone. Every scan flop inverts (QN only). A lockup latch does not
invert and adds no cycle, because it is open while its clock is low. Verilator
cannot show an unknown, only a random value, which the four-state run shows as X.
The script prints a line for each chain and ``scan_sim: N passed, N failed``, and
exits with 1 on any failure, on a missing file or tool, or on a run that does not
end.

On the placed database all 16 chains pass in all three runs. In the four-state run
each ``scan_out`` is X for exactly ``L - 1`` cycles and known from then on, so every
register of a chain is loaded through its scan input.

==========================================  ==========================
Step                                        Time, two runs
==========================================  ==========================
netlist written by OpenROAD                 38 s
Verilator build (two jobs)                  304 s, 349 s
two Verilator runs of 2,095 cycles          0.1 s each
Icarus Verilog compilation and run          961 s, 1,170 s, beside the
                                            build
whole check, ``make scan_sim THREADS=3``    998 s, 1,177 s
==========================================  ==========================

``--two-state`` leaves the four-state run out, and the check then takes about seven
minutes, as its first version without that run did (397 s).

A copy of the netlist with the scan input of flop 800 of chain 5 left open and the
scan inputs of flops 400 and 1,000 of chain 12 exchanged failed on exactly those
chains, and the other 14 passed. Chain 5 followed ``scan_in`` at no length: 514 of
its 1,028 bits in the Verilator runs were wrong, and in the four-state run its
``scan_out`` never left X. Chain 12 followed ``scan_in`` after 982 cycles, 554 of
its 1,158 bits were wrong, and the 600 flops cut out formed a loop.

The check does not cover timing, since the simulation has no delays. Hold across
the lockup latches and clock skew in shift are left to timing with the shift
constraints. It checks the length and polarity of each chain, not which registers
it holds or their order, and neither the capture cycle nor the functional inputs of
the scan flops.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make xprop_sim`` (``scripts/gate_sim.py xprop``) checks that no control output is
X or Z after reset. Icarus Verilog 13 does not parse the RTL (assignment patterns of
structs in ``chest_ahb``, packed array parameters in ``chest_recip``), so the
gate-level netlist is simulated with the models above, and every register starts
at X.

``tb/chest_xprop_tb.sv`` runs in the functional mode (``scan_mode``, ``scan_en`` and
``scan_in`` at 0) with the core clock at 0.941 ns and the fabric clock at 2.5 ns.
Both resets are held low for 24 core cycles. The fabric reset is released three
fabric cycles before the core reset. The streams stay idle with ``est_ready`` low,
so that a register without its reset cannot be cleared through the output
handshake. After 300 idle cycles the AHB master reads every register, writes the
staged registers and ``COMMIT``, polls ``STATUS`` until ``CFG_PENDING`` is clear,
writes and reads back an SRAM word, and makes an unmapped and a misaligned access.
A core reset of 24 cycles and 400 more cycles end the run (1,105 ns). The bus
returns the block's own ``ahb_hreadyout`` as ``ahb_hready`` only in the block's
data phases and is ready otherwise, as an interconnect does. Fed back at all times,
as in the functional bench, ``ahb_hready`` holds the AHB response register at X
through the fabric reset, because the register's reset value depends on
``ahb_hready``.

Each of ``pilot_ready``, ``sym_ready``, ``est_valid`` and ``est_last`` is sampled at
every falling edge of ``core_clk`` from the release of ``core_rst_n``, and
``ahb_hreadyout`` and ``ahb_hresp`` at every falling edge of ``fabric_clk`` from the
release of ``fabric_rst_n``. An output passes when none of its samples is X or Z.
Every AHB transfer must end, and exactly the two bad ones with ERROR. ``scan_out``
is not checked in the functional mode, because the last register of each chain is a
datapath register without a reset, and ``est_data``, ``est_window`` and
``ahb_hrdata`` are data. Their unknown samples are printed. The check takes about
three minutes on one thread, of which compilation takes 45 to 85 s and simulation
90 to 120 s.

=================  =======  ========  =========================================
Output             Samples  Unknown   Result
=================  =======  ========  =========================================
pilot_ready        1,144    0         pass, known from 4.8 ns on
sym_ready          1,144    0         pass, known from 4.8 ns on
est_valid          1,144    0         pass, known from 4.8 ns on
est_last           1,144    1,084     fail, X from 48.1 ns, 20 core cycles after
                                      the release, to the end
ahb_hreadyout      433      0         pass, known from 2.6 ns on
ahb_hresp          433      0         pass, known from 2.6 ns on
=================  =======  ========  =========================================

The check fails on ``est_last``, which stays a miss. ``chest_out`` loads
``est_last`` from ``beat_last`` whenever its head entry is free, and
``chest_interp`` loads ``beat_last`` from its pair register, which has no reset,
at every advance. With no window in flight ``est_last`` therefore carries an
unknown while ``est_valid`` is low. No sample had ``est_valid`` high in this run,
so the flag has not been seen unknown together with ``est_valid``. Qualifying the
``last`` flags with their valid bits would give ``est_last`` a known value after
reset. ``chest_out`` now loads ``est_last`` only together with a taken beat, and on
the detail-placed database of commit 32ca5a1 (229,635 cells) the check passes: all
six control outputs are known from 4.8 ns (core) and 2.6 ns (fabric) after their
resets are released, in 171 s.

A copy of the netlist in which the AND gate that applies the core reset to the
``est_valid`` register has its reset input tied inactive failed on ``est_valid``
(1,144 of 1,144 samples unknown from 29.2 ns on). The unknown also reached
``STATUS``, which read ``0x0000000X`` after the core reset.

The run covers one reset sequence with idle streams. It does not cover traffic,
resets during traffic, or the datapath outputs, and X-pessimism of the gate models
can report an unknown that the silicon resolves.
