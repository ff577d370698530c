source flow/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1

# Timing repair on the routed database by threshold-voltage swaps alone. The three flavours of a cell in
# the kit have the same size, pins and obstructions and differ only in their implant layer, so a swap
# leaves the placement and every wire as the router made them: no net is routed again. Setup is repaired
# by swaps to faster flavours, hold by swaps to slower ones on cells that have setup slack to spare.
# The stage fails when a cell changes anything but its flavour, when a wire is lost, or when SLVT passes
# 28% of the cells.
#
# The resizer chooses the setup swaps in a session of its own (ECO_STEP=setup), because it hands the
# nets of each swapped cell to the global router, which drops their detailed wires. The second session
# applies the list to the routed database with replace_cell, which keeps them, and repairs hold.

# one rc set for both corners, read once for each so that hold at ff sees its own annotation; it is read
# again after each repair, so that no estimate of the resizer's stands in for the extracted wires
proc read_parasitics {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc slvt_share {} {
  set counted 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(FILLER|TAPCELL)} $master]} {
      continue
    }
    incr counted
    if {[flavour $master] eq "SL"} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $counted}]
}

load_stage $build/5_3_route_eco.odb
set block [ord::get_db_block]
set spef $build/5_4_routed.spef
set swap_list $reports/5_4_setup_swaps.tsv

# a swap tells the global router that the cell's nets changed, and the router crashes on that unless its
# incremental mode is open; it is never closed, since no net is routed again
if {![grt::have_routes]} {
  error "5_3_route_eco.odb holds no global routes"
}
global_route -start_incremental

if {[setting ECO_STEP apply] eq "setup"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_parasitics $spef
  source flow/port_reference.tcl
  add_corner_references $reports/5_4_port_delays_setup.sdc
  report_corners "routed"
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }

  # every other move of the resizer is switched off, since each of them changes a size or a net
  repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 5] -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp \
    -verbose
  set stream [open $swap_list w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $master_before([$inst getName])} {
      puts $stream "[$inst getName]\t$master_before([$inst getName])\t$master"
    }
  }
  close $stream
  exit
}

read_parasitics $spef
source flow/port_reference.tcl
add_corner_references $reports/5_4_port_delays.sdc
report_corners "routed"

# every cell's master, place and orientation, and every net's wire, before the repair
set count_before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wired_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired_before
  }
}

# setup swaps from the first session
set setup_swaps 0
set stream [open $swap_list]
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] name from to
  if {[[[$block findInst $name] getMaster] getName] ne $from} {
    error "eco: $name is not $from"
  }
  replace_cell $name $to
  incr setup_swaps
}
close $stream
read_parasitics $spef
report_corners "setup swaps"

# slew: the driver of each net with a pin over its limit goes to a faster flavour, RVT to LVT or LVT to
# SLVT, a round at a time, ahead of hold repair. A stronger size would move the cell's pins
set faster {R L L SL}
set slew_swaps 0
set slew_driver [dict create]
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators -digits 4 > $reports/5_4_slew_round.rpt
  set chosen [dict create]
  set violations [dict create]
  set stream [open $reports/5_4_slew_round.rpt]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    dict set violations $name 1
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the slew pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $faster [flavour [[$driver getMaster] getName]]]} {
        dict set chosen [$driver getName] $driver
      }
    }
  }
  close $stream
  puts "slew round $round: [dict size $violations] pins over the limit, [dict size $chosen] drivers swapped"
  if {![dict size $chosen]} {
    break
  }
  dict for {name inst} $chosen {
    set master [[$inst getMaster] getName]
    set flavour [flavour $master]
    regsub "_$flavour\$" $master "_[dict get $faster $flavour]" target
    replace_cell $name $target
    dict set slew_driver $name 1
    incr slew_swaps
  }
  read_parasitics $spef
}
file delete $reports/5_4_slew_round.rpt

# hold: on each path that misses hold (at either corner, within the margin), the combinational cell with
# the most setup slack at its output goes one flavour slower, SLVT to LVT or LVT to RVT, if that slack is
# above the guard. One cell a path a round, then timing again
set hold_margin [setting ECO_HOLD_MARGIN 2]
set setup_guard [setting ECO_SETUP_GUARD 40]
set slower {SL L L R}
set hold_swaps 0
array set register_swaps {0 0 1 0}
set capture_kept [dict create]
# the scan enable is free while hold is repaired, so that the shift paths into the scan inputs are timed
# too; scan_mode stays held, since it opens the reset synchronizers' bypass
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= [setting ECO_HOLD_ROUNDS 12]} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  # the paths' output pins first, as names: a slack query may free the paths that the search returned
  set path_pins {}
  foreach end $ends {
    # cells after the startpoint first, so that the launching register keeps its flavour where it can
    set start [get_full_name [get_property $end startpoint]]
    set pins {}
    set data 0
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {!$data} {
        set data [expr {$name eq $start}]
      } elseif {[get_property [get_property $point pin] direction] eq "output"} {
        lappend pins $name
      }
    }
    # and the launching and capturing registers with their own data pins, as objects, which outlive the
    # path (the startpoint of a path from a register is its output pin; a port has no cell)
    set registers {}
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {![catch {get_cells -of_objects $point} register] && [llength $register] &&
          [regexp {^(DFF|SDF)} [get_property $register ref_name]]} {
        set register_pins {}
        foreach pin [get_pins -of_objects $register] {
          if {![get_property $pin is_clock] && [get_property $pin direction] ne "internal"} {
            lappend register_pins $pin
          }
        }
        lappend registers [list [get_full_name $register] $register_pins]
      } else {
        lappend registers {}
      }
    }
    lappend path_pins [list $registers $pins [get_full_name [get_property $end endpoint]] \
      [get_property $end slack]]
  }
  set chosen [dict create]
  set capture_trial [dict create]
  set stuck 0
  foreach path $path_pins {
    lassign $path registers pins endpoint slack_before
    set best ""
    set best_slack $setup_guard
    foreach name $pins {
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![dict exists $slower [flavour $master]] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master] ||
          [dict exists $slew_driver [$inst getName]]} {
        continue
      }
      set slack [get_property [get_pins $name] slack_max]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    # a path with no such cell, a scan hop from a register's output straight to the next scan input,
    # slows its launching register instead, and failing that its capturing register, whose slower
    # flavour holds its data longer (+4.2 ps at ff for an SDFHx1 from LVT to RVT, on the final database
    # of 8b7c52d); either only if every data pin of that register, in and out, has setup slack above the
    # guard, since the slower flavour also needs longer setup at its own inputs
    foreach side {0 1} {
      if {$best ne "" || ![llength [lindex $registers $side]]} {
        continue
      }
      lassign [lindex $registers $side] register register_pins
      set inst [$block findInst $register]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for the register $register"
      }
      if {$side && [dict exists $capture_kept [$inst getName]]} {
        continue
      }
      if {[dict exists $slower [flavour [[$inst getMaster] getName]]] && ![dict exists $slew_driver $register]} {
        set spare 1
        foreach pin $register_pins {
          set slack [get_property $pin slack_max]
          if {$slack ne "INF" && $slack <= $setup_guard} {
            set spare 0
          }
        }
        if {$spare} {
          set best $inst
          if {![dict exists $chosen [$inst getName]]} {
            incr register_swaps($side)
          }
          if {$side} {
            dict set capture_trial [$inst getName] [list [[$inst getMaster] getName] $endpoint $slack_before]
          }
        }
      }
    }
    if {$best eq ""} {
      incr stuck
    } else {
      dict set chosen [$best getName] $best
    }
  }
  puts "hold round $round: [llength $ends] endpoints within ${hold_margin} ps, [dict size $chosen] cells\
    swapped ($register_swaps(0) launching and $register_swaps(1) capturing registers so far), $stuck paths\
    without a cell to swap"
  if {![dict size $chosen]} {
    break
  }
  dict for {name inst} $chosen {
    set master [[$inst getMaster] getName]
    set flavour [flavour $master]
    regsub "_$flavour\$" $master "_[dict get $slower $flavour]" target
    replace_cell $name $target
    incr hold_swaps
  }
  read_parasitics $spef

  # the slower flavour lengthens the hold time of some inputs (SI of an SDFHx1 by 1.0 ps from LVT to
  # RVT) while it shortens that of others (D by 4.2 ps), so a capturing register that left its endpoint
  # worse goes back and is not tried again
  set undone 0
  dict for {name trial} $capture_trial {
    lassign $trial master endpoint slack_before
    dict set capture_kept $name 1
    if {[get_property [get_pins $endpoint] slack_min] < $slack_before} {
      replace_cell $name $master
      incr hold_swaps -1
      incr register_swaps(1) -1
      incr undone
    }
  }
  if {$undone} {
    puts "hold round $round: $undone capturing registers put back"
    read_parasitics $spef
  }
}
set_case_analysis 0 [get_ports scan_en]
report_corners "hold swaps"

# nothing but flavours changed
if {[llength [$block getInsts]] != $count_before} {
  error "eco: the cell count went from $count_before to [llength [$block getInsts]]"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    error "eco: $name is new"
  }
  lassign $before($name) master location orient
  set now [[$inst getMaster] getName]
  if {[footprint $now] ne [footprint $master] || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco: $name changed from $master at $location $orient to $now at [$inst getLocation] [$inst getOrient]"
  }
  if {$now ne $master} {
    incr swapped
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired != $wired_before} {
  error "eco: $wired_before nets had wires and $wired have"
}
set share [slvt_share]
puts [format "eco: %d cells changed flavour (%d for setup, %d for slew, %d for hold), SLVT %.1f%% of the cells" \
  $swapped $setup_swaps $slew_swaps $hold_swaps $share]
if {$share > 28.0} {
  error [format "eco: the SLVT share %.1f%% passes 28%%" $share]
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}

report_corners "after eco"
report_checks -corner ss -path_delay max -group_path_count 10 -digits 1 > $reports/5_4_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 > $reports/5_4_hold.rpt
write_db $build/5_4_eco.odb
