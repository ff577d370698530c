source flow/setup.tcl
read_libs
read_db $::env(ODB)
write_verilog $::env(NETLIST)
