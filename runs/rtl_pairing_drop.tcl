# removes the copies of chosen replicated registers (KEEP or DROP lists their names) and hands their loads back to the register
read_db $::env(IN)
set block [ord::get_db_block]

proc read_names {path} {
  set names {}
  set in [open $path]
  foreach line [split [read $in] "\n"] {
    set name [string map {\\ ""} [lindex [split $line "\t"] 0]]
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $in
  return $names
}

if {[info exists ::env(KEEP)]} {
  set keep [read_names $::env(KEEP)]
} else {
  set drop [read_names $::env(DROP)]
}

set dropped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_copy\d+$} [$inst getName] -> original]} {
    continue
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set plain [string map {\\ ""} $original]
  if {[info exists keep] ? [dict exists $keep $plain] : ![dict exists $drop $plain]} {
    incr kept
    continue
  }
  set register [$block findInst $original]
  set target [[$register findITerm QN] getNet]
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $target
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr dropped
}
puts "copies removed $dropped, kept $kept"
write_db $::env(OUT)
