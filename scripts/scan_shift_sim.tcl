# Netlist for the scan shift simulation

read_db $::env(SCAN_DB)

# Leave out fill, decap and tap cells, which have no model
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
