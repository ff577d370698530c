Route ECO slew trial on the layout of dfb6ebd
=============================================

The layout of dfb6ebd (``runs/flow-first-beat.rst``) left three misses that the
route ECO should have mended: 20 clock-gate test enables over the slew limit at
FF, 4 WMRF clock pins over 60 ps at TT, and one port register 25.2 ps from
core_clk's mean at SS. This record reads their causes on that layout and the
trial of the route ECO of 58ca706 on the same first route.

Causes, read on the final database of that run
----------------------------------------------

Read with ``report_net``, ``report_slews`` and ``report_checks -format
full_clock_expanded`` on ``6_final.odb`` with ``6_final.spef`` in OpenROAD.

* Test enables. ``net9403`` has 40 loads, 28.6 fF of wire and 44.6 fF in all. Its
  driver ``wire9420`` (BUFx16f, SLVT) has 15.4 ps of slew at its output, and
  the test enables of the WMRF clock gates at x = 122 to 125 um, 81 um away,
  have 327.8 ps at SS. The slew is the wire's, so no driver or flavour can mend
  it. ``wire9420`` is a wire buffer that the route ECO's ``repair_design`` put
  on the scan enable net ``net2583``. The route ECO read the slews with the
  scan enable held at 0.
* Port register. ``u_seq/u_wmrf/g_row_a[7].g_entry[4].g_used.entry[43]`` is
  clocked through its gate, ``core_clk_leaf_466`` and ``eco_clock_slew339380``,
  a buffer that the route ECO's clock slew step put in front of 3 sinks. That
  buffer adds 31.7 ps at SS. The port register step runs before the clock
  slew step, so it never saw the buffer.
* Clock pin slew at TT. The worst pin,
  ``u_seq/u_wmrf/g_row_a[7].g_entry[0].g_used.entry[30]``, is on
  ``core_clk_leaf_474`` (20 sinks, 24.7 fF). It had 49.8 ps at SS on the first
  route's wires, under the step's 50 ps, and 64.5 ps on the second route's
  wires (66.99 ps at TT in sign-off). The second route lays every clock wire
  again. On the first route, 1,209 clock pins lay between 40 and 50 ps at SS,
  and 226 over 50 ps.
* V1.S.2. The marker at (137.97, 28.72) um lies between a routed VIA12, at
  (137.952, 28.692) to (137.970, 28.710), and a V1 of the ICGx4DC below it, at
  (137.980, 28.728) to (137.998, 28.746), read from ``6_final.gds`` in KLayout.
  The corners are 20.6 nm apart, against 23 nm. The technology LEF gives V1
  one spacing, 18 nm, and no corner rule, so the router can't see this one. In
  the platform's L LEF, 38 cells carry V1 shapes, the scan flops among them.

The trial: route ECO of 58ca706
-------------------------------

``make route_eco_repair`` and then ``make final``, ``THREADS=12
ROUTE_ITERATIONS=10``, in the build of that run, so the same first route. It
made two changes:

* clock pin slew over 42 ps at SS moved, a cluster of sinks at a time, to a
  copy of the leaf buffer placed among the sinks and driven from the leaf
  buffer's input;
* before ``repair_design``, every net with a pin over 288 ps at SS, with the
  scan enable free, got a buffer among each cluster of its loads that lay
  more than 20 um from its driver.

=====================  ==========  =========  ==============================================
Stage                  Time (s)    Peak (GB)  Result
=====================  ==========  =========  ==============================================
route ECO repair       5,333       18.9       132 leaf copies; 35 nets, 60 buffers among far
                                              loads; ``repair_design`` 17 buffers in 14 nets;
                                              13 nets buffered at their drivers; 99 hold
                                              buffers; the global router needed 41 extra
                                              iterations (4 in the run of c5961fe)
ECO's detailed route   4,026       30.3       0 violations
flavour ECO            330 (setup  7.5        stopped in its second session
                       session)
=====================  ==========  =========  ==============================================

The ECO's detailed route, with its extraction::

    after route eco ss: setup -137.5 ps, hold -37.9 ps
    after route eco ff: setup 247.3 ps, hold -42.1 ps
    after route eco: 82 setup and 108 hold endpoints violate

29 pins were over the slew limit (``reports/5_3_route_eco_slew.rpt``). 14 of
them are inputs of the new buffers, up to 889.2 ps at SS. These are the 14 of
the 52 clusters of 1 to 4 loads, each at the end of a long wire. The original
net kept its extracted value after the move, so ``repair_design`` found only 14
violations, against 31 in the run of 567f697, and left those wires without
repeaters. None of the 8 clusters of 6 to 27 loads was over the limit. Among
them are the five of ``net2583``, the scan enable net of the test enables above.
The worst hold path is in ``u_ingest`` (``g_y[5].row_inverted[112]`` to ``[18]``,
-42.1 ps at FF). Its cause was not read.

The clock, read on ``5_3_route_eco.odb`` with ``5_3_route_eco.spef``:

* Clock pin slew. The worst pin is at 47.2 ps at SS
  (``u_seq/u_wmrf/g_cb[2].g_row[11].g_used.buffer[15]``), against 64.5 ps
  before, and 10 pins lie between 45 and 50 ps.
* Port registers (``scripts/clock_skew.tcl``). They fail:
  ``u_seq/u_wmrf/g_row_a[9].g_entry[7].g_used.entry[42]`` is 55.8 ps from the
  mean at SS and 23.8 ps at FF. Its gate, an ICGx3, drives its leaf buffer and
  the copies, 30.5 fF of wire and pins at 137.8 ps of slew, and the leaf buffer
  behind it then takes 64.6 ps. core_clk's insertion is 255.3 ps at SS and
  175.4 ps at FF. fabric_clk's port registers are within 10.7 ps.

The run was stopped in the flavour ECO. So ``5_4_eco.odb`` and ``6_final.*`` in
the build are still those of the run of 567f697, and every sign-off figure in the
README still comes from that run.

What 4f5735f changes
--------------------

* The copy of a leaf buffer stands beside it, not among the sinks. The clock
  gate's net then grows by one BUFx12f input, and the far sinks get a wire of
  their own from a driver at the same depth.
* Ahead of ``repair_design``, only far clusters of at least 6 loads get a
  buffer. The long wires to the few-load clusters are left to
  ``repair_design``.
* The slews after ``repair_design`` are read with the scan enable free.

b347e12 only moves the reading of the slow nets into one procedure.

The flow of b347e12 was started from the route ECO on the same first route
(``make final THREADS=12 ROUTE_ITERATIONS=10``). Its repair steps ran as
planned: 132 leaf copies, 8 buffers among far clusters of 6 to 27 loads (of
``net8912``, ``net2583``, ``u_cdc/_0231_`` and an ``iss_read[56]`` inverter),
``repair_design`` 36 buffers in 30 nets, 15 nets buffered at their drivers, 99
hold buffers, and setup +17.1 ps at SS on the first route's wires before hold
repair. The stage's global routing of every net then ran 49 extra iterations
without clearing its overflow, dropped the double spacing of a WMRF clock net
(GRT-0273) and began another 50. It was stopped in its sixth extra iteration of that
second round, after the stage had run for 99 minutes. No detailed route of this
flow exists.

The run of 567f697 needed 4 extra iterations there, the trial of 58ca706 41,
and this run more than 49. The two later runs share the leaf copies and the
slews read with the scan enable free; which change fills the global routes was
not read, since no congestion report is written before the routing ends. The
congestion report of the global routing, and the place of its overflow, are
the next thing to read.

``runs/route-eco-clock.rst`` carries this record on: the copies of b347e12 and
buffers among the sinks, each tried on the first route, the route ECO of
254fb5b, and its sign-off.
