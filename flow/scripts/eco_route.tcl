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
