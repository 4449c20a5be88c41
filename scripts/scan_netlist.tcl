# writes the netlist of a placed or routed database for the scan shift run,
# without the tap cells, which have no function
read_db $::env(SCAN_ODB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(SCAN_NETLIST)
