source flow/setup.tcl
set build $::env(BUILD)
read_db $build/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# followpins, M5 and M6 straps, and M7 straps that the modem's M8 lands on
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_straps width] -spacing [dict get $m5_straps spacing] \
  -pitch [dict get $m5_straps pitch] -offset [dict get $m5_straps offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock V6 arrays stand 34 nm apart and the deck's V6.S.1-2-3 wants 45; 78 nm keeps 46
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# the fakerams' supply pins are M4 rails, joined by the M5 straps that cross them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_2_pdn.odb
