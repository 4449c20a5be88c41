source [file dirname [info script]]/load.tcl
set script_dir [file dirname [info script]]
source $script_dir/report.tcl

load_design $flow_dir/2_floorplan.odb

# place
global_placement -density $::env(PLACE_DENSITY)

# The detailed placer takes a partial blockage for a full one, so the strips
# beside the macro pins turn soft once global placement has thinned them out.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# scan
source $script_dir/scan_stitch.tcl

# repair
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
source $script_dir/fanout_tree.tcl
estimate_parasitics -placement
check_constraints 3_place_global
repair_design -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement
report_floating_nets
check_supplies -floorplanning

write_db $flow_dir/3_place_global.odb
report_stage 3_place_global
