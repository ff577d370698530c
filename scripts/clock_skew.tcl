# ODB=DATABASE [SPEF=FILE] REPORT=FILE openroad -exit scripts/clock_skew.tcl
# insertion delay and skew of both trees at SS and FF, judged against the port-register window
source flow/setup.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

set report_file $::env(REPORT)
if {![file exists $::env(ODB)]} {
  puts "FAIL: no database $::env(ODB)"
  exit 1
}
set ::clock_tree_built 1
load_stage $::env(ODB)
set_wire_rc -clock -layer M5

# extracted parasitics when given, else those of the global routes when the database has them
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
  }
  puts "clock_skew: parasitics from $::env(SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "clock_skew: parasitics of the global routes"
} else {
  estimate_parasitics -placement
  puts "clock_skew: parasitics estimated from placement"
}

# the specification's limits, by clock: 300 ps of core_clk insertion costs 44.1 of the 66.8 ps that est_ready
# leaves the tree at SS, and fabric_clk is held to 220 ps and 20 ps by ahb hold at FF, not by its setup room
set port_limit {core_clk 20.0 fabric_clk 20.0}
set insertion_limit {core_clk 300.0 fabric_clk 220.0}

# registers that a port reaches through logic alone, by their clock pins
proc port_registers {patterns} {
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set found {}
  foreach pattern $patterns {
    set reached {}
    set inputs [get_ports -quiet $pattern -filter "direction==input"]
    if {[llength $inputs]} {
      lappend reached {*}[get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
    }
    set outputs [get_ports -quiet $pattern -filter "direction==output"]
    if {[llength $outputs]} {
      lappend reached {*}[get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $reached {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pin_of $cell]} {
        dict set found [dict get $clock_pin_of $cell] 1
      }
    }
  }
  return $found
}

# a tree is built when no register or ram hangs on the clock port's own net
set block [ord::get_db_block]
foreach clock {core_clk fabric_clk} {
  set unbuffered 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]]} {
      incr unbuffered
    }
  }
  if {$unbuffered} {
    fail "$unbuffered register and ram clock pins hang on the port net of $clock, so it has no tree"
  }
}

set port_groups {pilot_* sym_* est_* ahb_* scan_*}
set port_pins [port_registers $port_groups]
if {![dict size $port_pins]} {
  fail "no register is reached from the ports $port_groups"
}

set out [open $report_file w]
puts $out "clock\tcorner\tregisters\tinsertion_ps\tearliest_ps\tlatest_ps\tspread_ps\tworst_from_mean_ps\tport_registers\tport_worst_from_mean_ps\tport_worst_register"
set outliers {}
foreach clock {core_clk fabric_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    fail "$clock has no propagated tree, so no arrival can be measured"
    continue
  }
  foreach corner {ss ff} {
    if {![dict exists $means $corner]} {
      fail "$clock has no arrival at corner $corner"
      continue
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    set earliest 1e9
    set latest -1e9
    set worst 0.0
    set port_count 0
    set port_worst 0.0
    set port_worst_name ""
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        fail "[sta::get_full_name $pin] of $clock has no arrival at $corner"
        continue
      }
      set arrival [expr {[dict get $corners $corner] * 1e12}]
      set offset [expr {$arrival - $mean}]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      set worst [expr {max($worst, abs($offset))}]
      set name_of_pin [sta::get_full_name $pin]
      if {[dict exists $port_pins $name_of_pin]} {
        incr port_count
        if {abs($offset) > $port_worst} {
          set port_worst [expr {abs($offset)}]
          set port_worst_name $name_of_pin
        }
        if {abs($offset) > [dict get $port_limit $clock]} {
          lappend outliers [list $clock $corner $name_of_pin $offset]
        }
      }
    }
    puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%s" $clock $corner [dict size $pins] \
      $mean $earliest $latest [expr {$latest - $earliest}] $worst $port_count $port_worst $port_worst_name]
    puts [format "%s %s: insertion %.1f ps (%.1f to %.1f), port registers %d within %.1f ps of the mean" \
      $clock $corner $mean $earliest $latest $port_count $port_worst]
    if {!$port_count} {
      fail "$clock has no port register at $corner"
    } elseif {$port_worst > [dict get $port_limit $clock]} {
      fail [format "%s at %s: port register %s is %.1f ps from the mean, limit %.1f" \
        $clock $corner $port_worst_name $port_worst [dict get $port_limit $clock]]
    }
    if {$corner eq "ss" && $mean > [dict get $insertion_limit $clock]} {
      fail [format "%s at ss: insertion %.1f ps, limit %.1f" $clock $mean [dict get $insertion_limit $clock]]
    }
  }
}

puts $out ""
puts $out "port registers outside the limit of their clock ($port_limit ps)"
puts $out "clock\tcorner\tclock_pin\tfrom_mean_ps"
foreach entry [lsort -real -decreasing -index 3 [lsort -index 2 $outliers]] {
  puts $out [format "%s\t%s\t%s\t%.1f" {*}$entry]
}
close $out

if {[llength $failures]} {
  puts "clock_skew: [llength $failures] failures, see $report_file"
  exit 1
}
puts "clock_skew: pass, see $report_file"
