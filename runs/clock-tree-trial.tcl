source flow/setup.tcl
source flow/scan.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
load_stage $build/3_3_detail_place.odb
routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires are estimated as M5, in the middle of the clock layers M4 to M7, at 19 ohm/um; the platform's
# 51 ohm/um overstates the tree's wire delay
set_wire_rc -clock -layer M5

# sram clock pins leave the tree while it is built, and are hung on the leaf level of the free branch afterwards
set rams {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set iterm [$inst findITerm clk]
    lappend rams [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# one tree a clock, built by location: leaves of up to 24 clock pins, one gate level of clock gates and
# free-branch buffers, distribution levels and a trunk at the centroid of the registers, each cell at the
# centre of what it drives. A gate with more leaves than one gate drives is cloned, its enable shared
repair_clock_inverters

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set count [llength $items]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

proc reach_of {items} {
  lassign [centre $items] x y
  set reach 0
  foreach item $items {
    set reach [expr {max($reach, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
  }
  return $reach
}

# recursive bisection into parts of near-equal count, cut across the wider side
proc partition {items parts} {
  set count [llength $items]
  if {$parts <= 1 || $count <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set low [expr {$parts / 2}]
  set cut [expr {max(1, min($count - 1, int(round($count * $low / double($parts)))))}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [partition [lrange $sorted $cut end] [expr {$parts - $low}]]]
}

proc leaf_groups {items size reach} {
  set groups {}
  foreach group [partition $items [expr {([llength $items] + $size - 1) / $size}]] {
    if {[llength $group] > 1 && [reach_of $group] > $reach} {
      foreach half [partition $group 2] {
        lappend groups {*}[leaf_groups $half $size $reach]
      }
    } else {
      lappend groups $group
    }
  }
  return $groups
}

proc pin_item {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# a cell centred on (x, y), its input on net, and a new clock net on its output
proc tree_cell {master name x y net {input A} {output Y}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$net ne ""} {
    [$inst findITerm $input] connect $net
  }
  set out [odb::dbNet_create $block ${name}_clock]
  $out setSigType CLOCK
  [$inst findITerm $output] connect $out
  return [list $inst $out]
}

proc db_master {name} {
  return [[ord::get_db] findMaster $name]
}

proc distribute {prefix net items levels branching masters} {
  global tree_cells
  if {$levels == 0} {
    foreach item $items {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set parts [expr {max(1, int(ceil([llength $items] / pow($branching, $levels))))}]
  set index 0
  foreach group [partition $items $parts] {
    lassign [centre $group] x y
    lassign [tree_cell [db_master [lindex $masters [expr {$levels - 1}]]] ${prefix}_$index $x $y $net] inst out
    dict incr tree_cells distribution
    distribute ${prefix}_$index $out $group [expr {$levels - 1}] $branching $masters
    incr index
  }
}

set leaf_size [setting LEAF_SIZE 24]
set leaf_reach [expr {[setting LEAF_REACH 30] * $dbu}]
set leaves_per_gate [setting LEAVES_PER_GATE 5]
set gate_reach [expr {[setting GATE_REACH 40] * $dbu}]
set leaf_master [db_master [setting LEAF_MASTER BUFx12f_ASAP7_75t_L]]
set free_masters {1 BUFx6f_ASAP7_75t_L 2 BUFx8_ASAP7_75t_L 3 BUFx12f_ASAP7_75t_L 4 BUFx12f_ASAP7_75t_L 5 BUFx16f_ASAP7_75t_L}
set gate_masters {1 ICGx1_ASAP7_75t_R 2 ICGx2_ASAP7_75t_R 3 ICGx3_ASAP7_75t_R 4 ICGx4_ASAP7_75t_R 5 ICGx4_ASAP7_75t_R}
set tree_cells {}
set trunk_master [db_master BUFx24_ASAP7_75t_L]
set distribution_levels {core_clk 3 fabric_clk 1}
set distribution_masters {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

foreach clock {core_clk fabric_clk} {
  set port_net [[$block findBTerm $clock] getNet]

  # registers by the clock gate in front of them; "" is the free branch
  set groups {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      set sinks {}
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
          if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
            error "clock gate [[$sink getInst] getName] behind [$inst getName]"
          }
          lappend sinks [pin_item $sink]
        }
      }
      dict set groups $inst $sinks
    } elseif {[$iterm isInputSignal]} {
      dict lappend groups "" [pin_item $iterm]
    }
  }

  # leaves, then the gate level: every gate with more leaves than one gate drives is cloned by location, and
  # the free registers get one buffer for each group of leaves
  set gate_items {}
  set all_sinks {}
  set leaf_index 0
  set gate_index 0
  dict for {gate sinks} $groups {
    lappend all_sinks {*}$sinks
    set leaves {}
    foreach group [leaf_groups $sinks $leaf_size $leaf_reach] {
      lassign [centre $group] x y
      lassign [tree_cell $leaf_master ${clock}_leaf_$leaf_index $x $y ""] inst out
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $out
      }
      lappend leaves [list $x $y [$inst findITerm A]]
      incr leaf_index
      dict incr tree_cells leaf
    }
    set copy 0
    foreach group [leaf_groups $leaves $leaves_per_gate $gate_reach] {
      lassign [centre $group] x y
      set load [expr {min(5, [llength $group])}]
      if {$gate eq ""} {
        lassign [tree_cell [db_master [dict get $free_masters $load]] ${clock}_gate_$gate_index $x $y ""] inst out
        incr gate_index
        dict incr tree_cells free_gate
      } else {
        if {$copy == 0} {
          set inst $gate
          $inst swapMaster [db_master [dict get $gate_masters $load]]
          $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
          $inst setPlacementStatus PLACED
          set out [[$inst findITerm GCLK] getNet]
          dict incr tree_cells gate
        } else {
          lassign [tree_cell [db_master [dict get $gate_masters $load]] [$gate getName]_clone$copy $x $y "" CLK GCLK] \
            inst out
          foreach pin {ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
              [$inst findITerm $pin] connect $net
            }
          }
          dict incr tree_cells gate_clone
        }
        incr copy
      }
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $out
      }
      set input [expr {$gate eq "" ? "A" : "CLK"}]
      lappend gate_items [list $x $y [$inst findITerm $input]]
    }
  }

  # trunk at the centroid of the registers, then the distribution levels down to the gate level
  lassign [centre $all_sinks] x y
  foreach item $gate_items {
    [lindex $item 2] disconnect
  }
  lassign [tree_cell $trunk_master ${clock}_trunk_buffer $x $y $port_net] trunk trunk_net
  set levels [dict get $distribution_levels $clock]
  set branching [expr {int(ceil(pow([llength $gate_items], 1.0 / ($levels + 1))))}]
  distribute ${clock}_level $trunk_net $gate_items $levels $branching $distribution_masters
  puts [format "own tree %s: %d registers, %d leaves, %d gate-level cells, branching %d" $clock [llength $all_sinks] \
    $leaf_index [llength $gate_items] $branching]
}
puts "own tree cells: $tree_cells"
set_propagated_clock [all_clocks]

# the root at the port: the port's driver (a BUFx2 in the sdc) then sees one buffer beside the pin and no wire
set root_master [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
foreach port {core_clk fabric_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 0.3}]
  insert_buffer -buffer_cell [get_name $root_master] -net $port -location [list $x $y] \
    -buffer_name ${port}_root -net_name ${port}_trunk
}

# the clock gate or the port behind a clock pin
proc clock_gate {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set inst ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
      }
    }
    if {$inst eq ""} {
      return ""
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# each ram takes a copy of the nearest leaf buffer of its clock's free (ungated) register tree, fed from
# the same net, so that it is clocked with the registers around it
proc leaf_buffers {block} {
  set leaves {}
  foreach net [sta::find_all_clk_nets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

set leaves [leaf_buffers $block]
foreach entry $rams {
  lassign $entry ram clock
  set box [[$ram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    if {[clock_root [$leaf findITerm A]] ne $clock || [clock_gate [$leaf findITerm A]] ne ""} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no free leaf buffer of $clock for [$ram getName]"
  }
  # buffer and net take different names, because a verilog netlist can't hold both under one
  set name [string map {/ _} [$ram getName]]
  set copy [odb::dbInst_create $block [$nearest getMaster] ${name}_clock_buffer]
  [$copy findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_clock]
  [$copy findITerm Y] connect $net
  [$ram findITerm clk] connect $net
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  puts [format "ram %s: clocked from a copy of %s, %.1f um away" [$ram getName] [$nearest getName] \
    [expr {$best / double($dbu)}]]
}

# trunks at twice the spacing: every clock net that feeds buffers or gates and no register. The width stays
# the minimum because the deck bans widths at an even multiple of it (M4.W.3) and bends on M4 and M5
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(SDFH|DLL)} [$master getName]])} {
      set leaf 1
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $trunk
    incr trunks
  }
}
puts "ndr: $trunks trunk nets at double spacing"

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/chest_func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_1_clock_skew_built.rpt
report_corners built

# setup, then hold with a margin at every corner; ff binds for hold
if {[setting SETUP_REPAIR 1]} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
# one round of hold repair stops with endpoints left (RSZ-0064), and a second round mends most of them
set hold_margin [setting HOLD_MARGIN 10]
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  set worst [sta::worst_slack -min]
  puts [format "hold round %d: worst %.1f ps" $round $worst]
  if {$worst >= 0} {
    break
  }
}

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {ss ff} {
  puts [format "cts %s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_tns -digits 1
report_clock_skew -digits 1 > $reports/4_1_clock_skew.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 > $reports/4_1_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/4_1_hold.rpt
report_design_area
write_db $build/4_1_cts.odb
