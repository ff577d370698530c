# A trial, not a stage of the flow: clock pins over their slew limit on the flavour ECO's database move to a
# copy of their leaf buffer, placed beside it and driven from its input, and the nets whose pins change are
# routed again among the others' wires. Run once, on the build of the flow of 254fb5b (dfb6ebd's RTL), as
#   BUILD=<folder holding 5_4_eco.odb> ROUTE_ITERATIONS=10 openroad -threads 4 -exit runs/clock_eco_trial.tcl
# from the top of the checkout (runs/route-eco-clock.rst). It moved the 7 loads of core_clk_leaf_640_clock
# over 55 ps at ss to one copy, and the detailed router's first iteration then counted 2,762,719 violations
# at 30% of the die, with 34 GB in use, as the route ECO's detailed route did when only the touched nets were
# routed among the others' wires (flow/route_eco_route.tcl); the trial was stopped there, with no database written.
#
# The slew it was to mend: the route ECO leaves port registers on their leaf net, since a buffer in front of
# one puts it about 30 ps late against the 20 ps window of the Clock tree section, and the second route lays
# every clock wire again. core_clk_leaf_640_clock kept six WMRF port registers 10 to 15 um from its BUFx12f
# leaf buffer, which the second route reached with 12.8 fF of wire: 32.5 ps at the buffer and 60.1 to
# 62.7 ps at four of them at ss. SLVT on the leaf buffer and its clock gate took the worst pin only from
# 64.7 to 62.3 ps, so the slew is the wire's.

source flow/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1

load_stage $build/5_4_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/route_layers.tcl
route_layers

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_5_clock_eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_5_clock_eco_before.spef
}
source flow/port_reference.tcl
add_corner_references $reports/5_5_port_delays.sdc
report_corners "before clock eco"

# 60 ps at tt, less the 2.5 ps by which sign-off's tt stood above the flow's ss on the worst pin of the
# run of 567f697, less 2.5 ps for the new route of the moved pins
set limit [setting CLOCK_ECO_SLEW 55]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc db_iterm_of {pin} {
  set block [ord::get_db_block]
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "clock eco: no instance $name"
  }
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

# leaf nets with a register clock pin over the limit, and on each every input pin over it, other clock
# buffers' inputs too
set slow [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $limit} {
    set net_name [[[db_iterm_of $pin] getNet] getName]
    if {![dict exists $slow $net_name]} {
      set loads {}
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        if {[get_property $load slew_max] > $limit} {
          lappend loads [db_iterm_of $load]
        }
      }
      dict set slow $net_name $loads
    }
  }
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

set copies 0
set touched {}
dict for {net_name loads} $slow {
  set net [$block findNet $net_name]
  set driver_iterm [driver_iterm $net]
  if {$driver_iterm eq ""} {
    error "clock eco: $net_name has no driver"
  }
  set driver [$driver_iterm getInst]
  if {![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "clock eco: $net_name is driven by [[$driver getMaster] getName], not a buffer"
  }
  set copy_name eco_clock_copy$copies
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  set input_net [[$driver findITerm A] getNet]
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  lappend touched $net $copy_net $input_net
  puts [format "clock eco: %d loads of %s over %.1f ps at ss moved to %s beside %s" [llength $loads] $net_name \
    $limit $copy_name [$driver getName]]
  incr copies
}
puts "clock eco: $copies leaf copies"
if {!$copies} {
  puts "clock eco: no clock pin over $limit ps at ss"
}

# the copies are legalized around the other cells, which stay where the router found them
set locked {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "clock eco: $name moved or changed"
  }
}

# the touched nets lose their wires and are routed again, globally and then in detail, among the others
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/5_5_clock_eco_congestion.rpt

# the same keep-out along the notch's west edge as the route ECO's detailed route (flow/route_eco_route.tcl)
lassign [notch_box] notch_x notch_y
set keepouts {}
foreach layer {M2 M3 M5 M6 M7} {
  lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round(($notch_x - 0.17) * $dbu)}] [expr {round(($notch_y - 0.17) * $dbu)}] \
    [expr {round($notch_x * $dbu)}] [[$block getDieArea] yMax]]
}
detailed_route -output_drc $reports/5_5_clock_eco_drc.rpt -droute_end_iter [setting ROUTE_ITERATIONS 64] \
  -verbose 1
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
write_db $build/5_5_clock_eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_5_clock_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_5_clock_eco.spef
}
report_corners "after clock eco"
set worst 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set value [get_property $pin slew_max]
  if {$value > $worst} {
    set worst $value
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock eco: worst clock pin %.1f ps at ss (%s)" $worst $worst_pin]
