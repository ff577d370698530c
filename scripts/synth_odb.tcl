source flow/setup.tcl
read_libs
foreach lef $lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design chest
write_db $::env(ODB)
