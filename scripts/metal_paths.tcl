# The paths of a metal-only change: for each spare cell that the change
# uses (METAL_SPARES, the change's record), the worst setup path through its
# output at the slow corner and the worst hold path at the fast corner, each
# in full with input pins, from the final layout and its parasitics
# (METAL_ODB, METAL_SPEF). metal_paths.py reads the report and gives each
# spare cell's delay and the wire after it, which the specification's
# estimates of a fix (design review, DR-35 and DR-39) are compared with.
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_design $::env(METAL_ODB)
read_parasitics $::env(METAL_SPEF)

set cells {}
set file [open $::env(METAL_SPARES)]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lappend cells [lindex $line 2]
}
close $file
if {![llength $cells]} {
  error "metal_paths: no spare cell in $::env(METAL_SPARES)"
}

sta::redirect_file_begin $::env(METAL_PATHS)
foreach cell $cells {
  set pins [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  if {![llength $pins]} {
    error "metal_paths: $cell has no output pin"
  }
  foreach {corner delay} {slow max fast min} {
    puts "==== $cell $corner $delay"
    report_checks -scenes $corner -path_delay $delay -through $pins -format full -fields {input_pin} -digits 1
  }
}
sta::redirect_file_end
