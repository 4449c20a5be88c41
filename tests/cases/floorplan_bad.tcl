# A placed database spoiled on purpose, for check_floorplan to reject: one
# west-column macro turned back to the drawn orientation, with its pins to the
# die edge, fail_valid moved from the west edge to the north edge, and every
# cell with an SLVT twin swapped to it, the dont_touch spare cells aside.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "floorplan_bad: [$inst getName] turned to R0"
    break
  }
}

set bpin [lindex [[$block findBTerm fail_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 192}] [expr {$x + 12}] [$die yMax]
puts "floorplan_bad: fail_valid moved to the north edge"

# every RVT and LVT cell that has an SLVT twin becomes SLVT
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "floorplan_bad: $swapped cells swapped to SLVT"

write_db $::env(BAD_ODB)
