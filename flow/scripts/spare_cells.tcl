# spare cells
# Groups of unused cells for a metal-only change, placed before global
# placement so that every row site lies within 30 um (Manhattan) of a complete
# group's centre. The planning reach is 29 um, so a cell anywhere in a row is
# held to 30. Every input, a flip-flop's clock too, is tied low by the
# group's own tie cell, and every output is left open. Groups keep out of the macro pin strips, the clock
# channel along the spine and the synchronizers' places, and are fixed and
# dont_touch so that no later stage moves, resizes or buffers them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_mix {
  INVx2_ASAP7_75t_R 2
  BUFx4f_ASAP7_75t_L 1
  HB4xp67_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  XNOR2x2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_reach [expr {round(29.0 * $dbu)}]
set spare_channel [expr {round(5.0 * $dbu)}]

# footprint
# The group's cells fill two rows, the tie cell first, each row about half
# of the total width, with a free site after each cell for pin access when
# a change connects them.
set spare_cells [list [list tie $spare_tie]]
dict for {master count} $spare_mix {
  regexp {^([A-Z0-9]+?)x} $master -> kind
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list [string tolower $kind]_$index $master]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc spare_width {cell} {
  global site_width
  return [expr {[[[ord::get_db] findMaster [lindex $cell 1]] getWidth] + $site_width}]
}
set total 0
foreach cell $spare_cells {
  incr total [spare_width $cell]
}
set lines {{} {}}
set filled 0
foreach cell $spare_cells {
  set line [expr {$filled < $total / 2 ? 0 : 1}]
  lset lines $line [concat [lindex $lines $line] [list $cell]]
  incr filled [spare_width $cell]
}
set footprint 0
foreach line $lines {
  set width 0
  foreach cell $line {
    incr width [spare_width $cell]
  }
  set footprint [expr {max($footprint, $width)}]
}

# obstacles
# the macro pin strips, a channel of 5 um on each side of the spine's centre
# line that the trunk and tap drivers take, and every cell placed so far
# (taps and synchronizers)
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set obstacles [list [list [expr {$spine_x - $spare_channel}] [$core yMin] [expr {$spine_x + $spare_channel}] [$core yMax]]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# places
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set plan_file [file join $flow_dir spare_plan.json]
set stream [open $plan_file w]
puts $stream [format {{"site_width": %d, "row_height": %d, "reach": %d, "width": %d, "rows_per_group": 2, "step_x": %d, "candidate_step_x": %d, "rows": [%s], "obstacles": [%s]}} \
  $site_width $row_height $spare_reach $footprint [expr {10 * $site_width}] [expr {20 * $site_width}] \
  [join [lmap box $rows {format {[%s]} [join $box ,]}] ,] \
  [join [lmap box $obstacles {format {[%s]} [join $box ,]}] ,]]
close $stream
set places {}
foreach line [split [exec python3 [file join $script_dir spare_plan.py] < $plan_file] \n] {
  if {[string match #* $line]} {
    puts "spare_cells: [string range $line 2 end]"
  } elseif {$line ne ""} {
    lappend places {*}$line
  }
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  error "spare_cells: no row at $y"
}

set group 0
foreach {bottom left} $places {
  set name [format spare_g%02d $group]
  set tie_net [odb::dbNet_create $block ${name}_low]
  $tie_net setSigType SIGNAL
  foreach line $lines offset {0 1} {
    set row [row_at [expr {$bottom + $offset * $row_height}]]
    set x $left
    foreach cell $line {
      lassign $cell kind master_name
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net

        } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      incr x [spare_width $cell]
    }
  }
  puts [format "spare_cells: %s at %.3f %.3f" $name [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
  incr group
}
puts "spare_cells: $group groups of [llength $spare_cells] cells"

# Instances and nets turn dont_touch once the supplies are connected, since
# odb refuses a connection to a dont_touch instance. A metal-only change
# clears the flag on the cells that it uses.
proc spare_hold {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_g*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
