source flow/setup.tcl
set build $::env(BUILD)
load_stage $build/3_1_global_place.odb
routing_layers
set block [ord::get_db_block]
estimate_parasitics -placement

# the loads of a register are the pins that its output reaches through buffers and inverters,
# each with its polarity against QN; the cells on the way are the tree that repair built. The scan
# path (the next scan input, a lockup latch or a scan port) stays with the register.
proc register_loads {net} {
  set leaves {}
  set tree {}
  set chain {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net polarity
    foreach bterm [$net getBTerms] {
      lappend chain [list $bterm $polarity]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV)} $master -> kind]} {
        lappend tree $inst
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]]
        }
      } elseif {$pin eq "SI" || [string match DLL* $master]} {
        lappend chain [list $iterm $polarity]
      } else {
        lappend leaves [list $iterm $polarity]
      }
    }
  }
  return [list $leaves $tree $chain]
}

proc iterm_xy {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split loads into groups of at most limit by halving along the longer side
proc split_loads {leaves limit} {
  if {[llength $leaves] <= $limit} {
    return [list $leaves]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach leaf $leaves {
    lassign [iterm_xy [lindex $leaf 0]] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $leaf]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $keyed]
  set groups [expr {int(ceil([llength $leaves] / double($limit)))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $leaves] / $groups}]
  set first {}
  set second {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 2]
  }
  foreach entry [lrange $keyed $half end] {
    lappend second [lindex $entry 2]
  }
  return [concat [split_loads $first $limit] [split_loads $second $limit]]
}

proc output_slack {names} {
  set worst 1e9
  foreach name $names {
    set slack [get_property [get_pins $name/QN] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# registers with more than 48 loads
set limit 48
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [register_loads $net] leaves tree chain
  set inverted 0
  foreach link $chain {
    incr inverted [lindex $link 1]
  }
  if {[llength $leaves] > $limit && !$inverted} {
    lappend candidates [list $inst $leaves $tree $chain]
  }
}
puts "replicate: [llength $candidates] registers drive more than $limit loads"

set before {}
foreach candidate $candidates {
  set name [[lindex $candidate 0] getName]
  dict set before $name [output_slack [list $name]]
}

# each register keeps the nearest group and a copy drives each other group; a copy has the same D, SI,
# SE and clock, so it holds the same bit in every mode and needs no place in a chain
# each copy drives up to 48 loads near it, so it gets the strongest scan flop and inverter
set strong [lindex [get_lib_cells */SDFHx4_ASAP7_75t_L] 0]
set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
set copies {}
foreach candidate $candidates {
  lassign $candidate register leaves tree chain
  set name [$register getName]
  foreach leaf [concat $leaves $chain] {
    [lindex $leaf 0] disconnect
  }
  foreach cell $tree {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $cell
  }

  set groups {}
  lassign [$register getLocation] register_x register_y
  set nearest 0
  foreach group [split_loads $leaves $limit] {
    set sum_x 0
    set sum_y 0
    foreach leaf $group {
      lassign [iterm_xy [lindex $leaf 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {![llength $groups] || $distance < $nearest} {
      set groups [linsert $groups 0 [list $x $y $group]]
      set nearest $distance
    } else {
      lappend groups [list $x $y $group]
    }
  }
  set names [list $name]
  set index 0
  foreach entry $groups {
    lassign $entry x y group
    if {$index == 0} {
      set driver $register
      replace_cell [get_cells $name] $strong
    } else {
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster [get_name $strong]] ${name}_copy$index]
      foreach pin {D CLK SE SI} {
        set net [[$register findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$driver findITerm $pin] connect $net
        }
      }
      # nets carry a suffix, because a verilog netlist can't name a net and a cell alike
      set net [odb::dbNet_create $block ${name}_copy${index}_out]
      [$driver findITerm QN] connect $net
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      lappend names [$driver getName]
    }
    set direct [[$driver findITerm QN] getNet]
    if {$index == 0} {
      foreach link $chain {
        [lindex $link 0] connect $direct
      }
    }
    set inverted ""
    foreach leaf $group {
      lassign $leaf iterm polarity
      if {$polarity} {
        if {$inverted eq ""} {
          set cell [odb::dbInst_create $block $inverter ${name}_invert$index]
          set inverted [odb::dbNet_create $block ${name}_invert${index}_out]
          [$cell findITerm A] connect $direct
          [$cell findITerm Y] connect $inverted
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        $iterm connect $inverted
      } else {
        $iterm connect $direct
      }
    }
    incr index
  }
  dict set copies $name $names
}

estimate_parasitics -placement
if {![info exists ::env(GPL_REPAIR)] || $::env(GPL_REPAIR) ne "0"} {
  with_scan_free repair_design
}
global_connect
estimate_parasitics -placement

# table of the registers, their loads and their slack before and after
set out [open $build/reports/3_2_replicated.tsv w]
puts $out "register\tloads\tcopies\tslack_before_ps\tslack_after_ps"
foreach candidate $candidates {
  set name [[lindex $candidate 0] getName]
  puts $out [format "%s\t%d\t%d\t%.1f\t%.1f" $name [llength [lindex $candidate 1]] \
    [expr {[llength [dict get $copies $name]] - 1}] [dict get $before $name] \
    [output_slack [dict get $copies $name]]]
}
close $out
report_worst_slack -max -digits 1
write_db $build/3_2_replicate.odb
