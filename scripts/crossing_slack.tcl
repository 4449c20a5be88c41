# usage: CROSSING_ODB=build/flow/6_final.odb CROSSING_SPEF=build/flow/6_final.spef CROSSING_CORNER=slow
#   CROSSING_REPORT=crossing_slow.txt openroad -no_init -exit scripts/crossing_slack.tcl, with the flow's
#   FLOW_DIR, PROJECT_ROOT and FLOW_HOME

set threads [ord::thread_count]
source [file dirname [info script]]/../flow/scripts/load.tcl
set_thread_count $threads

foreach name {CROSSING_ODB CROSSING_SPEF CROSSING_CORNER CROSSING_REPORT} {
  if {![info exists ::env($name)]} {
    puts "crossing_slack: set $name"
    exit 1
  }
}
set corner $::env(CROSSING_CORNER)
set tags {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} {
  puts "crossing_slack: no corner $corner"
  exit 1
}

# one corner a session, so that no corner's delays reach another's paths
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
set tag [dict get $tags $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list \
    asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty -corner $corner $lib_dir/$file
  }
}
foreach master $sram_masters {
  read_liberty -corner $corner $lib_dir/$master.lib
}

set ::clock_tree_built 1
read_db $::env(CROSSING_ODB)
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(CROSSING_SPEF)
sta::find_timing

# worst path of each direction and check, in ps
set report [open $::env(CROSSING_REPORT) w]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
    if {[llength $paths] != 1} {
      puts "crossing_slack: no $check path from $from to $to at $corner"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set line [format "%s %s %s %s %.1f %s %s" $corner $from $to $check $slack $start $end]
    puts $report $line
    puts "crossing_slack: $line"
  }
}
close $report
