source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

set ::clock_tree_built 1
load_design $flow_dir/4_cts.odb
set reports $flow_dir/reports

# layers
# M7 is the top signal layer and a fixed limit. Clocks stay on M4 to M7.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# route
# global_route stops on any overflow that its iterations leave.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_routed

# repair
repair_design -slew_margin 10 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 80 -verbose
# Hold repair is held to 2% of the cells in buffers, and what it leaves is
# reported.
if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 80 -max_buffer_percent 2 -verbose} message]} {
  puts "global_route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# antennas
# The kit's technology LEF carries no antenna rules, so the check is run
# and a repair follows only if it finds a net.
set antenna_nets [check_antennas -report_file $reports/5_1_grt_antennas.rpt]
puts "global_route: $antenna_nets antenna nets"
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $reports/5_1_grt_antennas.rpt]
  if {$antenna_nets > 0} {
    error "global_route: $antenna_nets antenna nets after repair"
  }
}

check_supplies
write_db $flow_dir/5_1_grt.odb
report_stage 5_1_grt
