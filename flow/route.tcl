source flow/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1

source flow/route_layers.tcl

if {$::env(STEP) eq "global"} {
  load_stage $build/4_1_cts.odb
  set_wire_rc -clock -layer M5
  route_layers

  # an overflow stops the stage, after the database, the guides and a congestion picture are written
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set failed [catch {global_route -congestion_iterations 50 \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]
  catch {write_guides $reports/5_1_route.guide}
  catch {exec python3 scripts/congestion_picture.py $reports/5_1_route.guide $dbu $reports/5_1_congestion.png} picture
  puts $picture
  if {$failed} {
    write_db $build/5_1_grt_failed.odb
    error "global routing: $message"
  }

  # the routes before repair, so that a repair can be tried again without the hour of routing
  write_db $build/5_1_grt_unrepaired.odb

  # electrical repair and timing with the routes' parasitics; the cells that move are routed again. Long
  # coupled nets extract up to 1.5 times their estimate, so repair aims 20% inside the slew limit, 10% inside
  # the load limit and 20 ps above zero setup slack, which the extracted worst path of 37b2b79 lost against
  # its estimate
  estimate_parasitics -global_routing
  report_corners "global route"
  with_scan_free {repair_design -slew_margin 20 -cap_margin 10}
  global_route -start_incremental
  detailed_placement
  route_every_net $reports/5_1_congestion_repair_design.rpt

  estimate_parasitics -global_routing
  if {[setting SETUP_REPAIR 1]} {
    repair_timing -setup -setup_margin [setting SETUP_MARGIN 20] -repair_tns 100 -verbose
  }
  # on global-route parasitics hold repair takes about 3 s an endpoint at this size; ROUTE_HOLD_REPAIR=0
  # keeps the clock stage's repair for a trial
  if {[setting ROUTE_HOLD_REPAIR 1]} {
    repair_timing -hold -hold_margin [setting HOLD_MARGIN 10] -verbose
  }
  global_route -start_incremental
  detailed_placement
  route_every_net $reports/5_1_congestion_repair_timing.rpt

  # the kit has no antenna rules; the repair stays so that a rule in a later LEF is met
  repair_antennas -iterations 5
  check_placement -verbose

  estimate_parasitics -global_routing
  report_corners "repaired"
  report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 > $reports/5_1_setup.rpt
  report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/5_1_hold.rpt
  report_clock_skew -digits 1 > $reports/5_1_clock_skew.rpt
  report_design_area
  write_db $build/5_1_grt.odb
} else {
  load_stage $build/5_1_grt.odb
  route_layers
  if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
  }

  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter [setting ROUTE_ITERATIONS 64] \
    -drc_report_iter_step 5 -verbose 1

  set antenna_nets [check_antennas -report_file $reports/5_2_antennas.rpt]
  if {$antenna_nets && [repair_antennas]} {
    detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter [setting ROUTE_ITERATIONS 64] \
      -verbose 1
    check_antennas -report_file $reports/5_2_antennas.rpt
  }

  # filler in every gap of every row, in each flavour because a gap takes its neighbour's implant; the
  # taps stay where the floorplan put them
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
  report_design_area
  write_db $build/5_2_route.odb
}
