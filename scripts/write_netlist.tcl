source flow/setup.tcl
read_libs
read_db $::env(ODB)

# fillers have no function and no model
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(NETLIST)
