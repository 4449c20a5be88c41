set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Rounds down to the M4 track pitch, so every macro pin lands on a track.
proc on_track {y} {
  set pitch [um 0.048]
  return [expr {($y / $pitch) * $pitch}]
}

proc macro_index {name} {
  if {[regexp {\[([0-9]+)\]} $name -> index] || [regexp {([0-9]+)} $name -> index]} {
    return $index
  }
  error "macro_place: no index in $name"
}

# macros by role
set roles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -glob -- [$master getName] {
    fakeram_256x64 { dict set roles row[macro_index $name] $inst }
    fakeram7_64x256 { dict set roles column[macro_index $name] $inst }
    fakeram7_256x34 { dict set roles line $inst }
    fakeram7_256x32 {
      if {[string match -nocase *single* $name]} {
        dict set roles singles $inst
      } else {
        dict set roles cluster[macro_index $name] $inst
      }
    }
    default { error "macro_place: unexpected macro $name" }
  }
}
set expected {row0 row1 row2 row3 column0 column1 column2 column3 cluster0 cluster1 cluster2 cluster3 singles line}
foreach role $expected {
  if {![dict exists $roles $role]} {
    error "macro_place: no macro for $role"
  }
}
if {[dict size $roles] != [llength $expected]} {
  error "macro_place: [dict size $roles] macros, expected [llength $expected]"
}

proc macro_height {role} {
  global roles
  return [[[dict get $roles $role] getMaster] getHeight]
}

# north band
# The axi4-lite slave and the reset synchronizers sit above bank 0. Only
# their flops keep unit names after flat synthesis, so the band is sized from
# their flop area, scaled by the design's ratio of cell area to flop area, at
# the core utilization.
set axi_area 0
set flop_area 0
set all_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set all_area [expr {$all_area + $area}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
    if {[string match *axi_regs* [$inst getName]] || [string match *reset_sync* [$inst getName]]} {
      set axi_area [expr {$axi_area + $area}]
    }
  }
}
set axi_area [expr {$axi_area * $all_area / max($flop_area, 1.0)}]
set band_pitch [um 2.16]
set north_band [expr {int(ceil($axi_area / $utilization / ($core_right - $core_left) / $band_pitch)) * $band_pitch}]
set north_band [expr {max($north_band, $band_pitch)}]
odb::dbIntProperty_create $block flow_north_band $north_band

# columns
# Column counters alternate sides from bank to bank, so each one faces a row
# counter across the spine. A column counter starts only below the bottom of
# the column counter on the other side, so two never face each other.
set gap [um 1.08]
set west_top [expr {$core_top - $north_band}]
set east_top $west_top
set placements {}

proc place_in_column {role side y} {
  global placements
  lappend placements [list $role $side $y]
}

# banks 0 and 1 from the north
place_in_column column0 west [expr {$west_top - [macro_height column0]}]
place_in_column row0 east [expr {$east_top - [macro_height row0]}]
set east_next [expr {$west_top - [macro_height column0] - $gap}]
place_in_column column1 east [expr {$east_next - [macro_height column1]}]
set west_next [expr {$west_top - [macro_height column0] - $gap}]
place_in_column row1 west [expr {$west_next - [macro_height row1]}]
set west_centre_top [expr {$west_next - [macro_height row1] - $gap}]
set east_centre_top [expr {$east_next - [macro_height column1] - $gap}]

# banks 3 and 2 from the south
place_in_column row3 west $core_bottom
place_in_column column3 east $core_bottom
set west_next [expr {$core_bottom + [macro_height column3] + $gap}]
place_in_column column2 west $west_next
set east_next [expr {$core_bottom + [macro_height column3] + $gap}]
place_in_column row2 east $east_next
set west_centre_bottom [expr {$west_next + [macro_height column2] + $gap}]
set east_centre_bottom [expr {$east_next + [macro_height row2] + $gap}]

# centre
# The list macros stand above and below a window at mid-height, where the
# fail and flag pins enter on the west and the solution pins on the east.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
proc place_lists {side lists top bottom} {
  global die_middle gap
  set count [llength $lists]
  set step [expr {[macro_height [lindex $lists 0]] + $gap}]
  set best_miss ""
  for {set above 0} {$above <= $count} {incr above} {
    set high [expr {$top - $above * $step}]
    set low [expr {$bottom + ($count - $above) * $step}]
    set miss [expr {abs(($high + $low) / 2 - $die_middle)}]
    if {$best_miss eq "" || $miss < $best_miss} {
      set best_miss $miss
      set best $above
    }
  }
  set y $top
  foreach role [lrange $lists 0 [expr {$best - 1}]] {
    set y [expr {$y - [macro_height $role]}]
    place_in_column $role $side $y
    set y [expr {$y - $gap}]
  }
  set high $y
  set y $bottom
  foreach role [lreverse [lrange $lists $best end]] {
    place_in_column $role $side $y
    set y [expr {$y + [macro_height $role] + $gap}]
  }
  return [list $y $high]
}
set west_window [place_lists west {cluster0 cluster1 singles} $west_centre_top $west_centre_bottom]
set east_window [place_lists east {cluster2 cluster3 line} $east_centre_top $east_centre_bottom]
foreach {side window} [list west $west_window east $east_window] {
  lassign $window low high
  if {$high - $low < [um 10.0]} {
    error "macro_place: $side pin window is [expr {($high - $low) / double($dbu)}] um"
  }
}
odb::dbIntProperty_create $block flow_west_window_low [lindex $west_window 0]
odb::dbIntProperty_create $block flow_west_window_high [lindex $west_window 1]
odb::dbIntProperty_create $block flow_east_window_low [lindex $east_window 0]
odb::dbIntProperty_create $block flow_east_window_high [lindex $east_window 1]

# place
# West macros are mirrored about the y axis so their pins face the spine;
# east macros keep the drawn orientation, with the pins on their west edge.
foreach placement $placements {
  lassign $placement role side y
  set inst [dict get $roles $role]
  set master [$inst getMaster]
  set y [on_track $y]
  if {$side eq "west"} {
    set x $core_left
    set orient MY
  } else {
    set x [expr {$core_right - [$master getWidth]}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

# keep-outs
# A halo of 1.08 um keeps rows off every macro edge for pin access, and
# stacked macros stand 1.08 um apart, so no row runs between them. Beside the
# pins, a strip at half density keeps room for the hold buffers that every
# macro input will need (about five BUFx2 each).
set halo_x [um 1.08]
set halo_y [um 1.08]
set buffer_area [expr {5 * 0.324 * 0.27}]
foreach inst [dict values $roles] {
  set box [$inst getBBox]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  set edge [expr {[$box getDY] / double($dbu)}]
  set depth [um [expr {max(1.0, $inputs * $buffer_area / $edge / 0.5)}]]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {[$box xMax] + $halo_x}] [$box yMin] [expr {[$box xMax] + $halo_x + $depth}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMin] - $halo_x - $depth}] [$box yMin] [expr {[$box xMin] - $halo_x}] [$box yMax]]
  }
  set blockage [odb::dbBlockage_create $block {*}$strip]
  $blockage setMaxDensity 50.0
}

# legality
set macros [dict values $roles]
set grid [[ord::get_db] getTech]
set manufacturing_grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < $core_left || [$box xMax] > $core_right || [$box yMin] < $core_bottom || [$box yMax] > $core_top} {
    error "macro_place: $name lies outside the core"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    error "macro_place: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro_place: $name overlaps [$other getName]"
    }
  }
}

foreach role $expected {
  set inst [dict get $roles $role]
  set box [$inst getBBox]
  puts [format "macro_place: %-8s %-50s %-3s %8.3f %8.3f" $role [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
