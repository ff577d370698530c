proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# every plain flop becomes the scan flop of the same size and flavour; the kit's SDFH has the same
# D, CLK and QN, so only SE and SI are new. Its LEF differs in size, so the cell is made anew. SE and SI
# stay open until the chains are stitched: scan_en on 24,000 pins unbuffered stalls timing-driven
# placement in parasitic reduction.
proc swap_scan_flops {block} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} {
      continue
    }
    set twin [[ord::get_db] findMaster SDFH$suffix]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    incr swapped
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DH* $master] || [string match DLL* $master]} {
      error "[$inst getName] ($master) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates; with at_gate, the first
# clock gate on the way is the answer instead
proc clock_source {iterm at_gate} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {$at_gate && [string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc clock_root {iterm} {
  return [clock_source $iterm 0]
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# synchronizer instances, from the module names that hierarchical synthesis keeps; a module name joins
# the instance path with dots, where cell names use a slash between modules
proc synchronizers {netlist} {
  set paths {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^module \\?chest_sync\$chest\.(\S+)} $line -> path]} {
      lappend paths [regsub -all {\\} $path {}]
    }
  }
  close $file
  return $paths
}

proc dotted {name} {
  return [string map {/ . \\ {}} $name]
}

# the flops of one synchronizer in shift order: each stage is followed by the stage it feeds, so that no
# chain leaves a first stage for anything but its second stage
proc synchronizer_order {flops} {
  set next {}
  foreach flop $flops {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set reached [list $net]
    for {set level 0} {$level < 3} {incr level} {
      set further {}
      foreach n $reached {
        foreach iterm [$n getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && $inst in $flops && [[$iterm getMTerm] getName] eq "D"} {
            dict set next $flop $inst
          } elseif {[$iterm isInputSignal] && ![string match SDFH* [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend further [$out getNet]
              }
            }
          }
        }
      }
      set reached $further
    }
  }
  set fed [dict values $next]
  set order {}
  foreach flop $flops {
    if {$flop in $fed} {
      continue
    }
    while {$flop ne ""} {
      lappend order $flop
      set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "synchronizer stages do not form simple chains: [llength $order] of [llength $flops]"
  }
  return $order
}

# pins in groups of at most size by halving along the longer side
proc split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend keyed [list $x $y $pin]
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first {}
  set second {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 2]
  }
  foreach entry [lrange $keyed $half end] {
    lappend second [lindex $entry 2]
  }
  return [concat [split_pins $first $size] [split_pins $second $size]]
}

# a placed buffer tree from a port to many pins, level by level from the pins up; the scan enable
# reaches every scan flop, and left to repair as one net of 24,000 pins it stalls parasitic reduction
proc buffer_tree {block source pins fanout} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set level 0
  while {[llength $pins] > $fanout} {
    set inputs {}
    set index 0
    foreach group [split_pins $pins $fanout] {
      # instance and net take different names, because a verilog netlist can't hold both under one
      set name [$source getName]_tree${level}_$index
      set buffer [odb::dbInst_create $block $master [$source getName]_buffer${level}_$index]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        $pin connect $net
        set box [[$pin getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
    }
    set pins $inputs
    incr level
  }
  foreach pin $pins {
    $pin connect $source
  }
}

# the clock gate in front of a clock pin, or the clock port of a free register
proc clock_group {iterm} {
  return [clock_source $iterm 1]
}

# chains by clock group, then by location: the tree builder balances every group against the slowest,
# and each link between groups is a hold path across their branches. Groups follow a serpentine over their
# centres, and each group a serpentine over row bands; a synchronizer's stages stay together and in order
proc stitch_scan_chains {block netlist count report} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {10 * $dbu}]
  set sync_paths [synchronizers $netlist]
  set units {}
  set grouped {}
  foreach path $sync_paths {
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [string first $path. [dotted [$inst getName]]] == 0} {
        lappend flops $inst
      }
    }
    if {[llength $flops]} {
      lappend units [synchronizer_order $flops]
      lappend grouped {*}$flops
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $grouped} {
      lappend units [list $inst]
    }
  }

  set members {}
  set domains {}
  set sums {}
  foreach unit $units {
    set first [lindex $unit 0]
    set domain [clock_root [$first findITerm CLK]]
    if {$domain ni {core_clk fabric_clk}} {
      error "[$first getName] is clocked from '$domain'"
    }
    set group [clock_group [$first findITerm CLK]]
    if {$group eq ""} {
      error "[$first getName] has no clock gate or clock port in front of it"
    }
    lassign [$first getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend members $group [list $row $along $unit]
    dict set domains $group $domain
    if {![dict exists $sums $group]} {
      dict set sums $group {0 0 0}
    }
    lassign [dict get $sums $group] sum_x sum_y units_in_group
    dict set sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr units_in_group]]
  }

  set centres {}
  dict for {group sum} $sums {
    lassign $sum sum_x sum_y units_in_group
    set row [expr {$sum_y / $units_in_group / $band}]
    set x [expr {$sum_x / $units_in_group}]
    lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $group]
  }
  set centres [lsort -integer -index 1 $centres]
  set centres [lsort -integer -index 0 $centres]

  set keyed {}
  foreach centre $centres {
    set group [lindex $centre 2]
    set entries [lsort -integer -index 1 [dict get $members $group]]
    foreach entry [lsort -integer -index 0 $entries] {
      lappend keyed [list $group [dict get $domains $group] [lindex $entry 2]]
    }
  }

  # the fabric flops go inside the last chain, between core flops, so that every scan port shifts on the
  # core clock; the chain passes a lockup latch each way
  set core [lsearch -all -inline -index 1 $keyed core_clk]
  set fabric [lsearch -all -inline -index 1 $keyed fabric_clk]
  set keyed [concat [lrange $core 0 end-16] $fabric [lrange $core end-15 end]]

  # cuts at equal lengths, each moved to the nearest change of clock group between core flops within 2%
  # of a chain's length
  set total 0
  set ends {}
  set boundaries {}
  set previous ""
  foreach entry $keyed {
    if {$previous ne "" && [lindex $entry 0] ne [lindex $previous 0] &&
        [lindex $entry 1] eq "core_clk" && [lindex $previous 1] eq "core_clk"} {
      lappend boundaries [expr {[llength $ends] - 1}]
    }
    incr total [llength [lindex $entry 2]]
    lappend ends $total
    set previous $entry
  }
  set reach [expr {0.02 * $total / $count}]
  set cuts {}
  for {set chain 1} {$chain < $count} {incr chain} {
    set target [expr {$chain * $total / double($count)}]
    set cut ""
    foreach index $boundaries {
      set distance [expr {abs([lindex $ends $index] - $target)}]
      if {$distance <= $reach && ($cut eq "" || $distance < $best)} {
        set cut $index
        set best $distance
      }
    }
    if {$cut eq ""} {
      set cut 0
      while {[lindex $ends $cut] < round($target)} {
        incr cut
      }
    }
    lappend cuts $cut
  }
  lappend cuts [expr {[llength $keyed] - 1}]

  set chains {}
  set begin 0
  foreach cut $cuts {
    set chain [lrange $keyed $begin $cut]
    set flops [expr {[lindex $ends $cut] - ($begin ? [lindex $ends [expr {$begin - 1}]] : 0)}]
    if {abs($flops - $total / double($count)) > 0.05 * $total / $count} {
      error "chain [llength $chains] holds $flops of $total flops, outside 5% of an even share"
    }
    if {[lindex $chain 0 1] ne "core_clk" || [lindex $chain end 1] ne "core_clk"} {
      error "chain [llength $chains] starts or ends on a fabric flop"
    }
    lappend chains $chain
    set begin [expr {$cut + 1}]
  }

  set enables {}
  foreach entry $keyed {
    foreach flop [lindex $entry 2] {
      lappend enables [$flop findITerm SE]
    }
  }
  buffer_tree $block [port_net $block scan_en] $enables 24

  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set out [open $report w]
  puts $out "chain\tflops\tlatches\tgroup_changes\tscan_in\tscan_out\tfirst\tlast"
  set index 0
  set latches 0
  set changes 0
  set most_changes 0
  foreach chain $chains {
    set source [port_net $block scan_in\[$index\]]
    set previous_domain ""
    set previous_flop ""
    set flops 0
    set chain_latches 0
    set previous_group ""
    set chain_changes 0
    foreach unit $chain {
      lassign $unit unit_group domain flops_of_unit
      foreach flop $flops_of_unit {
        set group [clock_group [$flop findITerm CLK]]
        if {$previous_group ne "" && $group ne $previous_group} {
          incr chain_changes
        }
        set previous_group $group
        if {$previous_domain ne "" && $domain ne $previous_domain} {
          # lockup latch, open while the launching clock is low, so that the next domain sees the
          # bit held for half a cycle more
          set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_$chain_latches]
          $latch setLocation {*}[$previous_flop getLocation]
          $latch setPlacementStatus PLACED
          [$latch findITerm D] connect $source
          [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
          set source [odb::dbNet_create $block [$latch getName]_out]
          [$latch findITerm Q] connect $source
          incr chain_latches
        }
        [$flop findITerm SI] connect $source
        set source [output_net $block $flop]
        set previous_domain $domain
        set previous_flop $flop
        incr flops
        if {$flops == 1} {
          set first [$flop getName]
        }
      }
    }
    set bterm [$block findBTerm scan_out\[$index\]]
    set tie [$bterm getNet]
    $bterm disconnect
    if {$tie ne "NULL" && ![llength [$tie getBTerms]]} {
      set loads 0
      foreach iterm [$tie getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        foreach iterm [$tie getITerms] {
          set driver [$iterm getInst]
        }
        odb::dbNet_destroy $tie
        odb::dbInst_destroy $driver
      }
    }
    $bterm connect $source
    puts $out "$index\t$flops\t$chain_latches\t$chain_changes\tscan_in\[$index\]\tscan_out\[$index\]\t$first\t[$previous_flop getName]"
    incr latches $chain_latches
    incr changes $chain_changes
    set most_changes [expr {max($most_changes, $chain_changes)}]
    incr index
  }
  close $out
  puts "scan: $total flops in [llength $chains] chains, $latches lockup latches, see $report"
  puts "scan: [dict size $domains] clock groups, $changes links between groups, at most $most_changes in a chain"
}

# the scan inputs that a chain link feeds: the register's own and its copies', which hold the same bit
proc scan_inputs {inst copies} {
  set pins [list [$inst findITerm SI]]
  if {[dict exists $copies [$inst getName]]} {
    foreach copy [dict get $copies [$inst getName]] {
      lappend pins [$copy findITerm SI]
    }
  }
  return $pins
}

# the next element of a chain after a net, through repair buffers: a scan flop, a lockup latch or a port
proc chain_step {net} {
  set pending [list $net]
  for {set level 0} {$level < 16 && [llength $pending]} {incr level} {
    set further {}
    foreach net $pending {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && ![regexp {_copy\d+$} [$inst getName]]} {
          return [list cell $inst]
        }
        if {$pin eq "D" && [string match DLL* $master]} {
          return [list latch $inst]
        }
        if {$pin eq "A" && [string match BUF* $master]} {
          lappend further [[$inst findITerm Y] getNet]
        } elseif {$pin eq "A" && [string match INV* $master] && [$iterm isInputSignal]} {
          set out [[$inst findITerm Y] getNet]
          foreach load [$out getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
              error "an inverter [$inst getName] sits on a chain link"
            }
          }
        }
      }
    }
    set pending $further
  }
  return {}
}

# locations are read once per reorder, into ::scan_xy
proc distance {a b} {
  lassign $::scan_xy($a) ax ay
  lassign $::scan_xy($b) bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# a path through the middle flops from the first to the last: nearest neighbour, then 2-opt moves with
# both ends held
proc order_segment {segment} {
  set first [lindex $segment 0]
  set last [lindex $segment end]
  set left [lrange $segment 1 end-1]
  set path [list $first]
  set current $first
  while {[llength $left]} {
    set best 0
    set best_distance [distance $current [lindex $left 0]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set d [distance $current [lindex $left $index]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set current [lindex $left $best]
    lappend path $current
    set left [lreplace $left $best $best]
  }
  lappend path $last

  set count [llength $path]
  set window 40
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      set end [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j < $end} {incr j} {
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
            [lrange $path [expr {$j + 1}] end]]
          set b [lindex $path [expr {$i + 1}]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }

  # stragglers that nearest neighbour leaves to the end: a flop with a link over four times the median
  # moves to the link where it adds least
  set links {}
  for {set i 1} {$i < $count} {incr i} {
    lappend links [distance [lindex $path $i-1] [lindex $path $i]]
  }
  set limit [expr {4 * [lindex [lsort -integer $links] [expr {[llength $links] / 2}]]}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      set node [lindex $path $i]
      set previous [lindex $path $i-1]
      set next [lindex $path $i+1]
      if {max([distance $previous $node], [distance $node $next]) <= $limit} {
        continue
      }
      set saved [expr {[distance $previous $node] + [distance $node $next] - [distance $previous $next]}]
      set rest [lreplace $path $i $i]
      set best ""
      set best_cost $saved
      for {set j 0} {$j < $count - 2} {incr j} {
        set a [lindex $rest $j]
        set b [lindex $rest $j+1]
        set cost [expr {[distance $a $node] + [distance $node $b] - [distance $a $b]}]
        if {$cost < $best_cost} {
          set best $j
          set best_cost $cost
        }
      }
      if {$best ne ""} {
        set path [linsert $rest [expr {$best + 1}] $node]
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

proc path_length {path} {
  set length 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    incr length [distance [lindex $path [expr {$index - 1}]] [lindex $path $index]]
  }
  return $length
}

# repair buffers between a scan input and the flop or latch that feeds it; port buffers stay
proc link_buffers {pin} {
  set buffers {}
  set net [$pin getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} {
      break
    }
    lappend buffers [$driver getName]
    set net $input
  }
  return $buffers
}

# The chains are stitched in global placement, before replication and legalisation move the flops. Once
# the placement is final, the flops between two changes of clock group are put in a new order by location;
# the first and last of each run, synchronizer stages and lockup latches keep their places in the chain,
# so the chain's ends, length, clock changes and shift order across groups are unchanged. The repair
# buffers on the moved links are removed first, so that each link joins a flop's QN to the next scan input.
proc reorder_scan_chains {block netlist} {
  set dbu [$block getDbUnitsPerMicron]
  set held {}
  foreach path [synchronizers $netlist] {
    dict set held $path 1
  }
  set copies {}
  array unset ::scan_xy
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)_copy\d+$} [$inst getName] -> original]} {
      dict lappend copies $original $inst
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set ::scan_xy($inst) [$inst getLocation]
    }
  }

  set before 0
  set after 0
  set longest_before 0
  set longest_after 0
  set orders {}
  for {set index 0} {$index < 16} {incr index} {
    set elements {}
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    while {1} {
      lassign [chain_step $net] kind next
      if {$kind eq "port" || $kind eq ""} {
        break
      }
      if {$kind eq "latch"} {
        lappend elements [list latch $next ""]
        set net [[$next findITerm Q] getNet]
        continue
      }
      set fixed 0
      foreach path [dict keys $held] {
        if {[string first $path. [dotted [$next getName]]] == 0} {
          set fixed 1
        }
      }
      lappend elements [list [expr {$fixed ? "fixed" : "cell"}] $next [clock_group [$next findITerm CLK]]]
      set net [[$next findITerm QN] getNet]
    }
    if {$kind ne "port" || [$next getName] ne "scan_out\[$index\]"} {
      error "chain $index does not end on scan_out\[$index\]"
    }

    # runs of movable flops of one clock group
    set segments {}
    set segment {}
    set group ""
    foreach element $elements {
      lassign $element kind inst element_group
      if {$kind eq "cell" && $element_group eq $group} {
        lappend segment $inst
        continue
      }
      if {[llength $segment] > 3} {
        lappend segments $segment
      }
      set segment [expr {$kind eq "cell" ? [list $inst] : {}}]
      set group [expr {$kind eq "cell" ? $element_group : ""}]
    }
    if {[llength $segment] > 3} {
      lappend segments $segment
    }

    foreach segment $segments {
      set old [path_length $segment]
      set path [order_segment $segment]
      set new [path_length $path]
      for {set link 1} {$link < [llength $segment]} {incr link} {
        set longest_before [expr {max($longest_before, [distance [lindex $segment $link-1] [lindex $segment $link]])}]
      }
      if {$new >= $old} {
        set path $segment
        set new $old
      }
      for {set link 1} {$link < [llength $path]} {incr link} {
        set longest_after [expr {max($longest_after, [distance [lindex $path $link-1] [lindex $path $link]])}]
      }
      incr before $old
      incr after $new
      if {$path ne $segment} {
        lappend orders $path
      }
    }
  }

  set buffers {}
  foreach path $orders {
    foreach flop [lrange $path 1 end] {
      foreach pin [scan_inputs $flop $copies] {
        lappend buffers {*}[link_buffers $pin]
      }
    }
  }
  set buffers [lsort -unique $buffers]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  set moved 0
  foreach path $orders {
    for {set link 1} {$link < [llength $path]} {incr link} {
      set source [output_net $block [lindex $path $link-1]]
      foreach pin [scan_inputs [lindex $path $link] $copies] {
        if {[$pin getNet] ne $source} {
          $pin disconnect
          $pin connect $source
          incr moved
        }
      }
    }
  }
  puts [format "scan reorder: links %.0f um before, %.0f um after, longest %.1f um before, %.1f um after" \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}] [expr {double($longest_before) / $dbu}] \
    [expr {double($longest_after) / $dbu}]]
  puts "scan reorder: [llength $buffers] link buffers removed, $moved scan inputs moved"
}
