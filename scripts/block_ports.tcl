source flow/setup.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
set logs $views/logs
set table $logs/block_ports_$corner.tsv
file delete $table

# the block from the hand-off netlist and parasitics with one corner's libraries only, so that its figures
# can't carry another corner's delays as the model's own session could. sta names the kit's suppression
# command suppress_msg
suppress_msg 1111 1212 1010
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $views/chest.v
link_design chest
set ::clock_tree_built 1
read_sdc $logs/chest_func_model.sdc
read_spef $views/chest.spef
report_parasitic_annotation
unset_timing_derate

# an input's slack under the sdc's own input delay, and an output's arrival at the pin, which is the
# clock-to-output that the model's arc must give
set out [open $table.new w]
puts $out "port\tdirection\tcheck\tslack_ps\tarrival_ps"
set in [open $logs/ports_$corner.tsv]
gets $in header
while {[gets $in line] >= 0} {
  lassign [split $line \t] - port direction check
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 1] 0]
  } else {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $check -group_path_count 1] 0]
  }
  if {$path eq ""} {
    error "no $check path through $port"
  }
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" $port $direction $check [get_property $path slack] \
    [get_property [lindex [get_property $path points] end] arrival]]
}
close $in
close $out
file rename $table.new $table
puts "block: [llength [get_cells *]] instances timed at $corner alone, figures in $table"
