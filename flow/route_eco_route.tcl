source flow/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1

# The detailed route of the route ECO's repaired database (flow/route_eco.tcl), whose signal wires that stage
# removed. Routing only the touched nets among the others' wires failed: the router counted 2.7 million
# violations a third of the way through its first iteration, against 17,000 from guides alone, so every net
# is routed in detail from its guide
load_stage $build/5_3_route_eco_repair.odb
source flow/route_layers.tcl
route_layers
if {![grt::have_routes]} {
  error "5_3_route_eco_repair.odb holds no global routes"
}

# The row of margin between the core and the notch's west edge is closed to every layer but M4, the edge
# pins' layer, while the block is routed. The router ran a clock net down it in c5961fe and left a via's M2
# enclosure 13 nm from the notch's obstruction, which its last iterations could not mend. The keep-out
# starts 0.1 um from the core edge, clear of the rails, and goes once the routes are in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [notch_box] notch_x notch_y
set keepout_x [expr {round(($notch_x - 0.17) * $dbu)}]
set keepout_y [expr {round(($notch_y - 0.17) * $dbu)}]
set keepouts {}
foreach layer {M2 M3 M5 M6 M7} {
  lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keepout_x $keepout_y \
    [expr {round($notch_x * $dbu)}] [[$block getDieArea] yMax]]
}

detailed_route -output_drc $reports/5_3_route_eco_drc.rpt -droute_end_iter [setting ROUTE_ITERATIONS 64] \
  -drc_report_iter_step 5 -verbose 1
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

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

# the database goes out before extraction, which drops the router's patches: written after it, the GDS
# of 41c65ff lost 26 M2 wires and broke the M2 and M3 corner spacing and the V1 enclosure
write_db $build/5_3_route_eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_route_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_3_route_eco.spef
}
source flow/port_reference.tcl
add_corner_references $reports/5_3_port_delays_routed.sdc
report_corners "after route eco"
unset_case_analysis [get_ports scan_en]
report_corners "after route eco, scan enable free"
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -violators -digits 1 > $reports/5_3_route_eco_slew.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_route_eco_hold.rpt
report_design_area
