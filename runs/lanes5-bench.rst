Bench at five lanes
===================

The bench was run on a copy of the tree at 98915dc in which ``rtl/chest_pkg.sv``
sets ``LANES = 5``, with the sign-off's bench check alone::

    git archive 98915dc | tar -x -C COPY
    sed -i -E 's/(parameter int LANES = )[0-9]+/\15/' COPY/rtl/chest_pkg.sv
    cd COPY && signoff run signoff/chest.toml --only bench -j 2 --out OUT

All 16 items pass in 49 s, and the workload run gives the figures below beside
those of the same check at ``LANES = 4`` on 98915dc's own tree.

=============================  ===========  ===========
Figure                         LANES 4      LANES 5
=============================  ===========  ===========
``bench_window_cycles``        903          775
``bench_window_latency``       1,248        1,120
=============================  ===========  ===========

Only the bench ran on the copy. Synthesis, the flow and the mutant and coverage
runs were not run at five lanes.

Admission gap of 721 cycles
---------------------------

Commit ce35114 sets the bench's admission check to the bound of the
verification document (721 cycles from the 12th pilot beat of a window to the
first pilot beat of the next window that must arrive, in place of 716). The same
copy was made of ce35114's tree with ``LANES = 5`` and the bench check alone run
on it (``signoff run signoff/chest.toml --only bench -j 2``): all 16 items pass in
63 s, with 775 and 1,120 cycles as above. The least gap that each run prints:

=========================================================  =========================
Runs                                                       least gap, cycles
=========================================================  =========================
``workload``, ``lead``, ``config``, ``reload``,            764
``core_reset``, ``reset_commit``, ``reset_stall``,
``ahb_reset``
``stalls``                                                 758
``framing``                                                1,157
``corner``                                                 1,179
=========================================================  =========================

``+test=ahb`` sends no windows. On ce35114's own tree (``LANES = 4``),
``signoff run signoff/chest.toml --only lock,design,bench,coverage -j 2`` passes
16 of 16 with 903 and 1,248 cycles, least gaps 883 (``stalls``) to 1,309
(``corner``), and coverage passes with 99.2% of lines (2,055 of 2,072) and
98.1% of branches (669 of 682).
