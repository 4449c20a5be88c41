source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

set ::clock_tree_built 1
load_design $flow_dir/5_1_grt.odb
set reports $flow_dir/reports

# route
if {![grt::have_routes]} {
  error "detail_route: 5_1_grt.odb holds no global routes"
}
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

# check
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set file [open $reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "detail_route: $violations violations"
set antenna_nets [check_antennas -report_file $reports/5_2_route_antennas.rpt]
puts "detail_route: $antenna_nets antenna nets"
if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}

write_db $flow_dir/5_2_route.odb

# timing
# The kit has one set of extraction rules, read into both corners. The
# database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_2_route.spef
read_parasitics $flow_dir/5_2_route.spef
report_stage 5_2_route
set file [open $reports/5_2_route.rpt a]
puts $file "drc_violations $violations\nantenna_nets $antenna_nets"
close $file
