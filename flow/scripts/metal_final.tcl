# Metal-only change, last step: the spliced database (metal_splice.py)
# becomes the change's final layout, with the views that final.tcl writes:
# database, DEF, netlist, and the extracted parasitics and stage report.
# Nothing is placed, filled, sized or routed here; the placement and the
# supplies are checked as final.tcl checks them, and the antenna rule on
# the routed nets.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

set ::clock_tree_built 1
load_design $flow_dir/6_3_splice.odb
set reports $flow_dir/reports
check_placement -verbose
check_supplies
set antenna_nets [check_antennas -report_file $reports/metal_antennas.rpt]
puts "metal_final: $antenna_nets antenna nets"
if {$antenna_nets} {
  error "metal_final: $antenna_nets nets break the antenna rule"
}

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_parasitics $flow_dir/6_final.spef
report_stage 6_final
