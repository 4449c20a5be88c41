# writes the netlist of a placed or routed database for the scan shift run,
# without the tap, filler and antenna cells, which have no function
read_db $::env(SCAN_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
