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
