# Wires of the nets whose pins changed or moved are taken out for the router,
# and so are those of the cells beside them in their row. Clock nets of the
# neighbours keep their wires. In run 016 the first round's router stopped
# with DRT-1231 on the scan enable pin of a flop that had not moved, and
# neither the neighbours' wires nor a second routing in the same session
# (which started over on the whole block) served. The round is now run again
# from its input in a new session, with that instance's wires taken out as
# well (flow.mk, eco_run).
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

  # Instances that the router found without pin access in an earlier try
  # of this round (ECO_ACCESS, one name a line) lose their nets' wires too.
  set access_nets 0
  if {[info exists ::env(ECO_ACCESS)] && [file exists $::env(ECO_ACCESS)]} {
    set file [open $::env(ECO_ACCESS)]
    foreach name [split [string trim [read $file]] "\n"] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$stage: no instance $name, named by the router in an earlier try"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] $net
          incr access_nets
        }
      }
    }
    close $file
  }

  # With ECO_ALL_WIRES=1 (the flow's default, FLOW_ECO_ALL_WIRES in
  # flow.mk), every net but the supplies loses its wires and the router
  # routes the whole block again within the global routes of this session.
  # In run 018 the rounds stopped on a new pin in each try that took out only
  # the named instance's wires.
  if {[info exists ::env(ECO_ALL_WIRES)] && $::env(ECO_ALL_WIRES) eq "1"} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr access_nets
      }
    }
  }

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: $touched cells added, resized or moved, [dict size $nets] nets routed again, $neighbour_nets of them beside those cells, $access_nets on instances without pin access before or, after such a try, on every other net"
  return [list $touched [dict size $nets]]
}
