# Netlist for the scan shift test

read_db $::env(SCAN_DB)

# Leave out the physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
puts "scan netlist: writing $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
