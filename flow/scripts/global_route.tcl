source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/hold_mend.tcl
source [file dirname [info script]]/clock_slew.tcl

set ::clock_tree_built 1
load_design $flow_dir/4_cts.odb
set reports $flow_dir/reports

# names
# A SPEF reader takes an instance whose name equals a net's name for that
# net, which then loses its parasitics. The fanout tree's buffers share their
# output nets' names, so such instances get a prefix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename i_[$inst getName]
    incr renamed
  }
}
puts "global_route: $renamed instances renamed"

# layers
# M7 is the top signal layer and a fixed limit. Clocks stay on M4 to M7.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# trunk spacing
# The clk and axi_clk trunks run 2.4 um apart down the spine (DR-28). The
# distribution's nets, from each clock port to its taps, are routed at twice
# the spacing on the clock layers, M4 to M7. They are found by structure, so
# that tap driver copies are held too. A first rule of twice the width and
# spacing on every layer (run 017) made the first pass of detailed routing
# take 26 minutes against 16.5 without it, on the same global routes.
create_ndr -name clock_trunk -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set trunk_nets {}
foreach net [clock_distribution_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk_nets [$net getName]
}
puts "global_route: [llength $trunk_nets] trunk nets at twice the spacing on M4 to M7: $trunk_nets"
if {[llength $trunk_nets] < 18} {
  error "global_route: [llength $trunk_nets] trunk nets found, the distribution has at least 18"
}

# route
# global_route stops on any overflow that its iterations leave.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_routed_parasitics
report_stage 5_1_grt_routed

# repair
repair_design -slew_margin 10 -cap_margin 10 -verbose
set misses [clock_slew_misses $clock_slew_limit]
if {[dict size $misses]} {
  upsize_clock_drivers $misses
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt
estimate_routed_parasitics

# Setup aims at 25 ps here: detailed routing took 10 ps (base) and 21 ps
# (revision) from the global-route figure in run 016, and the ECO rounds
# then repair towards 22 ps.
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_utilization 80 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Hold repair runs without a cap. It stops with an error on the buffer or area
# limit, but with a warning only (RSZ-0064) when it runs out of moves, so the
# endpoints that it leaves are checked after the delay cells.
repair_timing -hold -hold_margin 5 -max_utilization 80 -verbose
mend_hold global_route 5.0
check_hold global_route 5.0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
check_placement -verbose
estimate_routed_parasitics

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

set file [open $reports/5_1_grt_clock.rpt w]
clock_slew_report $file global_route $clock_slew_limit
close $file
check_supplies
write_db $flow_dir/5_1_grt.odb
report_stage 5_1_grt
