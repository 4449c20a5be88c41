source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/hold_mend.tcl
source [file dirname [info script]]/clock_slew.tcl
source [file dirname [info script]]/clock_split.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/useful_skew.tcl

# Register clock pins are held to 50 ps at the slow corner, as in the first
# round, now with the parasitics that its routing extracted.
set clock_slew_limit 50.0

# Each further round repairs the database that the round before it routed
# and extracted (ECO_INPUT) and writes its own (ECO_STAGE).
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
set ::clock_tree_built 1
load_design $flow_dir/$input.odb
set block [ord::get_db_block]
set reports $flow_dir/reports
read_parasitics $flow_dir/$input.spef
report_stage ${stage}_start

# register clock pins over the limit, the SRAMs' aside
proc register_clock_misses {limit} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      incr count
    }
  }
  return $count
}

# A round whose input meets setup and hold with release 1.0's margins
# (16 and 4.5 ps, the base's +15.9 and +4.1 ps rounded up) and the clock pin
# limit writes it out unchanged.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set clock_misses [register_clock_misses $clock_slew_limit]
puts [format "%s: input setup %.1f ps, hold %.1f ps, %d register clock pins over %.0f ps" $stage $setup $hold $clock_misses $clock_slew_limit]
if {$setup >= 16.0 && $hold >= 4.5 && $clock_misses == 0} {
  write_db $flow_dir/$stage.odb
  file copy -force $flow_dir/$input.spef $flow_dir/$stage.spef
  report_stage $stage
  set file [open $reports/$stage.rpt a]
  puts $file "eco_cells 0\neco_nets 0\nuseful_skew_cells 0\ndrc_violations 0"
  clock_slew_report $file $stage $clock_slew_limit
  close $file
  exit
}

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

# The first round's clock buffers move the clocks of the registers that they
# serve and its routing moves its neighbours: in run 010 setup went from
# +1.3 ps before that routing to -3.8 ps after it, and hold at the fast corner
# to -16.7 ps. Hold keeps 4 ps in hand for this round's own routing. In run
# 012 this round's clock buffer on u_bank3.write_row_address[1] left that
# flop's hold 14.9 ps short after routing, where the estimate had given
# +4 ps, so a further round follows.
set before [cell_places]

# clock pin slew
# In run 010 the first round's routing took u_bank3.write_row_address[1] from
# under 50 ps in its check to 63.0 ps at the slow corner (61.1 ps at the
# typical one), on a net whose driver was already at its largest size. The
# check is made again here on the extracted nets: drivers are sized up and
# register pins still over the limit get a buffer of their own.
global_route -start_incremental -congestion_report_file $reports/${stage}_congestion_clock_start.rpt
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
set clock_clones [clone_clock_leaves $clock_slew_limit]
set clock_splits [split_clock_loads $clock_slew_limit]
puts "$stage: $clock_resized clock drivers sized up, $clock_clones clock leaves repeated, $clock_splits clock buffers added"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_clock.rpt

# useful skew
# A path between two gated branches that part near the root sees the clock
# derate on both whole branches. In run 013 the revision's column_match_q[13]
# was captured 87 ps ahead of its launch at the slow corner, where the two
# clocks arrive 7 ps apart without derate, and every round left it within
# 2 ps of zero. The registers behind its gate launch paths with over 200 ps
# to spare, so such a gate is clocked one delay cell (about 25 ps) later.
# In run 015 the second round's cell on u_ingress.u_word_gate took hold at
# the fast corner into u_ingress.word_mask[50] from +10.2 to -4.6 ps, and hold
# repair took that up on estimates. A cell goes in only where hold into
# the gate's registers keeps 10 ps after it, and stays only where it also
# gains the endpoint 5 ps. The 12 ps are this round's hold margin of 7 ps and
# the 5 ps by which its routing moves an endpoint. Endpoints under the setup
# repair's aim of 22 ps are looked at.
global_route -start_incremental -congestion_report_file $reports/${stage}_congestion_skew_start.rpt
set skew_cells [useful_skew $stage 22.0 100.0 12.0 5.0 BUFx4_ASAP7_75t_L]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_skew.rpt

# setup
# The round repairs on global-route estimates of the nets that it touches,
# and its own detailed routing then moves endpoints by up to 5.1 ps: +1.3 to
# -3.8 ps in run 010, and in run 012 the revision's third round left one
# matcher endpoint at -1.6 ps and a fourth round left it at -2.1 ps, each
# repaired to +2 ps before its routing. The margin covers that shift.
global_route -start_incremental -congestion_report_file $reports/${stage}_congestion_setup_start.rpt
repair_timing -setup -setup_margin 22 -max_utilization 85 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_setup.rpt

# hold
global_route -start_incremental -congestion_report_file $reports/${stage}_congestion_hold_start.rpt
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 7 -max_utilization 85 -max_iterations 600 -verbose
mend_hold $stage 7.0
check_hold $stage 7.0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
set after [cell_places]

lassign [reroute_changed $stage $before $after] touched rerouted
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $reports/${stage}_drc.rpt]} {
  set file [open $reports/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "$stage: $violations violations"
if {$violations > 0} {
  error "$stage: $violations routing violations after detailed routing"
}
if {![design_is_routed]} {
  error "$stage: unrouted nets remain"
}
check_supplies
write_db $flow_dir/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
read_parasitics $flow_dir/$stage.spef
report_stage $stage
set file [open $reports/$stage.rpt a]
puts $file "eco_cells $touched\neco_nets $rerouted\nuseful_skew_cells $skew_cells\ndrc_violations $violations"
clock_slew_report $file $stage $clock_slew_limit
close $file
