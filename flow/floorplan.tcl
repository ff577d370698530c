source flow/setup.tcl
source flow/scan.tcl
set build $::env(BUILD)

foreach lef $lefs {
  read_lef $lef
}
read_libs
read_verilog $build/1_synth.v
link_design chest
set_dont_use $dont_use
read_sdc constraints/chest_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops go in before the outline is sized, so that their area counts
swap_scan_flops $block

# slvt is held to 28% of the cells; synthesis maps freely, so the slvt cells with the most slack
# turn lvt until 24% remain, which leaves room for later repair
set cells {}
set slvt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL $master]} {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend slvt [list $slack [$inst getName] [regsub {_SL$} $master _L]]
  }
}
set excess [expr {[llength $slvt] - int(0.24 * [llength $cells])}]
foreach entry [lrange [lsort -real -decreasing -index 0 $slvt] 0 [expr {$excess - 1}]] {
  lassign $entry slack name lvt
  replace_cell [get_cells $name] [lindex [get_lib_cells */$lvt] 0]
}
puts [format "vt: %d of %d cells were slvt, %d turned lvt" [llength $slvt] [llength $cells] [expr {max($excess, 0)}]]

# outline: the L frozen with the RTL, a 3:2 box less its north-east quarter, sized for 52% starting
# utilization on the netlist of that freeze. It is fixed, so that a later netlist moves no pin or macro
set width 337.824
set height 226.800
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: box %.3f x %.3f um, notch from (%.3f, %.3f), L area %.1f um2; cells %.1f um2 and\
  macros %.1f um2, utilization %.3f" $width $height $notch_x $notch_y [expr {0.75 * $width * $height}] \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / (0.75 * $width * $height)}]]

# the core keeps one row clear of the die edge, so that the edge rails and their vias lie inside the die
set margin 0.27
proc l_shape {x0 y0 x1 y1 notch_x notch_y} {
  return [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
}
set die [l_shape 0 0 $width $height $notch_x $notch_y]
set core [l_shape $margin $margin [expr {$width - $margin}] [expr {$height - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# the notch belongs to the modem; the global router and placer see the bounding box, so keep them out
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# estimate and weight rams: two columns in the north-west corner facing a 12 um channel,
# the west column mirrored so that both columns' pin edges face the channel
proc macro_of {block pattern} {
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# macro origins on the M4 track pitch keep their pins on tracks
proc on_tracks {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

set channel 12.0
# stacked macros stand one M4 pitch apart: abutted, the upper macro's first pin is 0.048 um from the lower
# one's M4 obstruction, which counts at its full width, and M4 then wants 0.072
set stack_gap 0.048
set est0 [macro_of $block u_est_ram0/*]
set est1 [macro_of $block u_est_ram1/*]
set wgt0 [macro_of $block u_wgt_ram0/*]
set wgt1 [macro_of $block u_wgt_ram1/*]
lassign [macro_size $est0] est_width est_height
lassign [macro_size $wgt0] wgt_width wgt_height
set channel_west [expr {$margin + $est_width}]
set channel_east [expr {$channel_west + $channel}]
set est_y [on_tracks [expr {$height - $margin - $est_height}]]
set wgt_y [expr {$est_y - $stack_gap - $wgt_height}]
place_macro -macro_name [$est0 getName] -location [list $margin $est_y] -orientation MY -exact
place_macro -macro_name [$wgt0 getName] -location [list [expr {$channel_west - $wgt_width}] $wgt_y] -orientation MY -exact
place_macro -macro_name [$est1 getName] -location [list $channel_east $est_y] -orientation R0 -exact
place_macro -macro_name [$wgt1 getName] -location [list $channel_east $wgt_y] -orientation R0 -exact

# profile rams at the east end of the south-east arm, pins west towards chest_cov; stacked on the
# east edge when the arm is tall enough, else side by side with a channel for the eastern one's pins
set prof0 [macro_of $block u_prof_ram0/*]
set prof1 [macro_of $block u_prof_ram1/*]
lassign [macro_size $prof0] prof_width prof_height
set prof_x [expr {$width - $margin - $prof_width}]
set prof_y [expr {ceil($margin / 0.048) * 0.048}]
if {2.0 * $prof_height + $stack_gap + 4.0 <= $notch_y - 2 * $margin} {
  place_macro -macro_name [$prof0 getName] -location [list $prof_x $prof_y] -orientation R0 -exact
  place_macro -macro_name [$prof1 getName] -location [list $prof_x [expr {$prof_y + $prof_height + $stack_gap}]] \
    -orientation R0 -exact
  set prof_west $prof_x
} else {
  set prof_west [expr {$prof_x - $channel - $prof_width}]
  place_macro -macro_name [$prof0 getName] -location [list $prof_west $prof_y] -orientation R0 -exact
  place_macro -macro_name [$prof1 getName] -location [list $prof_x $prof_y] -orientation R0 -exact
}

source flow/pins.tcl

# taps within the kit's distance on every row; rows are cut 2 um around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

check_setup
report_design_area
write_db $build/2_1_floorplan.odb
