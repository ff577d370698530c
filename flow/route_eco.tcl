source flow/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1

# Repair on the routed database where a flavour swap can't help: clock pins behind long leaf wires, a clock
# gate whose port registers arrive early, hold on paths with no cell to slow, and slew on long nets. The
# repair is judged on the extracted wires of the first route, and new cells are legalized around the locked
# placement. The stage writes its database with the global routes and without signal wires, and
# flow/route_eco_route.tcl then routes the block in detail again, as a stage of its own: on this machine
# each takes hours, and a session can end between them.
load_stage $build/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/route_layers.tcl
route_layers
if {![grt::have_routes]} {
  error "5_2_route.odb holds no global routes"
}

# extracted wires for every net that the repair leaves alone. The nets that it makes have no wire until
# the next extraction, and a net whose pins changed keeps its extracted value, because an estimate of any
# kind ahead of a buffer insertion leaves the parasitics in a state that stops it (EST-0104, SIGFPE)
set spef $build/5_3_route_eco_before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
proc read_parasitics {} {
  global spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
read_parasitics

# core_clk's root, trunk and distribution cells, port chains included, in SLVT. Built in LVT, the tree of
# c9a4fa8 came to 304.4 ps of mean insertion at ss on its global routes, against the 300 ps of the Clock
# tree section; its 110 cells above the gate level in SLVT took that to 273.7 ps, and the port registers
# from 14.3 and 18.2 ps of the mean at ss and ff to 12.8 and 17.0 ps, in a session on the same database
# (Design review, C15). The gates, leaves and delay buffers keep their flavour. A swap keeps the cell's
# place, footprint and pins, so the extracted wires still hold and are read again; it comes before the port
# references, which follow the mean
proc insertion_ps {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {ss ff} {
    if {![dict exists $means $corner]} {
      error "route eco: $clock has no mean arrival at $corner"
    }
  }
  return [format "%.1f ps at ss, %.1f ps at ff" [expr {[dict get $means ss] * 1e12}] \
    [expr {[dict get $means ff] * 1e12}]]
}
set insertion_before [insertion_ps core_clk]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^core_clk_(root|trunk|level_)} [$inst getName]] && [string match *_ASAP7_75t_L $master]} {
    replace_cell [$inst getName] [string map {_75t_L _75t_SL} $master]
    incr swapped
  }
}
if {[$block findInst core_clk_trunk_buffer] eq "NULL"} {
  error "route eco: core_clk has no trunk buffer, so its tree cells are not known"
}
# the timer drops the parasitics of a swapped cell's nets (the tree measured 200.0 ps at ss without them)
read_parasitics
puts "core_clk tree: $swapped cells above the gate level to SLVT; mean insertion $insertion_before before,\
  [insertion_ps core_clk] after"

source flow/port_reference.tcl
add_corner_references $reports/5_3_port_delays.sdc
report_corners "routed"

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "route eco: no instance $name"
  }
  return $inst
}

# port registers by the clock gate in front of them
proc port_register_clock_pins {} {
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set inputs [get_ports -filter "direction==input" {pilot_* sym_* est_* ahb_* scan_*}]
  set reached [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
  lappend reached {*}[get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]
  set pins [dict create]
  foreach pin $reached {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set pins [dict get $registers $cell] 1
    }
  }
  return $pins
}

proc clock_gate_of {name} {
  set iterm [[db_inst [file dirname $name]] findITerm [file tail $name]]
  while {1} {
    set net [$iterm getNet]
    set inst [driver_of $net]
    if {[llength [$net getBTerms]] || $inst eq ""} {
      return ""
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# a gate with a port register more than 30 ps ahead of the tree's mean at ss, and whose port registers lie,
# between the earliest and the latest, more than the tolerance ahead of it, gets a delay buffer in front of
# its clock pin, a round at a time. The window is judged by the worst register, so the middle of the range
# is centred rather than the average. A buffer moves every register of the gate, so gates nearer the mean
# are left alone; none lies late
set port_tolerance [setting ECO_PORT_TOLERANCE 10]
set port_pins [port_register_clock_pins]
set port_buffers 0
for {set round 0} {$round < 4} {incr round} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means ss]
  set offsets [dict create]
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    if {[dict exists $port_pins $name]} {
      set gate [clock_gate_of $name]
      if {$gate ne ""} {
        dict lappend offsets [$gate getName] [expr {([dict get $corners ss] - $mean) * 1e12}]
      }
    }
  }
  set early {}
  dict for {gate values} $offsets {
    set values [lsort -real $values]
    set middle [expr {([lindex $values 0] + [lindex $values end]) / 2}]
    puts [format "round %d: %d port registers behind %s, %.1f to %.1f ps from the mean" $round [llength $values] \
      $gate [lindex $values 0] [lindex $values end]]
    if {[lindex $values 0] < -30.0 && $middle < -$port_tolerance} {
      lappend early $gate
    }
  }
  if {![llength $early]} {
    break
  }
  foreach gate $early {
    lassign [[$block findInst $gate] getLocation] x y
    set buffer_name eco_port_delay$port_buffers
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    [[[$block findInst $gate] findITerm CLK] getNet] setSigType CLOCK
    incr port_buffers
  }
  read_parasitics
}
puts "port registers: $port_buffers delay buffers in front of clock gates"

# pins by place: pins within 20 um of the cluster's first pin share a cluster. Each cluster is returned as
# the place of the pin nearest to the cluster's median, a legal cell origin, and its pins
proc pin_clusters {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {20.0 * $dbu}]
  set clusters {}
  foreach name $pins {
    lassign [[db_inst [file dirname $name]] getLocation] x y
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset clusters $index [concat [lindex $clusters $index] [list [list $x $y $name]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list [list $x $y $name]]
    }
  }
  set result {}
  foreach cluster $clusters {
    set middle [expr {[llength $cluster] / 2}]
    set median_x [lindex [lsort -integer -index 0 $cluster] $middle 0]
    set median_y [lindex [lsort -integer -index 1 $cluster] $middle 1]
    set best ""
    set loads {}
    foreach sink $cluster {
      lassign $sink x y name
      lappend loads $name
      set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set place [list $x $y]
      }
    }
    lappend result [list $place $loads]
  }
  return $result
}

proc db_iterm {name} {
  return [[db_inst [file dirname $name]] findITerm [file tail $name]]
}

# clock pin slew: sinks of a leaf net that see more than the limit at ss move, a cluster at a time, to a
# buffer among them, except port registers, which stay on their leaf net so that the window that the port
# step above set holds. Three ways were tried on the layout of dfb6ebd, each on the same first route:
# - a buffer among the sinks, port registers moved too (flow of 567f697): a port register came 31.7 ps
#   later at ss, 25.2 ps from the mean against the 20 ps of the Clock tree section;
# - a copy of the leaf buffer among the sinks, driven from the leaf buffer's input (58ca706): the worst clock
#   pin was 47.2 ps at ss after the second route, but the copies' input wires loaded the clock gates in
#   front of the leaves (an ICGx3 drove 30.5 fF at 137.8 ps), and a port register lay 55.8 ps from the mean;
# - that copy beside its leaf buffer (4f5735f): the incremental global router, which routes the nets that
#   the repair touched around the others and can't move those, had not cleared its overflow after 49 extra
#   iterations, nor after 10 in a session with the limit at 10, against 5 for this way.
# The second route lays every clock wire again, and it took a WMRF pin from 49.8 ps at ss on the first
# route's wires to 64.5 ps on its own (66.99 ps at tt in sign-off), so the limit at ss is 42 ps: 60 ps at tt,
# less that rise of 14.7 ps and the 2.5 ps by which the sign-off's tt stood above the flow's ss on that pin
set clock_slew_limit [setting ECO_CLOCK_SLEW 42]
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property $pin slew_max] > $clock_slew_limit && ![dict exists $port_pins $name]} {
    dict lappend slow_sinks [[[db_iterm $name] getNet] getName] $name
  }
}
set clock_buffers 0
dict for {net_name pins} $slow_sinks {
  foreach cluster [pin_clusters $pins] {
    lassign $cluster place loads
    set place_um [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
    set buffer_name eco_clock_slew$clock_buffers
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $loads] -location $place_um \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    # the tool numbers the net name that it is given, so the net is found from a load
    [[db_iterm [lindex $loads 0]] getNet] setSigType CLOCK
    puts [format "clock slew: %d sinks of %s over %.0f ps moved to a buffer at (%.1f, %.1f)" [llength $loads] \
      $net_name $clock_slew_limit {*}$place_um]
    incr clock_buffers
  }
}
puts "clock slew: $clock_buffers buffers"

# signal nets with a pin over the limit less 10% at ss, read with the scan enable free, as repair_design
# runs, so that the scan enable's own nets are judged too: the net's name, its driver and one such pin
proc slow_signal_nets {} {
  set_max_transition 288 [current_design]
  with_scan_free {with_output_to_variable slew_report {report_check_types -max_slew -violators -digits 1}}
  set_max_transition 320 [current_design]
  set slow_nets [dict create]
  foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)/([^/\s]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      set net [[[db_inst $inst_name] findITerm $pin_name] getNet]
      if {[$net getSigType] ne "CLOCK" && [driver_of $net] ne ""} {
        dict set slow_nets [$net getName] [list [driver_of $net] $inst_name/$pin_name]
      }
    }
  }
  return $slow_nets
}

# signal slew on the extracted wires, ahead of repair_design: a net with a pin over the limit less 10% at
# ss, the scan enable free, gets a buffer among each cluster of at least 6 of its loads that lies more than
# 20 um from its driver, which drives that cluster. repair_design judges wires by its own estimate
# (EST-0027), and on the layout of dfb6ebd it split the scan enable net of 53 clock-gate test enables with a
# wire buffer at its driver, whose far loads then reached 328 ps at ss on the extracted wires of the second
# route, 81 um away, while the driver's own slew was 15 ps. A buffer at the driver can't mend slew that the
# load at the far end of a wire makes. With every far cluster buffered (58ca706), the 8 clusters of 6 to 27
# loads were within the limit after the second route, while 14 of the 52 clusters of 1 to 4 loads, on long
# wires that repair_design no longer saw, were over it, up to 889 ps at ss; those wires are left to
# repair_design
read_parasitics
set slow_nets [slow_signal_nets]
set far [expr {20.0 * $dbu}]
set cluster_buffers 0
dict for {net_name entry} $slow_nets {
  lassign $entry driver slow_pin
  lassign [$driver getLocation] driver_x driver_y
  # the loads by the timer's names, which get_pins takes as they are
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $slow_pin]] -filter "direction==input"] {
    lappend loads [get_full_name $pin]
  }
  foreach cluster [pin_clusters $loads] {
    lassign $cluster place pins
    lassign $place x y
    if {[llength $pins] < 6 || abs($x - $driver_x) + abs($y - $driver_y) <= $far} {
      continue
    }
    set buffer_name eco_slew_far$cluster_buffers
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $pins] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "slew: %d loads of %s moved to a buffer at (%.1f, %.1f)" [llength $pins] $net_name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr cluster_buffers
  }
}
puts "slew: [dict size $slow_nets] nets over 288 ps at ss on the extracted wires, $cluster_buffers buffers among\
  their far loads"

# slew and load 10% inside their limits, then hold at both corners with the scan enable free,
# so that the shift paths into the scan inputs are repaired too
read_parasitics
with_scan_free {repair_design -slew_margin 10 -cap_margin 10}
read_parasitics

# repair_design judges wires by its own estimate (EST-0027) and passes over long nets of weak drivers that
# the extraction puts over the limit: 20 WMRF pins of c5961fe stayed at 500 ps at ss behind NAND2x1 drivers
# with 29 fF of wire. Each net with a pin over the limit less 10% gets a buffer at its driver that drives
# all its loads. The parasitics read again after it leave out the moved pins' wires, so
# both nets of a buffered one, and every net that the steps above made, read light until the next
# extraction
set slow_nets [slow_signal_nets]
set slew_buffers 0
dict for {net_name entry} $slow_nets {
  lassign [[lindex $entry 0] getLocation] x y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [string map {[ \[ ] \]} $net_name]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_slew$slew_buffers -net_name eco_slew${slew_buffers}_net
  incr slew_buffers
}
puts "slew: $slew_buffers nets over 288 ps at ss after repair_design buffered at their drivers"
read_parasitics
# setup with a margin for the second route, which moved the worst func path of 89678f9 by 12.7 ps at ss
# (-32.4 ps on the first route's wires, -19.7 ps on the second's, after hold buffers that were chosen on the
# first); sizes and buffers change freely here, since every net is routed again
repair_timing -setup -setup_margin [setting ROUTE_ECO_SETUP_MARGIN 15] -verbose
read_parasitics
report_corners "setup repair"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [setting ROUTE_ECO_HOLD_MARGIN 6] -verbose
set_case_analysis 0 [get_ports scan_en]

# new and resized cells are legalized around the others, which stay where the router found them. A resized
# cell is left free: locked, it kept its place and overlapped its neighbours, 4 overlaps that only the
# final check_placement found, after the whole detailed route (run of 61fc797)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the global router routes the nets of new, resized and moved cells again, and every signal wire is
# removed, so that the next stage routes each net in detail from its guide (flow/route_eco_route.tcl)
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
route_every_net $reports/5_3_route_eco_congestion.rpt
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
puts "route eco: $changed cells new or changed, the wires of $routed nets removed"

write_db $build/5_3_route_eco_repair.odb
