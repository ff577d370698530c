set views $::env(VIEWS)
set corner $::env(CORNER)
# a model may be at most 5 ps better than the block, so that it hides no miss at the top, and at most
# 25 ps worse, a little under the setup uncertainty, so that the top repairs nothing that is met
set optimism 5.0
set pessimism 25.0
set logs $views/logs

read_liberty -max $views/chest_func_[string tolower $corner].lib
read_liberty -min $views/chest_func_[string tolower $corner]_min.lib

# a top that holds only the block, with the netlist's port declarations
set in [open $views/chest.v]
set declarations {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $in
set names [lmap declaration $declarations {lindex $declaration 2}]
set out [open $logs/chest_model_top.v w]
puts $out "module chest_model_top ([join $names {, }]);"
foreach declaration $declarations {
  puts $out "  [join [lsearch -all -inline -not [lrange $declaration 0 1] {}]] [lindex $declaration 2];"
}
puts $out "  chest u_chest ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $logs/chest_model_top.v
link_design chest_model_top

# clocks and loads of the functional sdc; the block's derate is inside the model's arcs already. The
# clocks are propagated, so that the arcs count from the clock pin as they were written; an ideal clock
# would move the pin's clock earlier by the model's insertion delay
set in [open constraints/chest_func.sdc]
while {[gets $in line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_load)\M} $line]} {
    eval $line
  }
}
close $in
set_propagated_clock [all_clocks]

proc port_path {port check} {
  if {[get_property [get_ports $port] direction] eq "input"} {
    return [lindex [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 1] 0]
  }
  return [lindex [find_timing_paths -to [get_ports $port] -path_delay $check -group_path_count 1] 0]
}

# the block's own figures at this corner from a session that loaded only its libraries. The figures of
# ports_CORNER.tsv come from the session that wrote the model, and would carry another corner's delays
# with it
set alone {}
set in [open $logs/block_ports_$corner.tsv]
gets $in header
while {[gets $in line] >= 0} {
  lassign [split $line \t] port direction check slack arrival
  dict set alone [list $port $check] [list $slack $arrival]
}
close $in

# each port gets the arrival or required time that the block's own timing had at its pin without the
# derate, which the model leaves out; the block's slack with the derate is kept beside it
set rows {}
set failed 0
set in [open $logs/ports_$corner.tsv]
gets $in header
while {[gets $in line] >= 0} {
  lassign [split $line \t] interface port direction check clock block_slack - nominal_slack pin_time
  if {$direction eq "input"} {
    set_input_delay -$check $pin_time -clock $clock [get_ports $port]
  } else {
    # the required time with no output delay, from the arrival and the slack
    set_output_delay -$check 0 -clock $clock [get_ports $port]
    set path [port_path $port $check]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
    set_output_delay -$check [expr {$required - $pin_time}] -clock $clock [get_ports $port]
  }
  set path [port_path $port $check]
  if {$path eq ""} {
    puts "FAIL model: no $check path through $port"
    set failed 1
    continue
  }
  set model_slack [get_property $path slack]
  set difference [expr {$model_slack - $nominal_slack}]
  if {$difference > $optimism || $difference < -$pessimism} {
    puts [format "FAIL model: %s %s slack %.1f ps in the model, %.1f ps in the block without derate" $port $check \
      $model_slack $nominal_slack]
    set failed 1
  }

  # against the block alone: an input's slack, and an output's clock-to-output, which is better for setup
  # when shorter and for hold when longer
  if {![dict exists $alone [list $port $check]]} {
    puts "FAIL model: no $check figure of $port in block_ports_$corner.tsv"
    set failed 1
    continue
  }
  lassign [dict get $alone [list $port $check]] alone_slack alone_arrival
  if {$direction eq "input"} {
    set model_figure $model_slack
    set alone_figure $alone_slack
    set alone_difference [expr {$model_slack - $alone_slack}]
  } else {
    set model_figure $arrival
    set alone_figure $alone_arrival
    set alone_difference [expr {$check eq "max" ? $alone_arrival - $arrival : $arrival - $alone_arrival}]
  }
  if {$alone_difference > $optimism || $alone_difference < -$pessimism} {
    puts [format "FAIL model: %s %s %s %.1f ps in the model, %.1f ps in the block alone at %s" $port $check \
      [expr {$direction eq "input" ? "slack" : "clock-to-output"}] $model_figure $alone_figure $corner]
    set failed 1
  }
  lappend rows [list $interface $port $direction [dict get {max setup min hold} $check] $clock $block_slack \
    $nominal_slack $model_slack $difference [expr {$model_slack - $block_slack}] $alone_figure $model_figure \
    $alone_difference]
}
close $in

set out [open $views/readback_$corner.tsv w]
puts $out "interface\tport\tdirection\tcheck\tclock\tblock_slack_ps\tblock_nominal_slack_ps\tmodel_slack_ps\tmodel_minus_nominal_ps\tmodel_minus_block_ps\talone_ps\tmodel_ps\tmodel_better_than_alone_ps"
foreach row $rows {
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%+.1f\t%+.1f\t%.1f\t%.1f\t%+.1f" {*}$row]
}
close $out
puts "model: [llength $rows] port checks at $corner against the block in the model's session and alone, each at most\
  $optimism ps better and $pessimism ps worse: [expr {$failed ? "no" : "yes"}]"
if {$failed} {
  exit 1
}
