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

# worst setup slack at a pin of each named register; INF (an unconstrained pin) counts as none
proc pin_slack {names pin} {
  set worst 1e9
  foreach name $names {
    set slack [get_property [get_pins $name/$pin] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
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
set before_d {}
foreach candidate $candidates {
  set name [[lindex $candidate 0] getName]
  dict set before $name [output_slack [list $name]]
  dict set before_d $name [pin_slack [list $name] D]
}

# what replication takes away is kept, so that a register whose copies lose can get it back: the
# register's cell, the net of each load and scan link, and each buffer and inverter of the tree with its
# place and nets
proc record_tree {register leaves tree chain} {
  set links {}
  foreach link [concat $leaves $chain] {
    set term [lindex $link 0]
    if {[string match *dbBTerm* $term]} {
      lappend links [list bterm [$term getName] "" [[$term getNet] getName]]
    } else {
      lappend links [list iterm [[$term getInst] getName] [[$term getMTerm] getName] [[$term getNet] getName]]
    }
  }
  set cells {}
  foreach cell $tree {
    set pins {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend pins [list [[$iterm getMTerm] getName] [$net getName]]
      }
    }
    lappend cells [list [$cell getName] [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient] $pins]
  }
  return [list [[$register getMaster] getName] $links $cells]
}

# the buffers and inverters below a net (the copy's inverter and what repair_design added) and the
# pins and ports that they reach
proc net_tree {net} {
  set cells {}
  set ends {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend ends $iterm
      }
    }
  }
  return [list $cells $ends]
}

# a free name for a rebuilt cell or net: repair_design may have taken the old one since
proc free_name {block kind name} {
  set free $name
  set index 0
  while {[$block find$kind $free] ne "NULL"} {
    set free ${name}_restored[incr index]
  }
  return $free
}

# removes the copies of a register and rebuilds the register, its tree and its links as they were
proc undo_replication {block name members record} {
  lassign $record master links cells
  foreach member $members {
    set inst [$block findInst $member]
    set net [[$inst findITerm QN] getNet]
    lassign [net_tree $net] tree ends
    foreach end $ends {
      $end disconnect
    }
    foreach cell $tree {
      set out [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
    }
    if {$member ne $name} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  set direct [[[$block findInst $name] findITerm QN] getNet]
  set nets [dict create [$direct getName] $direct]
  foreach cell $cells {
    foreach pin [lindex $cell 4] {
      set old [lindex $pin 1]
      if {![dict exists $nets $old]} {
        dict set nets $old [odb::dbNet_create $block [free_name $block Net $old]]
      }
    }
  }
  foreach cell $cells {
    lassign $cell cell_name cell_master location orient pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell_master] [free_name $block Inst $cell_name]]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect [dict get $nets [lindex $pin 1]]
    }
  }
  foreach link $links {
    lassign $link kind owner pin old
    set net [dict get $nets $old]
    if {$kind eq "bterm"} {
      [$block findBTerm $owner] connect $net
    } else {
      [[$block findInst $owner] findITerm $pin] connect $net
    }
  }
}

# each register keeps the nearest group and a copy drives each other group; a copy has the same D, SI,
# SE and clock, so it holds the same bit in every mode and needs no place in a chain
# each copy drives up to 48 loads near it, so it gets the strongest scan flop and inverter
set strong [lindex [get_lib_cells */SDFHx4_ASAP7_75t_L] 0]
set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
set copies {}
set records {}
foreach candidate $candidates {
  lassign $candidate register leaves tree chain
  set name [$register getName]
  dict set records $name [record_tree $register $leaves $tree $chain]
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

# Replication is undone where it does not pay: the copies must raise the register's output slack by at
# least the margin, or the register gets back its cell and its tree. The margin, 5 ps, is the largest
# change of these slacks from the global placement estimate to the legal placement (4.6 ps in the last
# build), so a smaller gain is not a measured gain; a register that gains less keeps one flop and its
# tree instead of two to 33 flops. All registers are judged on one measurement, with every copy in
# place, and undone together.
set margin [setting REPLICATE_MARGIN_PS 5.0]

# A register with more than 200 ps of output slack before replication needs no copies, and the copies of
# such registers (chest_cov's row and col counters) turn the rtl check to its merging reading, so it is
# given back whatever its copies gain. The limit is three times the most that a placed worst path of this
# flow has lost by routing (65.2 ps, from +5.5 ps after the clock stage to -59.7 ps on the global routes).
set slack_limit [setting REPLICATE_SLACK_LIMIT_PS 200.0]
set undone {}
set over_limit 0
foreach candidate $candidates {
  set name [[lindex $candidate 0] getName]
  set members [dict get $copies $name]
  set output [output_slack $members]
  if {[dict get $before $name] > $slack_limit} {
    dict set undone $name [list 1 [expr {[llength $members] - 1}] $output [pin_slack $members D] slack_over_limit]
    incr over_limit
    continue
  }
  if {$output < [dict get $before $name] + $margin} {
    # a worst path that ends at the D input of another register's copy loses on that copy's D wire,
    # which undoing this register does not give back: the register keeps its copies
    set end ""
    set pins {}
    foreach member $members {
      lappend pins {*}[get_pins $member/QN]
    }
    foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
    }
    if {[regexp {_copy\d+/D$} $end]} {
      puts "replicate: $name keeps its copies, its worst path ends at $end"
      continue
    }
    dict set undone $name [list 1 [expr {[llength $members] - 1}] $output [pin_slack $members D] gain_under_margin]
  }
}
dict for {name entry} $undone {
  undo_replication $block $name [dict get $copies $name] [dict get $records $name]
  dict set copies $name [list $name]
}
global_connect
estimate_parasitics -placement
puts "replicate: [expr {[llength $candidates] - [dict size $undone]}] registers keep their copies,\
  [dict size $undone] are left as they were ($over_limit over $slack_limit ps before,\
  [expr {[dict size $undone] - $over_limit}] gained under $margin ps)"

# table of the registers that keep copies, their loads and their slack before and after; the registers
# left as they were are listed apart with the slack that their copies gave and the rule that undid them
file mkdir $build/reports
set out [open $build/reports/3_2_replicated.tsv w]
puts $out "register\tloads\tcopies\tslack_before_ps\tslack_after_ps"
set kept [open $build/reports/3_2_replication_undone.tsv w]
puts $kept "register\tloads\tcopies_tried\tpass\tslack_before_ps\tslack_with_copies_ps\td_slack_before_ps\td_slack_with_copies_ps\tslack_after_ps\treason"
foreach candidate $candidates {
  set name [[lindex $candidate 0] getName]
  if {[dict exists $undone $name]} {
    lassign [dict get $undone $name] pass tried output input reason
    puts $kept [format "%s\t%d\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $name [llength [lindex $candidate 1]] $tried $pass \
      [dict get $before $name] $output [dict get $before_d $name] $input [output_slack [list $name]] $reason]
    continue
  }
  puts $out [format "%s\t%d\t%d\t%.1f\t%.1f" $name [llength [lindex $candidate 1]] \
    [expr {[llength [dict get $copies $name]] - 1}] [dict get $before $name] \
    [output_slack [dict get $copies $name]]]
}
close $out
close $kept
report_worst_slack -max -digits 1
write_db $build/3_2_replicate.odb
