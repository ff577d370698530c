set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/3_3_detail_place.odb"}]
if {![file exists $odb]} {
  puts "FAIL: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# outline: a 3:2 box less its north-east quarter
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set expected [list [list 0 0] [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] \
  [list $notch_x $height] [list 0 $height]]
if {[lsort $points] ne [lsort $expected]} {
  fail "die is not the L of its bounding box: $points"
}
if {abs(3.0 * $height / $width - 2.0) > 0.02} {
  fail [format "bounding box %.3f x %.3f um is not 3:2" [um $width] [um $height]]
}
puts [format "outline: %.3f x %.3f um, notch from (%.3f, %.3f)" [um $width] [um $height] [um $notch_x] [um $notch_y]]

# the outline frozen with the RTL (Sedona-CHEST plan, section Floorplan)
if {abs([um $width] - 337.824) > 0.0005 || abs([um $height] - 226.800) > 0.0005} {
  fail [format "bounding box %.3f x %.3f um is not the frozen 337.824 x 226.800 um" [um $width] [um $height]]
}

# utilization on the L: cells, taps and macros over the L area
set l_area [expr {0.75 * [um $width] * [um $height]}]
set used 0.0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {$used / $l_area}]
puts [format "utilization: %.1f%% of %.1f um2" [expr {100 * $utilization}] $l_area]
# the l is sized for 52% of the netlist that enters the floorplan; placement drops the
# synthesis buffers before it starts and repair adds its own, so the placed figure
# moves a few points either way
if {$utilization < 0.45 || $utilization > 0.75} {
  fail [format "utilization %.1f%% lies outside 45 to 75%%" [expr {100 * $utilization}]]
}

# threshold voltage mix: the specification allows SLVT on at most 28% of the cells; fillers and taps
# are not counted
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(FILLER|TAPCELL)} $master]} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set slvt_share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
puts [format "slvt: %d of %d cells, %.1f%%" $slvt $counted $slvt_share]
if {$slvt_share > 28.0} {
  fail [format "slvt share %.1f%% exceeds 28%%" $slvt_share]
}

# the notch holds no row, cell, pin or wire, and is blocked for the placer and the router
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y $width $height]} {
    fail "row [$row getName] reaches into the notch"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y $width $height]} {
    fail "[$inst getName] lies in the notch"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $notch_x $notch_y $width $height]} {
        fail "pin [$bterm getName] lies in the notch"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_x $notch_y $width $height]} {
        fail "[$net getName] has a [[$box getTechLayer] getName] shape in the notch"
        break
      }
    }
  }
}

# routed wires, shape by shape. The path iterator skips the patches that the router adds as
# rectangles, so each patch is placed at the decoder's current point with its offsets read from
# the raw wire (opcode 14 followed by three operands, opcode 11).
proc notch_entry {layer x0 y0 x1 y1} {
  global width height notch_x notch_y
  if {min($x0, $x1) < $width && max($x0, $x1) > $notch_x && min($y0, $y1) < $height && max($y0, $y1) > $notch_y} {
    return [format "%s (%.3f, %.3f) to (%.3f, %.3f)" $layer [um [expr {min($x0, $x1)}]] \
      [um [expr {min($y0, $y1)}]] [um [expr {max($x0, $x1)}]] [um [expr {max($y0, $y1)}]]]
  }
  return ""
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set crossing ""
  $paths begin $wire
  while {$crossing eq "" && [$paths getNextPath $path]} {
    while {$crossing eq "" && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![overlaps $shape $notch_x $notch_y $width $height]} {
        continue
      }
      if {![$shape isVia]} {
        set crossing [notch_entry [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      foreach box [$via getBoxes] {
        set crossing [notch_entry [[$box getTechLayer] getName] [expr {[$point getX] + [$box xMin]}] \
          [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] \
          [expr {[$point getY] + [$box yMax]}]]
        if {$crossing ne ""} {
          break
        }
      }
    }
  }

  set anchors {}
  set point {}
  $decoder begin $wire
  while {$crossing eq "" && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend anchors [list {*}$point [[$decoder getLayer] getName]]
    }
  }
  if {[llength $anchors]} {
    set patches {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 14 && $index + 3 < $length
          && ([$wire getOpcode [expr {$index + 1}]] & 0x1f) == 11
          && ([$wire getOpcode [expr {$index + 2}]] & 0x1f) == 11
          && ([$wire getOpcode [expr {$index + 3}]] & 0x1f) == 11} {
        lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      }
    }
    if {[llength $patches] != [llength $anchors]} {
      fail "[$net getName] has [llength $anchors] patches to the decoder and [llength $patches] in its raw wire"
      set anchors {}
      set patches {}
    }
    foreach anchor $anchors patch $patches {
      if {[llength $anchor] != 3} {
        fail "a patch of [$net getName] has no point to start from"
        break
      }
      lassign $anchor x y layer
      lassign $patch x0 y0 x1 y1
      set crossing [notch_entry $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      if {$crossing ne ""} {
        break
      }
    }
  }
  if {$crossing ne ""} {
    fail "[$net getName] is routed through the notch: $crossing"
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $width && [$box yMax] >= $height} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no placement blockage covers the notch"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
        && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no $layer obstruction covers the notch"
  }
}

# macros: zones, orientation, grid and a 2 um keep-out free of rows
set halo [expr {2 * $dbu}]
set grid [$tech getManufacturingGrid]
set zones {
  u_est_ram0 MY nw
  u_wgt_ram0 MY nw
  u_est_ram1 R0 nw
  u_wgt_ram1 R0 nw
  u_prof_ram0 R0 se
  u_prof_ram1 R0 se
}
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  fail "[llength $macros] macros, not 6"
}
set stack_bottom $height
foreach {name orient zone} $zones {
  set found ""
  foreach inst $macros {
    if {[string first $name/ [$inst getName]] == 0} {
      set found $inst
    }
  }
  if {$found eq ""} {
    fail "no macro $name"
    continue
  }
  set box [$found getBBox]
  if {[$found getOrient] ne $orient} {
    fail "$name is [$found getOrient], not $orient"
  }
  if {[$found getPlacementStatus] ne "FIRM" && [$found getPlacementStatus] ne "LOCKED"} {
    fail "$name is [$found getPlacementStatus]"
  }
  lassign [$found getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {$zone eq "nw" && ([$box xMax] > 80 * $dbu || [$box yMin] < $height - 95 * $dbu)} {
    fail "$name lies outside the north-west corner"
  }
  if {$zone eq "nw"} {
    set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
  }
  if {$zone eq "se" && ([$box xMin] < $notch_x || [$box yMax] > $notch_y)} {
    fail "$name lies outside the south-east arm"
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}

# pins: side and layer by interface, every bus in bit order
proc side_of {box} {
  global width height notch_x notch_y
  if {[$box xMin] == 0} { return west }
  if {[$box yMin] == 0} { return south }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch_west }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch_south }
  if {[$box xMax] == $width} { return east }
  if {[$box yMax] == $height} { return north }
  return inside
}
set rules {
  pilot_ notch_west {M4 M6}
  sym_ notch_south {M5 M7}
  est_ west {M4 M6}
  ahb_ south {M5 M7}
  core_ south {M5 M7}
  fabric_ south {M5 M7}
  scan_ south {M5 M7}
}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [side_of $box]
  set rule ""
  foreach {prefix want layers} $rules {
    if {[string first $prefix $name] == 0} {
      set rule [list $want $layers]
    }
  }
  if {$rule eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  lassign $rule want layers
  if {$side ne $want} {
    fail "port $name is on the $side edge, not $want"
  }
  if {$layer ni $layers} {
    fail "port $name is on $layer, not [join $layers { or }]"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match est_* $name] && $y > $stack_bottom} {
    fail "port $name is not below the macro stack"
  }
  if {[string match ahb_* $name] && $x > $notch_x} {
    fail "port $name is not in the west half of the south edge"
  }
  if {[string match scan_* $name] && $x < $notch_x} {
    fail "port $name is not in the east half of the south edge"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    dict lappend buses $bus [list $index [expr {$side in {west notch_west east} ? $y : $x}]]
  }
}
dict for {bus bits} $buses {
  set order {}
  foreach bit [lsort -real -index 1 $bits] {
    lappend order [lindex $bit 0]
  }
  if {$order ne [lsort -integer $order] && $order ne [lsort -integer -decreasing $order]} {
    fail "bus $bus is not in bit order along its edge"
  }
}

# pins clear of the grid: no supply shape of the pin's layer within 72 nm of its track over the first
# 2.5 um inward, where the router leaves the pin
set supply_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      # only shapes near an edge can meet a pin's corridor
      set near [expr {round(3.0 * $dbu)}]
      set edge_near 0
      foreach x [list 0 $notch_x $width] {
        if {[$box xMin] < $x + $near && [$box xMax] > $x - $near} {
          set edge_near 1
        }
      }
      foreach y [list 0 $notch_y $height] {
        if {[$box yMin] < $y + $near && [$box yMax] > $y - $near} {
          set edge_near 1
        }
      }
      if {!$edge_near} {
        continue
      }
      foreach layer $layers {
        dict lappend supply_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set corridor [expr {round(2.5 * $dbu)}]
set clearance [expr {round(0.072 * $dbu)}]
set crowded 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] - $clearance}]
      set y0 [expr {[$box yMin] - $clearance}]
      set x1 [expr {[$box xMax] + $clearance}]
      set y1 [expr {[$box yMax] + $clearance}]
      switch [side_of $box] {
        west { set x1 [expr {[$box xMin] + $corridor}] }
        notch_west { set x0 [expr {[$box xMax] - $corridor}] }
        south { set y1 [expr {[$box yMin] + $corridor}] }
        notch_south { set y0 [expr {[$box yMax] - $corridor}] }
        east { set x0 [expr {[$box xMax] - $corridor}] }
        north { set y0 [expr {[$box yMax] - $corridor}] }
      }
      foreach shape [expr {[dict exists $supply_boxes $layer] ? [dict get $supply_boxes $layer] : {}}] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          fail [format "pin %s on %s lies within 72 nm of a supply shape at (%.3f, %.3f)" [$bterm getName] \
            $layer [um $sx0] [um $sy0]]
          incr crowded
          break
        }
      }
    }
  }
}
puts "pins: $crowded within 72 nm of the grid"

# routing and supply layers: nothing above M7
set top [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top} {
  fail "the flow routes above M7"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        fail "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# scan: 16 chains from scan_in to scan_out, lengths within 5% of their mean, a lockup latch wherever a
# chain changes clock, and every synchronizer first stage followed by its own second stage
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# the next scan cell or port on a chain, through the buffers that repair puts on long nets
proc chain_next {net} {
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
        if {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend further $out
          }
        }
      }
    }
    set pending $further
  }
  return {}
}

set chained {}
set lengths {}
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous ""
  set previous_clock ""
  set latch_seen 0
  set end ""
  while {1} {
    lassign [chain_next $net] kind next
    if {$kind eq "port"} {
      set end [$next getName]
      break
    }
    if {$kind eq ""} {
      break
    }
    if {$kind eq "latch"} {
      set latch_seen 1
      set net [[$next findITerm Q] getNet]
      continue
    }
    set clock [clock_root [$next findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock && !$latch_seen} {
      fail "chain $index changes from $previous_clock to $clock at [$next getName] without a lockup latch"
    }
    if {$previous ne "" && [regexp {^(.*)/meta_q[^/]*$} [$previous getName] -> sync]} {
      if {[string first $sync/ [$next getName]] != 0 || [string match */meta_q* [$next getName]]} {
        fail "chain $index leaves synchronizer stage [$previous getName] for [$next getName]"
      }
    }
    if {[dict exists $chained [$next getName]]} {
      fail "[$next getName] is in two chains"
      break
    }
    dict set chained [$next getName] $index
    set latch_seen 0
    set previous $next
    set previous_clock $clock
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends on '$end', not scan_out\[$index\]"
  }
  if {$previous ne "" && [string match */meta_q* [$previous getName]]} {
    fail "chain $index ends on synchronizer stage [$previous getName]"
  }
  lappend lengths $length
}
if {[llength $lengths] == 16} {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / 16.0}]
  foreach length $lengths {
    if {abs($length - $mean) > 0.05 * $mean} {
      fail "chain lengths $lengths stray more than 5% from their mean"
      break
    }
  }
  puts "scan: 16 chains of [join $lengths { }] flops"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $name]} {
    if {![regexp {^(.*)_copy\d+$} $name -> original] || ![dict exists $chained $original]} {
      fail "scan flop $name is in no chain"
    }
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "flop $name has no scan input"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
