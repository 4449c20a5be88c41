# Wires of the nets whose pins changed or moved are taken out for the router,
# and so are those of the cells beside them in their row. In run 016 the
# first round's router stopped with DRT-1231 on the scan enable pin of a flop
# that had not moved, beside cells that had, because its old wire left that
# pin no access point. Clock nets of the neighbours keep their wires.
proc reroute_changed {stage before after} {
  set block [ord::get_db_block]
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }

  set touched 0
  set nets {}
  set neighbour_nets 0
  dict for {name place} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      continue
    }
    incr touched
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
    set box [$inst getBBox]
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $nets [$net getName]]} {
          continue
        }
        dict set nets [$net getName] $net
        incr neighbour_nets
      }
    }
  }

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: $touched cells added, resized or moved, [dict size $nets] nets routed again, $neighbour_nets of them beside those cells"
  return [list $touched [dict size $nets]]
}

# Detailed routing of a round. The router can still stop with DRT-1231 on a
# pin of a net that kept its wire, and run 016's first round did so on the
# scan enable pin of a flop whose cell, neighbours and net had not changed.
# The pin's name is read back from the stage's log, that instance's nets lose
# their wires, and the router runs again, three times at most.
proc route_eco {stage drc_report} {
  global flow_dir
  set block [ord::get_db_block]
  set log $flow_dir/logs/$stage.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message] || ![file exists $log]} {
      error $message
    }
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} {
      error $message
    }
    set pin [lindex $pins end]
    regexp {^(.*)/[^/]+$} $pin -> name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$stage: no instance $name for the pin that DRT-1231 names"
    }
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "$stage: detailed routing stopped on $pin without an access point; the nets of [$inst getName] lose their wires and it runs again"
  }
}
