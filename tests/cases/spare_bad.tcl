# A placed database spoiled on purpose, for the spare cell checks to reject:
# the group spare_g05 removed whole, and one cell of spare_g10 moved by four
# sites.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set removed 0
[$block findNet spare_g05_low] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_g05_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spare_bad: $removed cells of spare_g05 removed"

set inst [$block findInst spare_g10_nand2_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 4 * 54}] $y
$inst setPlacementStatus FIRM
puts "spare_bad: spare_g10_nand2_0 moved by four sites"

write_db $::env(BAD_ODB)
