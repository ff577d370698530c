source flow/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
load_stage $build/5_4_eco.odb

# the database and the def go out before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# one rc set for both corners, read once for each so that hold at ff sees its own annotation
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

# netlist without the cells that only fill rows
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

source flow/port_reference.tcl
add_corner_references $reports/6_port_delays.sdc

foreach corner {ss ff} {
  puts [format "final %s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
puts "final: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violate"
report_tns -digits 1
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_hold.rpt
report_clock_skew -digits 1 > $reports/6_clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_design_area
