source flow/setup.tcl
set build $::env(BUILD)
set views $::env(VIEWS)
set logs $views/logs
set view $::env(VIEW)
if {$view ni {lef liberty netlist}} {
  error "VIEW is '$view', not lef, liberty or netlist"
}
file mkdir $logs

# abstract: outline, pins, supply straps and obstructions, written from the database
if {$view eq "lef"} {
  read_db $build/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
  }

  proc rect {box} {
    return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
  }

  set outline {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size] - 1} {incr index} {
    set point [$points get $index]
    lappend outline [$point getX] [$point getY]
  }

  # the outline cut into bands between its corners, so that the obstructions cover the L and leave the notch
  # to the modem
  set ys [lsort -integer -unique [lmap {x y} $outline {set y}]]
  set bands {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    set count [expr {[llength $outline] / 2}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lrange $outline [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
      set next [expr {(2 * $index + 2) % [llength $outline]}]
      lassign [lrange $outline $next [expr {$next + 1}]] x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend bands [list $left $low $right $high]
    }
  }

  set out [open $views/chest.lef w]
  puts $out "VERSION 5.8 ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out ""
  puts $out "MACRO chest"
  puts $out "  CLASS BLOCK ;"
  puts $out "  ORIGIN 0 0 ;"
  puts $out "  FOREIGN chest 0 0 ;"
  puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
  puts $out "  SYMMETRY X Y ;"

  set signals 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "  PIN [$bterm getName]"
    puts $out "    DIRECTION [$bterm getIoType] ;"
    puts $out "    USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
      puts $out "    PORT"
      foreach box [$bpin getBoxes] {
        puts $out "      LAYER [[$box getTechLayer] getName] ;"
        puts $out "        [rect $box]"
      }
      puts $out "    END"
    }
    puts $out "  END [$bterm getName]"
    incr signals
  }

  # supply pins are the m7 straps, where the modem's m8 lands
  foreach {name use} {VDD POWER VSS GROUND} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          lappend straps [rect $wire]
        }
      }
    }
    if {![llength $straps]} {
      error "$name has no M7 strap"
    }
    puts $out "  PIN $name"
    puts $out "    DIRECTION INOUT ;"
    puts $out "    USE $use ;"
    puts $out "    PORT"
    puts $out "      LAYER M7 ;"
    foreach strap [lsort -unique -real -index 1 $straps] {
      puts $out "        $strap"
    }
    puts $out "    END"
    puts $out "  END $name"
    puts "lef: $name on [llength $straps] M7 straps"
  }

  # routing layers blocked over the l only, then the l outline on the overlap layer. The kit's technology
  # lef has no overlap layer, and a reader that stops at it keeps the obstructions above it
  puts $out "  OBS"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    puts $out "    LAYER $layer ;"
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      puts $out "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }
  }
  puts $out "    LAYER OVERLAP ;"
  puts $out "      POLYGON [join [lmap value $outline {um $value}]] ;"
  puts $out "  END"
  puts $out "END chest"
  puts $out ""
  puts $out "END LIBRARY"
  close $out
  puts "lef: $signals signal pins, outline of [expr {[llength $outline] / 2}] corners in [llength $bands] bands"
}

# timing model of the functional mode at one corner; with several corners in one session the fast model
# takes the slow clock-to-output, so each corner gets a session of its own
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  # the clocks are asynchronous in this mode, and every search between them says that they share no period
  suppress_message STA 1010
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $build/6_final.odb

  # the sdc comes without its driving cells, which write_timing_model would count into every arc from the
  # clock port; the top drives the pins with its own cells
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)
  read_spef $build/6_final.spef

  # the block's own figures at the worst input and output of each interface, with the sdc's derate as
  # sign-off has it and without, for the read-back to time the model against. An input keeps its arrival
  # at the pin and an output its required time there

  # a path end lasts only until the next search, so its figures are read at once; a point's required
  # time reads 0, so an output's comes from its arrival and the slack
  proc path_figures {path direction check} {
    set points [get_property $path points]
    set slack [get_property $path slack]
    if {$direction eq "input"} {
      return [list $slack [get_full_name [get_property $path startpoint]] $direction \
        [get_name [get_property $path startpoint_clock]] [get_property [lindex $points 0] arrival]]
    }
    set arrival [get_property [lindex $points end] arrival]
    return [list $slack [get_full_name [get_property $path endpoint]] $direction \
      [get_name [get_property $path endpoint_clock]] [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]]
  }

  proc worst_figures {ports check} {
    set found {}
    set inputs [get_ports -quiet -filter "direction==input" $ports]
    if {[llength $inputs]} {
      foreach path [find_timing_paths -from $inputs -path_delay $check -group_path_count 1 -sort_by_slack] {
        lappend found [path_figures $path input $check]
      }
    }
    set outputs [get_ports -quiet -filter "direction==output" $ports]
    if {[llength $outputs]} {
      foreach path [find_timing_paths -to $outputs -path_delay $check -group_path_count 1 -sort_by_slack] {
        lappend found [path_figures $path output $check]
      }
    }
    if {![llength $found]} {
      error "no timed $check path through [llength $ports] ports"
    }
    return [lindex [lsort -real -index 0 $found] 0]
  }

  set compared {}
  foreach interface {pilot sym est ahb} {
    foreach side {input output} {
      set ports [get_ports -filter "direction==$side" ${interface}_*]
      lappend compared $interface [lindex [worst_figures $ports max] 1]
    }
  }
  set figures {}
  foreach {interface port} $compared {
    foreach check {max min} {
      dict set figures $port $check [worst_figures [get_ports $port] $check]
    }
  }

  # write_timing_model leaves the derate out of the arcs, so the model is made without it and the
  # read-back compares it with the block's figures without it too
  unset_timing_derate

  set out [open $logs/ports_$corner.tsv w]
  puts $out "interface\tport\tdirection\tcheck\tclock\tslack_ps\tpin_time_ps\tnominal_slack_ps\tnominal_pin_time_ps"
  foreach {interface port} $compared {
    foreach check {max min} {
      lassign [dict get $figures $port $check] slack - direction clock pin_time
      lassign [worst_figures [get_ports $port] $check] nominal_slack - - - nominal_pin_time
      puts $out [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $interface $port $direction $check $clock \
        $slack $pin_time $nominal_slack $nominal_pin_time]
    }
  }
  close $out

  # write_timing_model gives each output one arc from its clock, with the slowest path, which a top would
  # take for hold too. A second model for the early side (read_liberty -min) carries the fastest path: the
  # block's delay at the sdc's 5 fF, and the slow arc's change with load around it, since both paths
  # leave through the same output buffer. A second arc in one model would not do, because OpenSTA keeps
  # only the first of two arcs between the same pins
  set load 5.0
  set fastest {}
  foreach output [get_ports -filter "direction==output" {pilot_* sym_* est_* ahb_*}] {
    set port [get_full_name $output]
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_to $output -path_delay min] 0]
      if {$path eq "" || [get_property [get_property $path startpoint] direction] eq "input"} {
        continue
      }
      dict set fastest $port clock [get_name [get_property $path startpoint_clock]]
      dict set fastest $port $edge [get_property [lindex [get_property $path points] end] arrival]
    }
  }

  set name chest_func_[string tolower $corner]
  set model $views/$name.lib
  write_timing_model -library_name $name -cell_name chest $model.new

  set conditions [dict get {SS "0.63 V, 100 C" TT "0.70 V, 25 C" FF "0.77 V, 0 C"} $corner]
  set in [open $model.new]
  set text [read $in]
  close $in
  set early_text [string map [list "library ($name)" "library (${name}_min)"] $text]
  set added 0
  dict for {port delays} $fastest {
    set pin [string first "pin(\"$port\") \{" $early_text]
    set group [string first "timing() \{" $early_text $pin]
    if {$pin < 0 || $group < 0 || ![dict exists $delays rise] || ![dict exists $delays fall]} {
      error "no arc to $port in the model, or no fastest path to it on both edges"
    }
    set depth 0
    for {set end $group} {$end < [string length $early_text]} {incr end} {
      set character [string index $early_text $end]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    set slowest [string range $early_text $group $end]
    if {![string match "*related_pin : \"[dict get $delays clock]\";*timing_type : rising_edge;*" $slowest]} {
      error "the arc to $port in the model is not from the rising edge of [dict get $delays clock]"
    }
    set early $slowest
    foreach edge {rise fall} {
      set table [string first "cell_$edge\(" $early]
      set index_start [expr {[string first "index_1(\"" $early $table] + 9}]
      set index_end [expr {[string first "\"" $early $index_start] - 1}]
      set first [expr {[string first "values(\"" $early $table] + 8}]
      set last [expr {[string first "\"" $early $first] - 1}]
      if {$table < 0 || $index_start < 9 || $first < 8 || $last < $first} {
        error "the arc to $port in the model has no cell_$edge table"
      }
      set loads [split [string map {" " ""} [string range $early $index_start $index_end]] ,]
      set values [split [string range $early $first $last] ,]
      set step 0
      while {$step < [llength $loads] - 2 && [lindex $loads [expr {$step + 1}]] <= $load} {
        incr step
      }
      lassign [lrange $loads $step [expr {$step + 1}]] load0 load1
      lassign [lrange $values $step [expr {$step + 1}]] value0 value1
      set slow [expr {$value0 + ($load - $load0) * ($value1 - $value0) / ($load1 - $load0)}]
      set shift [expr {[dict get $delays $edge] - $slow}]
      set early [string replace $early $first $last [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]]
    }
    set early_text [string replace $early_text $group $end $early]
    incr added
  }
  if {[string first "library (${name}_min)" $early_text] < 0} {
    error "the model's library is not named $name"
  }
  puts "liberty: fastest paths of $added outputs in ${name}_min.lib"
  # the corner and mode stand in a comment ahead of the library group
  foreach {file side contents} [list $model "late side (read_liberty -max)" $text \
      $views/${name}_min.lib "early side (read_liberty -min), outputs on their fastest path" $early_text] {
    set out [open $file w]
    puts $out "/* chest, functional mode, corner $corner ($conditions), $side; propagated clocks, parasitics"
    puts $out "   of 6_final.spef, nominal arcs without on-chip derate, and no driving cell on the inputs */"
    puts -nonewline $out $contents
    close $out
    puts "liberty: $file"
  }
  file delete $model.new
}

# netlist without the cells that only fill rows or tie wells, and the scan chains as the database has them
if {$view eq "netlist"} {
  read_db $build/6_final.odb
  set block [ord::get_db_block]

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/chest.v

  # the next scan input from a net, through the buffers and inverters that repair put on the way
  proc scan_stops {net} {
    set stops {}
    set pending [list $net]
    set seen [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend stops [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend stops [list latch $inst]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
              lappend pending [$output getNet]
              lappend seen [$output getNet]
            }
          }
        }
      }
    }
    return $stops
  }

  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    error "[$inst getName] has no output"
  }

  # names as the verilog netlist gives them, without the escapes of the database
  proc netlist_name {inst} {
    return [string map {\\ {}} [$inst getName]]
  }

  set traced {}
  set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {$bterm getName} else continue
  }]]
  foreach scan_in $scan_ins {
    regexp {\[(\d+)\]} $scan_in -> index
    set net [[$block findBTerm $scan_in] getNet]
    set flops 0
    set latches {}
    set first ""
    set last ""
    set scan_out ""
    set parallel 0
    while {$scan_out eq ""} {
      # a replicated register's copies share its scan input and lead nowhere in the chain, so they shift
      # beside it
      set onward {}
      foreach stop [scan_stops $net] {
        lassign $stop kind object
        if {$kind eq "flop" && ![llength [scan_stops [output_of $object]]]} {
          incr parallel
        } else {
          lappend onward $stop
        }
      }
      if {[llength $onward] != 1} {
        error "chain $index: [llength $onward] scan inputs follow [expr {$last eq {} ? $scan_in : $last}]"
      }
      lassign [lindex $onward 0] kind object
      switch $kind {
        port {
          set scan_out [$object getName]
        }
        latch {
          lappend latches "[netlist_name $object] after $flops"
          set net [output_of $object]
        }
        flop {
          incr flops
          if {$first eq ""} {
            set first [netlist_name $object]
          }
          set last [netlist_name $object]
          set net [output_of $object]
        }
      }
    }
    if {$scan_out ne "scan_out\[$index\]"} {
      error "chain $index from $scan_in ends at $scan_out"
    }
    lappend traced [list $index $scan_in $scan_out $flops [llength $latches] $first $last $parallel \
      [join $latches ", "]]
  }

  set out [open $views/chest_scan_chains.tsv w]
  puts $out "chain\tscan_in\tscan_out\tflops\tlatches\tfirst\tlast\tparallel_copies\tlockup_latches"
  foreach row $traced {
    puts $out [join $row \t]
  }
  close $out

  # the table written at stitching, against the chains that routing and repair left
  set stitched {}
  set in [open $build/reports/scan_chains.tsv]
  gets $in header
  while {[gets $in line] >= 0} {
    lassign [split $line \t] chain flops latches changes scan_in scan_out first last
    dict set stitched $chain [list $scan_in $scan_out $flops $latches [string map {\\ {}} $first] \
      [string map {\\ {}} $last]]
  }
  close $in
  set differences 0
  set total 0
  set copies 0
  foreach row $traced {
    lassign $row index scan_in scan_out flops latches first last parallel
    incr total $flops
    incr copies $parallel
    set now [list $scan_in $scan_out $flops $latches $first $last]
    if {![dict exists $stitched $index]} {
      puts "chains: chain $index is missing from the stitching table"
      incr differences
    } elseif {[dict get $stitched $index] ne $now} {
      puts "chains: chain $index was [dict get $stitched $index] at stitching, is $now"
      incr differences
    }
  }
  if {[dict size $stitched] != [llength $traced]} {
    puts "chains: [dict size $stitched] chains at stitching, [llength $traced] traced"
    incr differences
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  puts "chains: [llength $traced] chains, $total flops on them and $copies copies beside them, of $scan_flops scan flops;\
    $differences chains differ from the stitching table"
  if {$total + $copies != $scan_flops} {
    error "[expr {$scan_flops - $total - $copies}] scan flops are on no chain"
  }
}
