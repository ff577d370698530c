# hands chosen loads of copies back to their register (table: register, copy, load, pin, polarity against QN)
read_db $::env(IN)
set block [ord::get_db_block]

set insts {}
foreach inst [$block getInsts] {
  dict set insts [string map {\\ ""} [$inst getName]] $inst
}

set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
set moved 0
set in [open $::env(LOADS)]
foreach line [split [read $in] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] name copy load pin polarity
  set register [dict get $insts $name]
  set direct [[$register findITerm QN] getNet]
  set target $direct
  if {$polarity} {
    set target ""
    foreach iterm [$direct getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match INV* [$master getName]] && [$iterm isInputSignal]} {
        set target [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
    if {$target eq ""} {
      set cell [odb::dbInst_create $block $inverter ${name}_feedback]
      set target [odb::dbNet_create $block ${name}_feedback_out]
      [$cell findITerm A] connect $direct
      [$cell findITerm Y] connect $target
      $cell setLocation {*}[$register getLocation]
      $cell setPlacementStatus PLACED
    }
  }
  set iterm [[dict get $insts $load] findITerm $pin]
  $iterm disconnect
  $iterm connect $target
  incr moved
}
close $in
puts "loads moved $moved"
write_db $::env(OUT)
