source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_design $flow_dir/3_place_global.odb
estimate_parasitics -placement

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# repair
# Setup is repaired at the slow corner with 40 ps in hand for the tree and
# routing. Hold waits for the clock tree.
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_utilization 70 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_supplies

write_db $flow_dir/3_place.odb
report_stage 3_place
