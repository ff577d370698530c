source flow/setup.tcl
source flow/scan.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# worst endpoints with their start, end and depth, to read which unit and stage is long
proc report_worst_paths {file count} {
  set rows {}
  foreach path [find_timing_paths -corner ss -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set cells 0
    foreach point [get_property $path points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr cells
      }
    }
    lappend rows [list [get_property $path slack] $cells [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set out [open $file w]
  puts $out "slack_ps\tcells\tstartpoint\tendpoint"
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    puts $out [format "%.1f\t%d\t%s\t%s" {*}$row]
  }
  close $out
}

proc report_flavours {file} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set out [open $file w]
  dict for {flavour count} $counts {
    puts $out [format "%sVT\t%d\t%.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $out
}

if {$::env(STEP) eq "global"} {
  load_stage $build/2_2_pdn.odb
  set block [ord::get_db_block]
  routing_layers

  # placement by wire length and congestion. At 300,000 cells -timing_driven repairs and rebuffers every
  # driver between its iterations and had not finished its first after an hour, with the synthesis buffers
  # or without them; GPL_TIMING_DRIVEN=1 asks for it all the same
  if {[info exists ::env(GPL_TIMING_DRIVEN)] && $::env(GPL_TIMING_DRIVEN) eq "1"} {
    remove_buffers
    global_placement -timing_driven -routability_driven -density 0.62
  } else {
    global_placement -routability_driven -density 0.62
  }

  # a tie cell beside each constant load, now that the loads have places
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

  # 16 chains by location, now that the flops have places
  stitch_scan_chains $block $build/1_synth.v 16 $reports/scan_chains.tsv

  # a buffer at every port but the clocks, between the pin and the logic, for the modem's integration
  with_scan_free {buffer_ports -inputs -outputs}

  # GPL_REPAIR=0 leaves the electrical repair to the later stages, so that a
  # check of the placement does not wait for it
  estimate_parasitics -placement
  if {![info exists ::env(GPL_REPAIR)] || $::env(GPL_REPAIR) ne "0"} {
    with_scan_free repair_design
  }
  global_connect
  report_design_area
  write_db $build/3_1_global_place.odb
} elseif {$::env(STEP) eq "legalize"} {
  # a legal copy of the global placement, for the checks that CI makes without replication
  load_stage $build/3_1_global_place.odb
  routing_layers
  detailed_placement
  check_placement -verbose
  global_connect
  write_db $build/3_1_legal.odb
} else {
  load_stage $build/3_2_replicate.odb
  routing_layers

  detailed_placement
  optimize_mirroring

  # synthesis sized every cell without wires, so a flop or gate that now drives a long net is too
  # weak (an SDFHx1 with a 285 ps slew on the issue read select). Cells are resized on placed
  # wires, with no buffer added or removed: buffering stays with repair_design and replication.
  # PLACE_SIZING=0 leaves the step out, to judge the rtl with repair_design alone
  if {![info exists ::env(PLACE_SIZING)] || $::env(PLACE_SIZING) ne "0"} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
    detailed_placement
  }

  # chains in the order of the final placement, and buffers on the links that are still long
  reorder_scan_chains [ord::get_db_block] $build/1_synth.v
  estimate_parasitics -placement
  with_scan_free repair_design
  detailed_placement
  check_placement -verbose
  global_connect

  estimate_parasitics -placement
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/3_3_setup.rpt
  report_worst_paths $reports/3_3_worst.tsv 200
  report_flavours $reports/3_3_flavours.tsv
  write_db $build/3_3_detail_place.odb
}
