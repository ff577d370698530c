Sedona-CHEST integration notes
==============================

The modem top places two copies of ``chest``, one per carrier, from one netlist.
Each copy is delivered as GDS, LEF, Liberty, the scan-inserted netlist, SPEF, the
SDC of both modes and the run table. The port list and the register map are in
the interface description. This note covers what the top must provide and what
it must allow for.

Streams
-------

The extractor sends every window as 12 pilot beats and 12 symbol beats, each with
the window's index. A carrier of 273 PRBs has 136 full windows per DMRS symbol and
one PRB left over. The extractor sends the last window of each symbol as PRBs 271
and 272, so that every window has 12 pilot REs, and the equalizer takes only the
REs of PRB 272 from that window.

The equalizer must use ``est_window`` to place each window's estimates. A window
can be missing from the estimate stream after a framing error, a pairing discard
or a core reset, and later windows keep their own indices.

The extractor must keep counting windows across a core reset of ``chest``. After
the reset the block discards the older of two mismatched windows, so one or two
windows are lost and the streams pair again without help from the top.

Clocks and resets
-----------------

``core_clk`` and ``fabric_clk`` are asynchronous. Each reset is asserted
asynchronously and released inside the block through a synchronizer, so the top
may drive either reset from any logic of its own clock. A core reset pulse must
span at least one rising edge of ``core_clk``. The internal core reset then lasts
at least 16 core cycles.

In scan shift both clocks come from the tester at 5 ns, and ``scan_mode`` bypasses
the reset synchronizers, so the tester controls both resets directly.

Views
-----

``make views`` writes every view from the final database into one folder
(``VIEWS``, by default ``views`` in the build folder), with a README that lists
them, and then reads them back. It never starts the flow and stops if the final
database is missing.

==========================================  ===============================================
File                                        Contents
==========================================  ===============================================
``chest.gds``                               final layout, the fakeram cells empty
``chest.lef``                               bounding box, L outline on the OVERLAP layer,
                                            pins, M7 supply straps, obstructions on M1 to
                                            M7 over the L
``chest_func_CORNER.lib``                   functional timing model at SS, TT and FF, for
                                            read_liberty -max
``chest_func_CORNER_min.lib``               the same with the outputs on their fastest
                                            path, for read_liberty -min
``chest.v``                                 scan-inserted netlist without fillers and taps
``chest.spef``                              parasitics, one extraction for every corner
``chest_func.sdc``, ``chest_shift.sdc``     the block's constraints of both modes
``chest_scan_chains.tsv``                   chains traced in the final database
==========================================  ===============================================

The timing models are nominal, because write_timing_model leaves the on-chip
derate out of its arcs. The read-back tables give the difference against the
block's own timing with the derate, which the top must hold as margin at the
ports. The technology LEF of the kit has no OVERLAP layer, so OpenROAD ignores
the outline and sees the bounding box.

Timing budgets
--------------

========================  ============  ===========================================
Ports                     Budget        Meaning for the top
========================  ============  ===========================================
``pilot_*``, ``sym_*``    330 ps        the extractor's register to the pin, in and out
``est_*``                 470 ps        the pin to the equalizer's register, in and out
``ahb_*``                 1.1 ns        on ``fabric_clk``
``scan_*``                2.0 ns        shift mode only
========================  ============  ===========================================

Budgets count from the mean clock arrival at the block's registers. Every port is
specified with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

Power grid
----------

The block's grid ends on M7, whose straps are its power pins. The modem's grid
owns M8 and M9. The static drop of the block is judged from feed points where the
modem's M8 straps cross the block's M7 straps, with one VDD and one VSS M8 strap
assumed every 20 um. The block's grid is designed for a drop of 2%. The
requirement of 3% per rail applies to this block alone, and the drop of the
modem's own grid adds to it, so the top must keep its share within the remaining
budget.

Every SRAM is counted at 3 mW at full load. The fakeram views are abstract and
typical-only, so every drop and power figure that includes them is an estimate.

Software
--------

A profile or weight set is changed by writing a set that no slot selects, then
switching the select and writing ``COMMIT``. A set that was just deselected may be
rewritten only after ``STATUS.CFG_BUSY`` has been seen clear, because windows that
took the old configuration can still be in the block. After a fabric reset the
staged and committed registers hold their reset values, and the core keeps the
last configuration that it received until software commits again.
