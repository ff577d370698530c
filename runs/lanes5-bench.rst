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
