# Register clock pins that stay over the limit with their driver at its
# largest size get a buffer of their own, next to them, one for each group of
# pins within 20 um of the group's first pin. The SRAM clock pins are left on
# their nets, since a buffer would take from their lead on their registers.
proc split_clock_loads {limit} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict lappend groups [get_full_name $net] $pin
  }
  set split 0
  dict for {net pins} $groups {
    set clusters {}
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i] x0 y0 members
        if {abs($x - $x0) + abs($y - $y0) <= 20.0} {
          lset clusters $i [list $x0 $y0 [concat $members [list [list $pin $x $y]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $x $y [list [list $pin $x $y]]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set load_pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lappend load_pins [lindex $member 0]
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      insert_buffer -load_pins $load_pins -buffer_cell BUFx12_ASAP7_75t_L -location $location \
        -buffer_name clock_split -net_name clock_split
      puts "eco: [llength $load_pins] clock pins of $net on a buffer of their own at $location"
      incr split
    }
  }
  return $split
}
