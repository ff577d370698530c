source flow/setup.tcl
set views $::env(VIEWS)
set failed 0

# the abstract and the netlist in a fresh session: the netlist links on the kit's views, and the abstract's
# pins are the netlist's ports with the same directions
foreach lef $lefs {
  read_lef $lef
}
read_lef $views/chest.lef
read_verilog $views/chest.v
link_design chest

set block [ord::get_db_block]
set abstract [[ord::get_db] findMaster chest]
if {$abstract eq "NULL"} {
  error "chest.lef holds no macro chest"
}

set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
# the netlist carries no supply ports, so the abstract's supply pins are checked on their own
set pins {}
set supplies {}
foreach mterm [$abstract getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [$mterm getSigType]
  } else {
    dict set pins [$mterm getName] [$mterm getIoType]
  }
}
if {$supplies ne {VDD POWER VSS GROUND}} {
  puts "FAIL views: the abstract's supply pins are '$supplies', not VDD and VSS"
  set failed 1
}
set missing [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
set turned [lmap name [dict keys $ports] {
  expr {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $ports $name] ? $name : [continue]}
}]
puts "views: netlist has [dict size $ports] ports and [llength [$block getInsts]] instances; the abstract\
  [dict size $pins] pins"
foreach {label names} [list "ports without a pin" $missing "pins without a port" $extra "pins of another direction" $turned] {
  if {[llength $names]} {
    puts "FAIL views: [llength $names] $label: [lrange $names 0 9]"
    set failed 1
  }
}

# every pin has a shape, and the obstructions stop at M7
set shapeless {}
foreach mterm [$abstract getMTerms] {
  set boxes 0
  foreach mpin [$mterm getMPins] {
    incr boxes [llength [$mpin getGeometry]]
  }
  if {!$boxes} {
    lappend shapeless [$mterm getName]
  }
}
if {[llength $shapeless]} {
  puts "FAIL views: [llength $shapeless] pins without a shape: [lrange $shapeless 0 9]"
  set failed 1
}
set layers {}
foreach box [$abstract getObstructions] {
  dict incr layers [[$box getTechLayer] getName]
}
puts "views: abstract obstructions by layer: $layers"
if {[dict exists $layers M8] || [dict exists $layers M9] || [dict keys $layers] ne {M1 M2 M3 M4 M5 M6 M7}} {
  puts "FAIL views: the abstract's obstructions are not M1 to M7 exactly"
  set failed 1
}

# the outline as the lef gives it, since the kit's technology has no overlap layer to read it into; each
# layer's obstructions must cover exactly the l
set in [open $views/chest.lef]
set text [read $in]
close $in
if {![regexp {LAYER OVERLAP ;\s+POLYGON ([^;]+);} $text -> outline]} {
  error "chest.lef has no outline on the overlap layer"
}
set l_area 0.0
foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
  set l_area [expr {$l_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
set l_area [expr {abs($l_area)}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set covered {}
foreach box [$abstract getObstructions] {
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  dict set covered [[$box getTechLayer] getName] \
    [expr {([dict exists $covered [[$box getTechLayer] getName]] ? [dict get $covered [[$box getTechLayer] getName]] : 0) + ($x1 - $x0) * ($y1 - $y0)}]
  foreach {x y} $outline {
    if {$x > $x0 + 1e-6 && $x < $x1 - 1e-6 && $y > $y0 + 1e-6 && $y < $y1 - 1e-6} {
      puts "FAIL views: an obstruction on [[$box getTechLayer] getName] reaches past the outline's corner at $x $y"
      set failed 1
    }
  }
}
dict for {layer area} $covered {
  if {abs($area - $l_area) > 1e-3} {
    puts [format "FAIL views: obstructions on %s cover %.1f um2 of the L's %.1f um2" $layer $area $l_area]
    set failed 1
  }
}
puts [format "views: outline of %d corners, %.1f um2, covered on every obstruction layer" \
  [expr {[llength $outline] / 2}] $l_area]

set out [open $views/logs/readback_physical.tsv w]
puts $out "pins\t[dict size $pins]\t[dict size $ports]\t[expr {[llength $missing] + [llength $extra] + [llength $turned]}]"
puts $out "instances\t[llength [$block getInsts]]\t-\t-"
close $out

if {$failed} {
  error "views: the abstract or the netlist does not read back"
}
puts "views: abstract and netlist read back"
