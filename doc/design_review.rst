Design review
=============

The plan was reviewed twice by reading it against the requirements, with concrete
cases worked step by step. Each row gives the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it. Testbench
runs are named by their ``+test`` value (see the verification description,
Testbench).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Admission was tied to R being ready. R depends only on the symbols, so with
       symbols ahead R(n+1) was complete long before the rule allowed, and
       ``pilot_ready`` never rose.
     - serious
     - ``pilot_ready`` rises when the lanes will need the next y within 52 cycles.
       Symbols and R go ahead as soon as there is room.
     - ``lead``, ``workload``
   * - R2
     - Every stage read the live configuration, so a select written mid-window
       changed the weights after part of the window's beats.
     - serious
     - A configuration record is captured at the window's first symbol and travels
       through all three stages.
     - ``config``
   * - R3
     - A 64-bit RAM word written as two AHB halves could be read half-written.
     - serious
     - 64-bit holding register and whole-word writes. Sets are changed by rewriting
       an unselected set and switching the select.
     - ``reload``, ``ahb``
   * - R4
     - A core reset in mid-window left the source, which was not reset, sending the
       rest of the window, which the block took as a new one.
     - serious
     - ``last`` flags on all streams, framing errors and resynchronization.
     - ``core_reset``, ``framing``
   * - R5
     - After a core reset alone, the core's configuration returned to reset values
       while the fabric kept the programmed ones, and a write during the reset
       could never complete.
     - serious
     - The configuration crosses as one block, resent after every core reset.
       Configuration writes never wait on the core, and the streams stay not ready
       until the block arrives.
     - ``core_reset``, ``reset_commit``
   * - R6
     - Long backpressure stopped the output registers' gated clock, so a short core
       reset did not reach them and a dropped window's beat was delivered.
     - serious
     - Every clock gate is forced on while its domain's reset is asserted.
     - ``reset_stall``
   * - R7
     - A fabric reset during an SRAM write cleared the held address and data before
       the core saw the request fall, and a short core reset made the core take the
       same request twice.
     - serious
     - Held data registers have no reset, receivers copy on the rising edge of the
       synchronized request, each side waits for the other's signal low after its
       own reset, and acknowledge synchronizers reset to busy.
     - ``ahb_reset``
   * - R8
     - At the first outline the north-west arm could not hold the four macros with
       room for hold buffers.
     - serious
     - Two macro columns facing a 12 um channel in the north-west corner, output
       logic and pins on the west edge below.
     - ``scripts/check_floorplan.tcl`` on the placed database; global route not
       run yet
   * - R9
     - The cell estimate was smaller than the plan's own registers, so every zone
       was drawn on too small an outline.
     - serious
     - The outline is derived from the first synthesis at 52% utilization and
       frozen with the RTL.
     - record of the first synthesis, floorplan check
   * - R10
     - The block took the whole 3% drop from ideal feeds at the M8 crossings,
       although the modem's grid adds its own drop.
     - serious
     - Adopted in part. The limit stays 3% from the block's M7 pins, the grid is
       designed for 2%, and the integration notes state the feed assumption and
       the split.
     - sign-off ir check, not run yet
   * - R11
     - Twelve taps per interpolated beat made stage 3 miss the interval and the
       latency.
     - minor
     - Four taps, the nearest pilot REs, 240 cycles.
     - ``workload`` latency figure
   * - R12
     - The latency budget left out the admission wait, and a 273-PRB carrier has a
       PRB that a fixed window cannot frame.
     - minor
     - The budget counts the 52-cycle wait. The last window of a symbol is sent as
       PRBs 271 and 272.
     - ``workload`` latency figure, integration notes
   * - R13
     - A lane count was accepted at the 969-cycle limit while the plan asked for
       margin.
     - minor
     - A lane count is accepted at 940 cycles or fewer.
     - ``workload`` window_cycles figure
   * - R14
     - The west-edge output budget left too little time to reach the stage-3 RAMs
       through hold buffers.
     - minor
     - ``est_*`` outputs from flops at the pins, ``est_ready`` into a two-entry skid
       buffer.
     - sign-off timing of the port paths in both modes, not run yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset after a window's symbols were accepted but before its pilots
       left the source sending pilots of window N+1 and symbols of N+2. Both
       streams framed correctly, so every later window was solved with the next
       window's symbols. The equalizer could not tell which windows were lost.
     - serious
     - A window index on both input streams and on the estimate stream. The older
       of two mismatched windows is discarded, and ``WINDOW_DROP`` is set.
     - ``core_reset``, ``framing``
   * - S2
     - A request raised while the core was in reset stayed high after the reset,
       and the core waited for it to fall, so the configuration never arrived and
       the streams stayed not ready.
     - serious
     - The fabric holds every request low while it sees the core in reset and sends
       the block afterwards. The internal core reset lasts at least 16 core cycles.
     - ``reset_commit``, ``core_reset``
   * - S3
     - Two registers written one after the other reached the core as two blocks, so
       a window could take a new port map with an old profile. A fabric reset alone
       sent default values into live traffic.
     - serious
     - Staged registers and a ``COMMIT`` register. Only a commit sends a block, and
       a core reset resends the last committed block.
     - ``config``, ``ahb_reset``
   * - S4
     - Software could not tell when a deselected set was no longer used by windows
       in flight.
     - serious
     - ``STATUS.CFG_BUSY`` stays set until the committed block has reached the core
       and every window with an older record has left stage 3.
     - ``reload``
