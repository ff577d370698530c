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

proc distribute {prefix net items levels branching masters parent} {
  global tree_cells distribution_pull last_level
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
    set pull [lindex $distribution_pull [expr {$levels - 1}]]
    set x [expr {int($x + $pull * ([lindex $parent 0] - $x))}]
    set y [expr {int($y + $pull * ([lindex $parent 1] - $y))}]
    lassign [tree_cell [db_master [lindex $masters [expr {$levels - 1}]]] ${prefix}_$index $x $y $net] inst out
    dict incr tree_cells distribution
    if {$levels == 1} {
      dict set last_level ${prefix}_$index 1
    }
    distribute ${prefix}_$index $out $group [expr {$levels - 1}] $branching $masters [list $x $y]
    incr index
  }
}

set leaf_size 24
set leaf_reach [expr {30 * $dbu}]
set leaves_per_gate 5
set gate_reach [expr {40 * $dbu}]
set leaf_master [db_master BUFx12f_ASAP7_75t_L]
set tree_cells {}
set trunk_master [db_master BUFx24_ASAP7_75t_L]
set distribution_levels {core_clk 3 fabric_clk 1}
set distribution_masters {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set distribution_pull {0.4 0.3 0.4}

# gate-level cells by delay and output slew at ss against load in fF, {d0 k s0 ks}, fitted on the kit's tables
# at 4 and 24 fF with a 35 ps input slew. Clock gates are taken in lvt, like the clock buffers: the rvt gate of
# the wrapper took 40 to 63 ps, against 25 to 35 ps for a free-branch buffer
set gate_models {
  ICGx2_ASAP7_75t_L {18.8 2.573 5.2 5.71} ICGx3_ASAP7_75t_L {21.6 1.749 6.9 3.76}
  ICGx4_ASAP7_75t_L {23.9 1.350 7.8 2.79} ICGx5_ASAP7_75t_L {26.2 1.125 9.1 2.24}
  ICGx4DC_ASAP7_75t_L {16.8 1.313 6.0 2.81} ICGx5p33DC_ASAP7_75t_L {16.9 1.004 5.9 2.09}
  ICGx6p67DC_ASAP7_75t_L {17.5 0.823 6.1 1.66} ICGx8DC_ASAP7_75t_L {18.0 0.701 6.2 1.38}
}
set free_models {
  BUFx3_ASAP7_75t_L {22.6 1.729 6.5 3.78} BUFx4f_ASAP7_75t_L {22.0 1.315 6.4 2.83}
  BUFx5_ASAP7_75t_L {27.9 1.103 9.1 2.24} BUFx6f_ASAP7_75t_L {21.0 0.907 6.7 1.88}
  BUFx8_ASAP7_75t_L {29.2 0.749 10.1 1.42} BUFx10_ASAP7_75t_L {26.5 0.612 9.1 1.15}
  BUFx12_ASAP7_75t_L {28.9 0.546 10.1 0.98} BUFx12f_ASAP7_75t_L {20.8 0.511 7.2 0.99}
  BUFx16f_ASAP7_75t_L {24.4 0.401 8.3 0.78} BUFx24_ASAP7_75t_L {29.8 0.292 10.5 0.62}
}
set gate_delay 30
set gate_slew 45

# the master whose delay at this load lies nearest the target, among those within the slew limit
proc pick_master {models load target} {
  global gate_slew
  set best ""
  foreach {master model} $models {
    lassign $model d0 k s0 ks
    if {$s0 + $ks * $load > $gate_slew} {
      continue
    }
    set error [expr {abs($d0 + $k * $load - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  if {$best eq ""} {
    set best [lindex $models end-1]
  }
  return $best
}

proc model_delay {models master load} {
  lassign [dict get $models $master] d0 k
  return [expr {$d0 + $k * $load}]
}

# input pin capacitance in fF, from the first corner's liberty
proc pin_cap {master pin} {
  global pin_caps
  if {![info exists pin_caps($master/$pin)]} {
    set pin_caps($master/$pin) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
  }
  return $pin_caps($master/$pin)
}

# load of a clock net: its sinks' pins plus the wire, taken as the half perimeter of the net. The ICGxDC
# gates take 5.7 fF at CLK, against 2.1 fF for the other gates and 2.3 fF for a BUFx12f
proc net_load {net} {
  global dbu
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      set load [expr {$load + [pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  return [expr {$load + 0.18 * $length}]
}

# leaf inputs plus the wire, taken as the half perimeter of the gate and its leaves
proc gate_load {x y group} {
  global dbu
  set xs [list $x]
  set ys [list $y]
  foreach item $group {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  return [expr {2.26 * [llength $group] + 0.18 * $length}]
}

set gate_level {}
set last_level {}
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
      set load [gate_load $x $y $group]
      if {$gate eq ""} {
        set master [pick_master $free_models $load $gate_delay]
        lassign [tree_cell [db_master $master] ${clock}_gate_$gate_index $x $y ""] inst out
        incr gate_index
        dict incr tree_cells free_gate
      } else {
        set master [pick_master $gate_models $load $gate_delay]
        if {$copy == 0} {
          set inst $gate
          $inst swapMaster [db_master $master]
          $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
          $inst setPlacementStatus PLACED
          set out [[$inst findITerm GCLK] getNet]
          dict incr tree_cells gate
        } else {
          lassign [tree_cell [db_master $master] [$gate getName]_clone$copy $x $y "" CLK GCLK] inst out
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
      dict set gate_level [$inst getName] $load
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
  distribute ${clock}_level $trunk_net $gate_items $levels $branching $distribution_masters [list $x $y]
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

# balance by measurement. The distribution reaches its gate level unevenly (205 to 258 ps at ss before), so
# in each round every last distribution buffer is resized for the mean of the registers behind it, and then
# every gate-level cell for its own registers, both toward the clock's mean. In the reparenting round a
# gate-level cell still off by more than the reparenting tolerance moves to the last distribution buffer
# nearby whose arrival suits it best, which keeps the stages of its path
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_of {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

proc output_of {inst} {
  set iterm [$inst findITerm Y]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm GCLK]
  }
  return $iterm
}

# late arrival of a rising clock at a pin, in ps
proc pin_arrival {inst iterm} {
  return [expr {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise] * 1.0}]
}

# mean ss and ff arrival of the registers behind each gate-level cell, and the clock's means
proc gate_level_arrivals {clock} {
  global gate_level port_pins
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  set ports {}
  dict for {pin corners} $pins {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]
    set leaf [driver_of [$iterm getNet]]
    if {$leaf eq "" || [set input [$leaf findITerm A]] eq "NULL"} {
      continue
    }
    set cell [driver_of [$input getNet]]
    if {$cell ne "" && [dict exists $gate_level [$cell getName]]} {
      dict lappend arrivals [$cell getName] [list [dict get $corners ss] [dict get $corners ff]]
      if {[dict exists $port_pins [sta::get_full_name $pin]]} {
        dict lappend ports [$cell getName] [list [dict get $corners ss] [dict get $corners ff]]
      }
    }
  }
  set result {}
  dict for {cell values} $arrivals {
    set ss 0.0
    set ff 0.0
    foreach value $values {
      set ss [expr {$ss + [lindex $value 0]}]
      set ff [expr {$ff + [lindex $value 1]}]
    }
    set count [llength $values]
    dict set result $cell [list [expr {$ss / $count * 1e12}] [expr {$ff / $count * 1e12}] $count]
  }

  # earliest and latest port register of each cell, at ss and at ff
  set mean_ss [expr {[dict get $means ss] * 1e12}]
  set mean_ff [expr {[dict get $means ff] * 1e12}]
  set port_offsets {}
  dict for {cell values} $ports {
    set ss [lmap value $values {expr {[lindex $value 0] * 1e12 - $mean_ss}}]
    set ff [lmap value $values {expr {[lindex $value 1] * 1e12 - $mean_ff}}]
    dict set port_offsets $cell [list [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] \
      [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff]]
  }
  return [list $mean_ss $mean_ff $result $port_offsets]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock pins of the registers that a port reaches through logic, as the clock check counts them
proc port_register_pins {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set reached {}
  foreach pattern {pilot_* sym_* est_* ahb_* scan_*} {
    set inputs [get_ports -quiet $pattern -filter "direction==input"]
    if {[llength $inputs]} {
      lappend reached {*}[get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
    }
    set outputs [get_ports -quiet $pattern -filter "direction==output"]
    if {[llength $outputs]} {
      lappend reached {*}[get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]
    }
  }
  set pins {}
  foreach pin $reached {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set pins [dict get $registers $cell] 1
    }
  }
  return $pins
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_pins [port_register_pins]
puts "balance: [dict size $port_pins] port registers"
set balance_tolerance 3
set reparent_tolerance 12
set reparent_reach [expr {80 * $dbu}]
set reparent_round 1
set port_round 2
set port_tolerance 10
set wire_cost 0.25
# chains serve groups beyond the L's inner corner, to the west and north-west. At 120 um the east sym group
# (153 um) got one too and came 21 ps early, since its own distribution wire was short
set chain_reach 160
# ff over ss delay of the tree's cells, read on the west-edge path of the tree without chains (131.0 against
# 227.7 ps); its wires take the same time at both corners
set cell_ratio 0.58
set last_level_fanout 8
for {set round 0} {$round < 5} {incr round} {
  set resized 0
  set moved 0
  foreach clock {core_clk fabric_clk} {
    lassign [gate_level_arrivals $clock] mean_ss mean_ff arrivals port_offsets
    set offsets {}
    set parents {}
    dict for {name arrival} $arrivals {
      set inst [$block findInst $name]
      dict set offsets $name [expr {[lindex $arrival 0] - $mean_ss}]
      dict lappend parents [[driver_of [[input_of $inst] getNet]] getName] $name
    }
    set before [lsort -real [dict values $offsets]]

    if {$round == $reparent_round} {
      # reparenting: candidates are the clock's last distribution buffers within reach
      set nodes {}
      dict for {name children} $parents {
        set inst [$block findInst $name]
        if {[dict exists $last_level $name]} {
          dict set nodes $name [list [centre_of $inst] [pin_arrival $inst [output_of $inst]] [llength $children]]
        }
      }
      dict for {parent children} $parents {
        if {![dict exists $nodes $parent]} {
          continue
        }
        lassign [dict get $nodes $parent] parent_at parent_arrival
        foreach name $children {
          set offset [dict get $offsets $name]
          if {abs($offset) <= $reparent_tolerance} {
            continue
          }
          set inst [$block findInst $name]
          lassign [centre_of $inst] x y
          set here [expr {(abs($x - [lindex $parent_at 0]) + abs($y - [lindex $parent_at 1])) / double($dbu)}]
          set best ""
          set best_offset $offset
          dict for {node entry} $nodes {
            lassign $entry at arrival fanout
            set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
            if {$node eq $parent || $distance > $reparent_reach || $fanout >= $last_level_fanout} {
              continue
            }
            set predicted [expr {$offset + $arrival - $parent_arrival + $wire_cost * ($distance / double($dbu) - $here)}]
            if {abs($predicted) < abs($best_offset) - 5.0} {
              set best $node
              set best_offset $predicted
            }
          }
          if {$best ne ""} {
            set input [input_of $inst]
            $input disconnect
            $input connect [[output_of [$block findInst $best]] getNet]
            dict set nodes $best [lreplace [dict get $nodes $best] 2 2 [expr {[lindex [dict get $nodes $best] 2] + 1}]]
            incr moved
          }
        }
      }
      continue
    }

    # port branches: where the port registers behind gate-level cells of one distribution buffer lie later
    # than the port tolerance, those cells move to a buffer of their own, fed from the same net and placed
    # halfway to them. The far west and north-west lie 30 to 40 ps behind the centre on the same stages, from
    # longer and more heavily loaded wires, and the est registers on the west edge are among them
    if {$round == $port_round} {
      set trunk [$block findInst ${clock}_trunk_buffer]
      lassign [centre_of $trunk] trunk_x trunk_y
      set trunk_net [[output_of $trunk] getNet]
      dict for {parent children} $parents {
        if {![dict exists $last_level $parent]} {
          continue
        }
        set late {}
        set far_late {}
        foreach name $children {
          if {![dict exists $port_offsets $name]} {
            continue
          }
          lassign [dict get $port_offsets $name] ss_min ss_max ff_min ff_max
          set item [list {*}[centre_of [$block findInst $name]] $name]
          if {$ss_max > $port_tolerance} {
            lappend late $item
          }
          if {max($ss_max, $ff_max) > $port_tolerance} {
            lappend far_late $item
          }
        }

        # a far group gets a chain of its own from the trunk net, one buffer a distribution level: the first
        # beside the trunk buffer, the others evenly spaced on the way. Behind a long distribution net the
        # west-edge est registers came 17.7 ps late at ss and 23.4 at ff, with 57 ps of wire below the trunk
        # (21.8 ps of it on the 129 um net of the west branch), and a path whose delay is mostly wire can't be
        # centred at both corners by sizing its cells. Chains that started a quarter of the way out loaded the
        # trunk net with their wires and made the whole west branch 17.6 ps later
        if {[llength $far_late]} {
          lassign [centre $far_late] x y
          set distance [expr {(abs($x - $trunk_x) + abs($y - $trunk_y)) / double($dbu)}]
          if {$distance > $chain_reach} {
            set levels [dict get $distribution_levels $clock]
            set net $trunk_net
            for {set step 1} {$step <= $levels} {incr step} {
              set fraction [expr {($step - 1) / double($levels)}]
              set name ${parent}_port_$step
              lassign [tree_cell [db_master BUFx16f_ASAP7_75t_L] $name \
                [expr {int($trunk_x + $fraction * ($x - $trunk_x))}] \
                [expr {int($trunk_y + $fraction * ($y - $trunk_y))}] $net] inst net
              dict incr tree_cells port_chain
            }
            dict set last_level $name 1
            foreach item $far_late {
              set input [input_of [$block findInst [lindex $item 2]]]
              $input disconnect
              $input connect $net
              incr moved
            }
            puts [format "port chain %s: %d gate-level cells %.0f um from the trunk, up to %.1f ps late" $name \
              [llength $far_late] $distance [tcl::mathfunc::max {*}[concat {*}[lmap item $far_late {
                dict get $port_offsets [lindex $item 2]}]]]]
            continue
          }
        }
        if {![llength $late]} {
          continue
        }
        # the buffer is fed from the net of their own distribution buffer. A feed from another branch gains
        # the difference of the feeds, but also the lighter load of the new buffer, which the reparenting cost
        # does not see: such a feed brought a wmrf gate from 18 ps late to 36 ps early
        set feed [[input_of [$block findInst $parent]] getNet]
        lassign [centre_of [driver_of $feed]] feed_x feed_y
        lassign [centre $late] x y
        set name ${parent}_port
        lassign [tree_cell [db_master BUFx16f_ASAP7_75t_L] $name [expr {($x + $feed_x) / 2}] \
          [expr {($y + $feed_y) / 2}] $feed] inst out
        dict set last_level $name 1
        dict incr tree_cells port_branch
        foreach item $late {
          set input [input_of [$block findInst [lindex $item 2]]]
          $input disconnect
          $input connect $out
          incr moved
        }
        puts [format "port branch %s: %d gate-level cells, up to %.1f ps late" $name [llength $late] \
          [tcl::mathfunc::max {*}[lmap item $late {lindex [dict get $port_offsets [lindex $item 2]] 1}]]]
      }
      continue
    }

    # last distribution buffers, for the mean of the registers behind them
    dict for {parent children} $parents {
      if {![dict exists $last_level $parent]} {
        continue
      }
      set sum 0.0
      set count 0
      foreach name $children {
        set weight [lindex [dict get $arrivals $name] 2]
        set sum [expr {$sum + $weight * [dict get $offsets $name]}]
        incr count $weight
      }
      set offset [expr {$sum / $count}]
      if {abs($offset) <= $balance_tolerance} {
        continue
      }
      set inst [$block findInst $parent]
      set master [[$inst getMaster] getName]
      set load [net_load [[output_of $inst] getNet]]
      set better [pick_master $free_models $load [expr {[model_delay $free_models $master $load] - $offset}]]
      if {$better ne $master} {
        $inst swapMaster [db_master $better]
        set shift [expr {[model_delay $free_models $better $load] - [model_delay $free_models $master $load]}]
        foreach name $children {
          dict set offsets $name [expr {[dict get $offsets $name] + $shift}]
        }
        incr resized
      }
    }

    # gate-level cells, for their own registers. A cell with port registers centres their range at ss and at
    # ff together, since the window is judged at both: a change of its delay moves ff by the cell ratio only
    dict for {name offset} $offsets {
      if {[dict exists $port_offsets $name]} {
        lassign [dict get $port_offsets $name] ss_min ss_max ff_min ff_max
        set shift [expr {$offset - ([lindex [dict get $arrivals $name] 0] - $mean_ss)}]
        set ss [expr {($ss_min + $ss_max) / 2 + $shift}]
        set ff [expr {($ff_min + $ff_max) / 2 + $cell_ratio * $shift}]
        set offset [expr {($ss + $ff) / (1 + $cell_ratio)}]
      }
      if {abs($offset) <= $balance_tolerance} {
        continue
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set models [expr {[string match ICG* $master] ? $gate_models : $free_models}]
      set load [dict get $gate_level $name]
      set better [pick_master $models $load [expr {[model_delay $models $master $load] - $offset}]]
      if {$better ne $master} {
        $inst swapMaster [db_master $better]
        incr resized
      }
    }
    puts [format "balance %s round %d: mean %.1f ps at ss, %.1f at ff, gate level from %.1f to %.1f ps" $clock $round \
      $mean_ss $mean_ff [lindex $before 0] [lindex $before end]]
  }
  puts "balance round $round: $resized cells resized, $moved gate-level cells moved"
  estimate_parasitics -placement
}

# early port registers: a gate-level cell whose port registers still lie more than the early limit ahead of
# the mean at either corner gets a buffer in front of its clock input, sized to centre their range at both
# corners, where the late side stays inside the window. Its registers then pass eight stages. In a run
# without it the scan register u_seq/u_wmrf/g_row_a[4].g_yzw[1].yzw[56] came 23.3 ps early at ss behind an
# ICGx4 and a BUFx5, the slowest gate and feed that keep the slew limit at their loads
set early_limit 15.0
set late_limit 17.0
set delay_buffers 0
foreach clock {core_clk fabric_clk} {
  lassign [gate_level_arrivals $clock] mean_ss mean_ff arrivals port_offsets
  dict for {name range} $port_offsets {
    lassign $range ss_min ss_max ff_min ff_max
    if {min($ss_min, $ff_min) >= -$early_limit} {
      continue
    }
    set inst [$block findInst $name]
    set input [input_of $inst]
    set load [expr {[pin_cap [[$inst getMaster] getName] [[$input getMTerm] getName]] + 1.0}]
    set centre [expr {(($ss_min + $ss_max) / 2 + ($ff_min + $ff_max) / 2) / (1 + $cell_ratio)}]
    set master [pick_master $free_models $load [expr {-$centre}]]
    set delay [model_delay $free_models $master $load]
    if {$delay > -2 * $centre || $ss_max + $delay > $late_limit || $ff_max + $cell_ratio * $delay > $late_limit} {
      continue
    }
    lassign [centre_of $inst] x y
    lassign [tree_cell [db_master $master] ${clock}_port_delay_$delay_buffers $x $y [$input getNet]] buffer net
    $input disconnect
    $input connect $net
    incr delay_buffers
    dict incr tree_cells port_delay
    puts [format "port delay %s: %s, port registers %.1f to %.1f ps at ss, %.1f to %.1f at ff" $name $master \
      $ss_min $ss_max $ff_min $ff_max]
  }
}
puts "port delay: $delay_buffers buffers"
estimate_parasitics -placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/chest_func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_1_clock_skew_built.rpt
report_corners built

# setup, then hold with a margin at every corner; ff binds for hold
# the margin covers the setup that hold buffers and legalization take afterwards (0.4 ps in a trial with a 0 ps
# margin, which ended at -0.2 ps)
if {[setting SETUP_REPAIR 1]} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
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
