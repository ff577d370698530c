# ports of each bus in bit order, buses in the order given
proc ports_in_order {block names} {
  set ordered {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      error "no port named $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# stretches of an edge where a pin's track lies too close to the grid: on M5 the strap pairs, which end
# 0.25 um from the south edge, and on M4 the pads of the rail vias at each row boundary, under the first
# strap in from a west edge. A pin there breaks the end-of-line and spacing rules against the supply,
# which the router can't mend
set pin_clearance 0.072

proc supply_bands {layer side from to pin_width} {
  global m5_straps margin pin_clearance
  set bands {}
  set reach [expr {$pin_clearance + $pin_width / 2}]
  if {$layer eq "M5" && $side in {north south}} {
    set pitch [dict get $m5_straps pitch]
    set strap [dict get $m5_straps width]
    set pair [expr {2 * $strap + [dict get $m5_straps spacing]}]
    set first [expr {$margin + [dict get $m5_straps offset] - $strap / 2}]
    for {set x $first} {$x < $to + $pitch} {set x [expr {$x + $pitch}]} {
      lappend bands [list [expr {$x - $reach}] [expr {$x + $pair + $reach}]]
    }
  } elseif {$layer eq "M4" && $side in {east west}} {
    set row_height 0.27
    set pad 0.023
    for {set y $margin} {$y < $to + $row_height} {set y [expr {$y + $row_height}]} {
      lappend bands [list [expr {$y - $pad - $reach}] [expr {$y + $pad + $reach}]]
    }
  }
  return $bands
}

# spread ports evenly over one edge segment, each pin on a track of its layer and inside the outline, on
# the clear track nearest its even share and at least two tracks after the pin before it; side tells
# which way the inside lies
proc place_edge {block ports layer side edge from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid $tech_layer]
  if {$side in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set pitch [expr {$step / double($dbu)}]
  set offset [expr {$origin / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set depth 0.2
  set spacing [expr {($to - $from) / double([llength $ports] + 1)}]
  if {$spacing < 2 * $pitch} {
    error "[llength $ports] pins do not fit on $layer between $from and $to"
  }

  set bands [supply_bands $layer $side $from $to $width]
  set first [expr {int(ceil(($from + $width - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $width - $offset) / $pitch))}]
  set clear {}
  for {set index $first} {$index <= $last} {incr index} {
    set track [expr {$index * $pitch + $offset}]
    set blocked 0
    foreach band $bands {
      if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend clear $index
    }
  }

  set position $from
  set previous -1000000
  set cursor 0
  foreach port $ports {
    set position [expr {$position + $spacing}]
    set wanted [expr {($position - $offset) / $pitch}]
    while {$cursor < [llength $clear] && [lindex $clear $cursor] < $previous + 2} {
      incr cursor
    }
    while {$cursor + 1 < [llength $clear]
        && abs([lindex $clear [expr {$cursor + 1}]] - $wanted) <= abs([lindex $clear $cursor] - $wanted)} {
      incr cursor
    }
    if {$cursor >= [llength $clear]} {
      error "no clear $layer track left for $port between $from and $to"
    }
    set previous [lindex $clear $cursor]
    set track [expr {$previous * $pitch + $offset}]
    switch $side {
      north { set location [list $track [expr {$edge + $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $track [expr {$edge - $depth / 2}]]; set size [list $width $depth] }
      east { set location [list [expr {$edge + $depth / 2}] $track]; set size [list $depth $width] }
      west { set location [list [expr {$edge - $depth / 2}] $track]; set size [list $depth $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
  }
}

set prof_margin 4.0
# the gap between stacked macros moves no pin
set est_top [expr {$wgt_y + $stack_gap - 4.0}]

# estimates on the west edge below the macro stack
place_edge $block [ports_in_order $block {est_data est_window est_last est_valid est_ready}] \
  M4 east 0 0 $est_top

# pilot beats on the notch's west edge, symbols on its south edge
place_edge $block [ports_in_order $block {pilot_valid pilot_ready pilot_last pilot_window pilot_data}] \
  M4 west $notch_x $notch_y $height
place_edge $block [ports_in_order $block {sym_valid sym_ready sym_last sym_window sym_data}] \
  M5 south $notch_y $notch_x $width

# south edge: ahb in the west half, clocks and resets in the middle, scan towards the east
set clocks_west [expr {0.44 * $width}]
set clocks_east [expr {0.56 * $width}]
place_edge $block [ports_in_order $block {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr
    ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata}] M5 north 0 0 $clocks_west
place_edge $block [ports_in_order $block {fabric_clk fabric_rst_n core_clk core_rst_n}] \
  M5 north 0 $clocks_west $clocks_east
place_edge $block [ports_in_order $block {scan_en scan_mode scan_in scan_out}] \
  M5 north 0 $clocks_east [expr {$prof_west - $prof_margin}]
