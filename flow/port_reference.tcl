# Sign-off times each corner in a session of its own, so the port budgets there count from the register
# nearest that corner's mean arrival. Here both corners share one reference register, picked when the sdc was
# read, before any parasitics: on 8b7c52d its arrival at ff was 266.9 ps where sign-off's was 262.9, and two
# input paths passed hold here and missed it at sign-off. Each port delay is given again, with -add_delay,
# against the register that sign-off picks at each corner, so that hold sees the earlier launch and setup the
# later one. Delays can only be added, since OpenSTA can't remove one with a reference pin.

# the register nearest the mean at one corner, as at_mean_arrival picks it with that corner alone
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "port reference: $clock has no mean arrival at $corner"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port reference: no upright register of $clock at $corner"
  }
  return [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 2]
}

proc add_corner_references {file} {
  write_sdc -no_timestamp -digits 4 $file
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream

  set references {}
  foreach clock {core_clk fabric_clk} {
    foreach corner {ss ff} {
      lassign [corner_reference $clock $corner] name pin
      dict set references $clock $name $pin
    }
  }

  set added 0
  set delays 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-reference_pin (\[get_pins \{[^\}]+\}\])} $line -> written]} continue
    set pin [sta::get_full_name [subst -novariables $written]]
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      error "port reference: no clock in '$line'"
    }
    if {![dict exists $references $clock]} {
      error "port reference: no reference register for $clock in '$line'"
    }
    incr delays
    dict for {name reference} [dict get $references $clock] {
      if {$name eq $pin} continue
      set command [string map [list $written {$reference}] $line]
      if {![regexp { -add_delay } $command]} {
        regsub { \[get_ports } $command { -add_delay [get_ports } command
      }
      eval $command
      incr added
    }
  }
  if {!$delays} {
    error "port reference: $file has no port delay with a reference pin"
  }
  foreach clock [dict keys $references] {
    puts "port reference: $clock at ss and ff from [join [dict keys [dict get $references $clock]] { and }]"
  }
  puts "port reference: $added delays added to $delays"
}
