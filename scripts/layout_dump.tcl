# writes the die, the macros and every placed cell of a database as text, one
# box a line, for scripts/layout_picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_TXT) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {$class in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set unit [lindex [split $name "./"] 0]
  if {[$master isBlock]} {
    set kind macro
  } else {
    set kind cell
  }
  puts $out "$kind $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

# cells to mark (PICTURE_MARK: a metal-only change's record of gates, the
# spare cell in the third column)
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set file [open $::env(PICTURE_MARK)]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set inst [$block findInst [lindex $line 2]]
    if {$inst eq "NULL"} {
      error "layout_dump: no cell [lindex $line 2] to mark"
    }
    set box [$inst getBBox]
    puts $out "mark [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  close $file
}

foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$term getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
close $out
