# The core reset synchronizer clears every unit and gates the ready and valid
# outputs on both long edges, so its flops are fixed at the centre of the
# spine, at mid-height. The axi_clk synchronizer stays with the AXI4-Lite
# slave in the north band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set targets [list \
  *core_reset_sync* [list $centre_x [expr {([$die yMin] + [$die yMax]) / 2}]] \
  *axi_reset_sync* [list $centre_x [expr {[$core yMax] - [[odb::dbIntProperty_find $block flow_north_band] getValue] / 2}]]]

# The first free site at or east of a point, in the row that holds it.
proc free_site {x y width} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    while {$left + $width <= [$box xMax]} {
      set clear 1
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        set other [$inst getBBox]
        if {[$other xMin] < $left + $width && $left < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
          set clear 0
          set left [expr {[$box xMin] + (([$other xMax] - [$box xMin] + $site - 1) / $site) * $site}]
          break
        }
      }
      if {$clear} {
        return [list $left [$box yMin] [$row getOrient]]
      }
    }
  }
  error "sync_place: no free site near [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]"
}

foreach {pattern target} $targets {
  lassign $target x y
  set placed 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [free_site $x $y [[$inst getMaster] getWidth]] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    puts [format "sync_place: %s at %.3f %.3f" [$inst getName] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
    incr placed
  }
  if {!$placed} {
    error "sync_place: no instance matches $pattern"
  }
}
