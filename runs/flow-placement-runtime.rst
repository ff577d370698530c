Global placement at 300,000 cells
=================================

The first placements of the four-lane netlist (302,126 cells, 24,358 scan
flops) used ``global_placement -timing_driven -routability_driven``. None of
them finished its first timing-driven iteration.

========================================  ===========================================  =========
Start of global placement                 Where it stood                               Stopped
========================================  ===========================================  =========
ABC buffers removed, scan_en on all SE    ``repair_design`` of the kept iteration,      after 40 min
                                          in ``sta::ReduceToPi::reducePiDfs``
ABC buffers kept, SE left open            ``Resizer::findResizeSlacks``, rebuffering    after 60 min
                                          every driver: 27,500 of 275,090 pins done
ABC buffers removed, SE left open         ``repair_design`` of the iteration, in        after 25 min
(kept and virtual iterations alike)       ``GraphDelayCalc::findDelays`` per net
========================================  ===========================================  =========

The stacks were read with ``gdb -p``. In every case the placer had reached
overflow 0.63 in about ten minutes, and the time went into the resizer that the
timing-driven mode runs over the whole netlist between iterations.

Two changes followed. The scan flops keep SE and SI open until the chains are
stitched, and the scan enable then reaches its 24,358 pins through a placed tree
of BUFx4 cells, 24 loads a buffer, because one net of that size stalled the
parasitic reduction. Global placement runs by wire length and congestion, and
``repair_design`` follows it; ``GPL_TIMING_DRIVEN=1`` still asks for the
timing-driven mode.

Placement is therefore not timing driven at this size. The replication stage and
the report after detailed placement carry the timing.
