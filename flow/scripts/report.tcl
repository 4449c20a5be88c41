# Unit of an instance or pin name: the top-level instance, with the index of
# a generate loop kept (gen_bank[2].u_bank, gen_solver[0].u_solver).
proc unit_of {name} {
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] < 2} {
    return top
  }
  if {[string match {*\[*} [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc report_stage {stage} {
  global flow_dir
  set reports $flow_dir/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # size
  set cells 0
  set area 0.0
  set flops 0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
    dict incr counts $flavour
    if {[string match SDF* $name] || [string match DFF* $name]} {
      incr flops
    }
  }

  # digests
  # Two builds of the same files are compared stage by stage on these
  # listings and their sums: every instance's name, cell, place and
  # orientation, and every net's pins and, once routed, its wire's size (its
  # entries and its shapes). (Release 1.2's listings printed the
  # wire's length as a pointer, which differs in every session, so their
  # sums of routed stages compare with nothing.)
  set places {}
  set mirrored 0
  foreach inst [$block getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {[$inst getOrient] ni {R0 R180}} {
      incr mirrored
    }
  }
  set connections {}
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    set wire [$net getWire]
    set shape [expr {$wire eq "NULL" ? 0 : "[$wire length] [$wire count]"}]
    lappend connections "[$net getName] $shape $pins"
  }

  set file [open $reports/$stage.rpt w]
  puts $file [format "cells %d\ncell_area_um2 %.1f\nflops %d" $cells $area $flops]
  puts $file "mirrored $mirrored"
  foreach {kind lines} [list places $places nets $connections] {
    set listing [open $reports/${stage}_$kind.txt w]
    puts $listing [join [lsort $lines] \n]
    close $listing
    puts $file "${kind}_md5 [lindex [exec md5sum $reports/${stage}_$kind.txt] 0]"
  }
  foreach flavour {L R SL} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts $file [format "vt_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $file [format "wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $file [format "tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $file [format "hold_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $file

  # worst path of each unit
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -format end
  set ends [sta::redirect_string_end]
  set worst {}
  foreach line [split $ends \n] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
      set unit [unit_of $pin]
      if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 1]} {
        dict set worst $unit [list $pin $slack]
      }
    }
  }
  set file [open $reports/${stage}_units.rpt w]
  puts $file [format "%-32s %10s  %s" unit slack_ps endpoint]
  foreach {unit entry} [lsort -stride 2 -real -index {1 1} $worst] {
    puts $file [format "%-32s %10.1f  %s" $unit [lindex $entry 1] [lindex $entry 0]]
  }
  close $file

  sta::redirect_file_begin $reports/${stage}_paths.rpt
  foreach {unit entry} [lsort -stride 2 -real -index {1 1} $worst] {
    puts "unit $unit"
    report_checks -path_delay max -scenes slow -to [lindex $entry 0] -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1
  }
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1
  sta::redirect_file_end

  puts "report_stage $stage: [exec cat $reports/$stage.rpt]"
}
