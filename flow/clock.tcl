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

# sram clock pins leave the tree while it is built, because the builder would put the six rams on the tree
# of the clock gates, apart from their registers; they are hung on the register tree afterwards
set rams {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set iterm [$inst findITerm clk]
    lappend rams [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# one tree a clock from its port. The builder puts the clock gates on a tree of their own, builds one below
# each gate, and balances the latencies of the gated and the free branches with delay buffers
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# the builder names a clock gate that it clones, and the gate's net, with the clone's prefix before the
# hierarchy (clone_3/u_cdc/...), and the SPEF that the flow writes and reads then misses them: make the
# names flat
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^clone[^/]*/} $name]} {
    $object rename [string map {/ _} $name]
    incr renamed
  }
}
puts "clock: $renamed cloned gates and nets renamed flat"

# the root at the port: the port's driver (a BUFx2 in the sdc) then sees one buffer beside the pin and no wire
set root_master [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
foreach port {core_clk fabric_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 0.3}]
  insert_buffer -buffer_cell [get_name $root_master] -net $port -location [list $x $y] \
    -buffer_name ${port}_root -net_name ${port}_trunk
}

# register clock pins by the clock gate in front of them, with their arrival at ss
proc gated_groups {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]
    dict lappend groups [clock_gate $iterm] [expr {[dict get $corners ss] * 1e12}]
  }
  return [list [expr {[dict get $means ss] * 1e12}] $groups]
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# gated branches: the builder leaves some gates' registers up to 40 ps early or late. Each round puts one
# buffer in front of every gate whose registers arrive more than the tolerance ahead of the clock's mean,
# and moves every gate whose registers arrive more than the tolerance behind it one level up its tree
set tolerance 12.0
set delay_master [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set delay_buffers 0
set raised 0
foreach clock {core_clk fabric_clk} {
  for {set round 0} {$round < 4} {incr round} {
    lassign [gated_groups $clock] target groups
    set early {}
    set late {}
    dict for {gate arrivals} $groups {
      if {$gate eq ""} {
        continue
      }
      if {[mean $arrivals] < $target - $tolerance} {
        lappend early $gate
      } elseif {[mean $arrivals] > $target + $tolerance} {
        lappend late $gate
      }
    }
    puts [format "balance %s round %d: mean %.1f ps, %d gates early, %d late" $clock $round $target \
      [llength $early] [llength $late]]
    if {![llength $early] && ![llength $late]} {
      break
    }
    foreach gate $early {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell [get_name $delay_master] -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name u_icg_balance$round -net_name u_icg_balance$round
      incr delay_buffers
    }
    foreach gate $late {
      set pin [$gate findITerm CLK]
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $parent
        incr raised
        set orphan [[$driver findITerm Y] getNet]
        if {[llength [$orphan getITerms]] == 1} {
          if {[string match *_balance* [$driver getName]]} {
            incr delay_buffers -1
          }
          odb::dbNet_destroy $orphan
          odb::dbInst_destroy $driver
        }
      }
    }
  }
}
puts "balance: $delay_buffers delay buffers in front of clock gates, $raised gates moved up a level"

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

# far leaves: leaf buffers at the end of a long branch get a slow input slew and clock their registers late.
# Where the leaves beyond a driver's reach arrive more than the tolerance behind the mean, every sink beyond
# that reach moves to a copy of the driver placed among them. A repeater in series there adds a stage and
# leaves them later still
estimate_parasitics -placement
set reach [expr {30.0 * $dbu}]
set far_copies 0
foreach clock {core_clk fabric_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set target [expr {[dict get $means ss] * 1e12}]

  # register arrivals by leaf, and far leaves by driver
  set arrivals {}
  dict for {pin corners} $pins {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend arrivals [$iterm getInst] [expr {[dict get $corners ss] * 1e12}]
      }
    }
  }
  set far_leaves {}
  dict for {leaf times} $arrivals {
    set input [$leaf findITerm A]
    if {$input eq "NULL"} {
      set input [$leaf findITerm CLK]
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      dict lappend far_leaves $driver $leaf
    }
  }

  # a single far sink is a long wire, not a branch, and a copy beside it gains nothing
  dict for {driver leaves} $far_leaves {
    set times {}
    foreach leaf $leaves {
      lappend times {*}[dict get $arrivals $leaf]
    }
    set late [expr {[mean $times] - $target}]
    if {[llength $leaves] < 2 || $late <= $tolerance} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {![$iterm isOutputSignal] && abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend sinks $iterm
        lappend xs $x
        lappend ys $y
      }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
    set net [odb::dbNet_create $block [$driver getName]_far_clock]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr far_copies
    puts [format "far leaves of %s: %d sinks %.1f ps late, moved to a copy at (%.1f, %.1f)" [$driver getName] \
      [llength $sinks] $late [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts "far leaves: $far_copies driver copies"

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
