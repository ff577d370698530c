set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# lvt comes first, so it gives the flops, ties and clock buffers
set flavours {LVT RVT SLVT}
set macros {fakeram_256x64 fakeram7_64x256}

# the kit's single-view macros serve every corner; their derate is in the sdc
proc corner_libs {corner} {
  global lib_dir flavours macros
  set libs {}
  foreach flavour $flavours {
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $lef_dir/$macro.lef
}

# cells barred everywhere: the platform's weak and delay cells, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDFL* DFFLQN*}

# ss for setup from synthesis on, ff for hold once the tree is built
set corners {ss SS ff FF}

proc read_libs {} {
  global corners platform_dir
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners {*}[dict keys $corners]
  dict for {corner name} $corners {
    foreach lib [corner_libs $name] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {odb} {
  global platform_dir dont_use
  read_libs
  read_db $odb
  set_dont_use $dont_use
  read_sdc constraints/chest_func.sdc
  source $platform_dir/setRC.tcl

  # wire rc calibrated on the extraction of a routed build (37b2b79): per layer, the kit's value times the
  # median ratio extracted/estimated over signal nets of 20 um or more with half their length on the layer;
  # for placement, the same ratio of total c on the default wire. Long coupled nets on M4 and M6 still
  # extract 1.2 to 1.5 times their estimate, which the repair margins after global routing cover
  set_layer_rc -layer M2 -resistance 4.337E-02 -capacitance 1.807E-01
  set_layer_rc -layer M3 -resistance 3.491E-02 -capacitance 1.597E-01
  set_layer_rc -layer M4 -resistance 1.984E-02 -capacitance 2.046E-01
  set_layer_rc -layer M5 -resistance 1.845E-02 -capacitance 1.791E-01
  set_layer_rc -layer M6 -resistance 1.123E-02 -capacitance 2.056E-01
  set_layer_rc -layer M7 -resistance 1.193E-02 -capacitance 1.475E-01
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.976E-01
}

# repair_design and buffer_ports pass over nets that case analysis holds, so the scan ports are free
# while they run: scan_mode alone has 230 loads, and replication adds flops to the scan enable tree.
# Timing keeps the case analysis, because scan_mode opens the reset synchronizers' bypass
proc with_scan_free {script} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  uplevel 1 $script
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# M5 strap pairs of the grid, VSS first; the pin placement keeps the edge pins clear of them
set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# signals on M2 to M7; M8 and M9 are the modem's
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# a stage setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# worst slack at both corners, after each repair
proc report_corners {label} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner [sta::worst_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  puts "$label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violate"
  report_tns -digits 1
}
