First synthesis and the lane count
==================================

The complete RTL, as it stood in the working tree before commit d9bae0d, was
synthesized at ``LANES`` = 4 and 5 with the flow's settings
(``make synth``, Yosys 0.69 with ``read_slang``, hierarchy kept, LVT flops, LVT, RVT
and SLVT logic, no adder map, ABC speed script at 941 ps, SS libraries). Scan flops
are not yet swapped in, so the areas below are before scan.

=================  ============  ============
Figure             LANES = 4     LANES = 5
=================  ============  ============
cells              302,132       346,888
cell area          41,900 um2    46,900 um2
flops              24,358        25,527
stage 2 interval   898 cycles    769 cycles
Yosys run time     1,853 s       2,138 s
=================  ============  ============

The interval figures come from the stage-2 unit bench on the generated cases.
Both lane counts meet the accepted interval of 940 cycles, so ``LANES`` stays at 4,
the count nearer to the planned 50,000 cells.

Neither count is near 50,000. At ``LANES`` = 4 the cells fall by unit as follows
(local counts from ``synth_stat.txt``):

=========================  ========  =====
Unit                       Cells     Share
=========================  ========  =====
``chest_lane`` x 4         126,943   42%
``chest_wmrf``             76,926    25%
``chest_seq`` (own logic)  38,881    13%
``chest_interp``           34,398    11%
``chest_cov``              10,050    3%
``chest_ingest``           5,792     2%
``chest_recip``            4,861     2%
rest                       4,281     1%
=========================  ========  =====

Each lane holds four real multipliers of 32 x 24 bits, split into eight half
products of 17 x 24 and 15 x 24 bits because one 16 x 17 product already takes
1,173 ps at SS. Sixteen such multipliers are the least that 3,600 complex
multiply-accumulates in 898 cycles need, and at the widths of the specification
they alone exceed the planned 50,000 cells. The WMRF's cost is in its read
multiplexers (8,712 flops, the rest selection), and ``chest_interp`` computes
two serving slots of four-tap complex products in byte slices to meet 240 cycles
a window. The function was kept whole. The count is over the locked size bound
(1.5 x 100,000 cells), which stands as a pending item.

Yosys spent 83% of its run time in ABC, one module at a time: ``chest_interp``
321 s, each lane about 200 s, ``chest_wmrf`` 213 s and ``chest_seq`` 191 s.

A later run at commit e672222 mapped each datapath module in a Yosys process of
its own (``flow/synth.tcl``), five at a time, and took 832 s. It gave 309,314
cells and 42,700 um2, slightly more than the first run, because the RTL had
gained the fixes of the bench runs and because ABC maps a module read from a
file with its nets in another order.
