# usage: tclsh scripts/crossing_window.tcl REPORT CORNER_FILE...
# Each corner file holds the four lines of scripts/crossing_slack.tcl. An
# axi_clk that arrives at its pin d ps after clk takes d from the hold slack
# of clk to axi_clk and from the setup slack of axi_clk to clk, and gives it
# to the other two, so the window is bounded by those slacks at every corner.

if {$argc < 2} {
  puts "usage: crossing_window.tcl REPORT CORNER_FILE..."
  exit 1
}
set failures 0
set late ""
set early ""
set output [open [lindex $argv 0] w]
foreach file [lrange $argv 1 end] {
  set lines {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lappend lines $line
  }
  close $channel
  set found {}
  foreach line $lines {
    if {![regexp {^(\S+) (clk|axi_clk) (clk|axi_clk) (setup|hold) (-?[0-9]+\.[0-9]) (\S+) (\S+)$} $line -> corner from to check slack]} {
      puts "crossing_window: $file: unparsed line: $line"
      incr failures
      continue
    }
    # no slack between these clocks can exceed the axi_clk period
    if {abs($slack) > 2352.0} {
      puts "crossing_window: $file: slack out of range: $line"
      incr failures
      continue
    }
    dict set found "$from $to $check" $slack
    puts $output $line
  }
  foreach key {{clk axi_clk setup} {clk axi_clk hold} {axi_clk clk setup} {axi_clk clk hold}} {
    if {![dict exists $found $key]} {
      puts "crossing_window: $file: no line for $key"
      incr failures
    }
  }
  if {$failures} {
    continue
  }
  set corner_late [expr {min([dict get $found {clk axi_clk hold}], [dict get $found {axi_clk clk setup}])}]
  set corner_early [expr {min([dict get $found {clk axi_clk setup}], [dict get $found {axi_clk clk hold}])}]
  puts $output [format "%s axi_clk may arrive up to %.1f ps after and %.1f ps before clk" $corner $corner_late $corner_early]
  set late [expr {$late eq "" ? $corner_late : min($late, $corner_late)}]
  set early [expr {$early eq "" ? $corner_early : min($early, $corner_early)}]
}
if {$failures} {
  close $output
  exit 1
}
set line [format "window: axi_clk at its pin from %.1f ps before to %.1f ps after clk" $early $late]
puts $output $line
puts "crossing_window: $line"
close $output
if {$late < 0 || $early < 0} {
  puts "crossing_window: a slack between the clocks is negative"
  exit 1
}
