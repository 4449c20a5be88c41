source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/hold_mend.tcl
source [file dirname [info script]]/clock_slew.tcl
source [file dirname [info script]]/clock_split.tcl
source [file dirname [info script]]/eco_route.tcl

# The routed clock nets are held to 50 ps at the slow corner. On a net whose
# slew comes from its wire the typical corner gives nearly the same figure:
# run 010 read 90.5 ps at the slow corner and 88.5 ps at the typical one on
# bank 0's row write address flops, against the typical limit of 60 ps.
set clock_slew_limit 50.0

set ::clock_tree_built 1
load_design $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set reports $flow_dir/reports
read_parasitics $flow_dir/5_2_route.spef
report_stage 5_3_eco_start

# Timing repair on the routed database with extracted parasitics. Cells that
# the repair adds, resizes or moves lose their wires, and only those nets are
# routed again.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Each repair is its own incremental round, so that the next one builds its
# estimates from global routes that reach the changed pins. In run 009 setup
# repair after hold repair, in one round, stopped on a net that hold repair
# had split (RSZ-0074). A repair that stops fails the stage.
set before [cell_places]
remove_fillers

# electrical and clock pin slew
# The routed nets are held to Liberty's limits with a small margin, and the
# drivers of clock pins over the flow's limit are sized up.
global_route -start_incremental -congestion_report_file $reports/5_3_eco_congestion_design_start.rpt
repair_design -slew_margin 5 -cap_margin 5 -verbose
set clock_resized 0
for {set round 0} {$round < 3} {incr round} {
  set misses [clock_slew_misses $clock_slew_limit]
  if {![dict size $misses]} {
    break
  }
  set resized [upsize_clock_drivers $misses]
  if {!$resized} {
    break
  }
  incr clock_resized $resized
}
puts "eco: $clock_resized clock drivers sized up"
set clock_clones [clone_clock_leaves $clock_slew_limit]
set clock_splits [split_clock_loads $clock_slew_limit]
puts "eco: $clock_clones clock leaves repeated, $clock_splits clock buffers added, [dict size [clock_slew_misses $clock_slew_limit]] drivers left over $clock_slew_limit ps"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion_design.rpt

# setup
# Release 1.0 closed with +15.9 ps of setup in the base and +9.2 ps in the
# revision, and a rebuilt tree must close with no less. The repair aims at
# 22 ps: the 16 ps of the base's margin, rounded up, and the 5 ps or so by
# which a round's own routing moves an endpoint.
global_route -start_incremental -congestion_report_file $reports/5_3_eco_congestion_setup_start.rpt
repair_timing -setup -setup_margin 22 -max_utilization 85 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion_setup.rpt

# hold
global_route -start_incremental -congestion_report_file $reports/5_3_eco_congestion_route_start.rpt
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Hold aims at 7 ps: release 1.0's 4.1 ps in the base, and the 3 ps or so
# by which routing moves a fast-corner endpoint.
repair_timing -hold -hold_margin 7 -max_utilization 85 -max_iterations 600 -verbose
mend_hold eco 7.0
check_hold eco 7.0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
set after [cell_places]

lassign [reroute_changed eco $before $after] touched rerouted
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set file [open $reports/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco: $violations violations"
# A round that leaves routing violations fails: in run 016 a round wrote
# its database with 1,630 of them, and the next round repaired on it.
if {$violations > 0} {
  error "eco: $violations routing violations after detailed routing"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
check_supplies
write_db $flow_dir/5_3_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
read_parasitics $flow_dir/5_3_eco.spef
report_stage 5_3_eco
set file [open $reports/5_3_eco.rpt a]
puts $file "eco_cells $touched\neco_nets $rerouted\ndrc_violations $violations"
clock_slew_report $file eco $clock_slew_limit
close $file
