Flow commands
=============

The commands that built the flow's runs, in order, from the project's root. Each
ran with 8 OpenROAD threads; times are wall clock.

=====  ===================================================  ==================================================
Time   Command                                              Outcome
=====  ===================================================  ==================================================
16:39  ``make synth`` and ``make synth LANES=5``            both stopped in the Verilog backend on unmapped
                                                            memories (see the record on register arrays)
17:15  the same, with ``--no-implicit-memories``            302,126 and 346,882 cells, 31 and 36 min
17:47  ``make -o build/flow/1_synth.v place``               global placement stalled in ``repair_design``
                                                            (scan enable on 24,358 pins, ABC buffers removed)
18:32  the same, SE left open until stitching               stalled in ``findResizeSlacks``, stopped at 60 min
19:08  the same, fabric flops inside the last chain         stopped with the run before
20:06  the same, ABC buffers removed again                  stalled in ``repair_design``, stopped at 25 min
20:32  the same, placement without ``-timing_driven``,      floorplan to detailed placement in 56 min;
       scan enable through a buffer tree                    WNS -1,305.7 ps at SS
21:27  ``signoff run signoff/chest.toml --early``           SIGNOFF PARTIAL: lock, placement, sdc,
       ``build/flow/3_3_detail_place.odb``                  constrained and exceptions pass
21:28  ``make check`` on the placed database                pass
21:29  ``scripts/check_floorplan.tcl`` on a copy with       fail, 5 failures, exit status 1
       ``u_est_ram1`` turned MY and ``pilot_data[5]``
       moved to the south edge on M5
21:35  ``make place``, every stage rerun, current RTL       synthesis to detailed placement in 62 min;
                                                            WNS -1,224.9 ps at SS
22:44  ``make check``                                       pass
22:45  ``signoff run ... --early`` on that database         SIGNOFF PARTIAL: the same five checks pass
=====  ===================================================  ==================================================

The database that the check was shown to fail on was written by::

    read_db build/flow/3_3_detail_place.odb
    # u_est_ram1/u_macro: setOrient MY
    place_pin -pin_name {pilot_data[5]} -layer M5 -location {60 0.1} -pin_size {0.024 0.2}
    write_db build/flow/3_3_spoiled.odb

and the check printed::

    FAIL: u_est_ram1 is MY, not R0
    FAIL: row ROW_833_3 enters the keep-out of u_est_ram1
    FAIL: port pilot_data[5] is on the south edge, not notch_west
    FAIL: port pilot_data[5] is on M5, not M4 or M6
    FAIL: bus pilot_data is not in bit order along its edge
    check_floorplan: 5 failures
