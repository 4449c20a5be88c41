# A leaf buffer whose clock pins stay over the limit at its largest size
# drives pins spread along an SRAM's edge. It is repeated: each copy hangs
# on the leaf's own input and drives the pins of one stretch of about 30 um,
# at their centre, and the leaf moves to the centre of the first stretch, so
# the registers keep their depth in the tree. Returns the number of copies.
proc clone_clock_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  set distribution {}
  foreach net [clock_distribution_nets] {
    dict set distribution [$net getName] 1
  }
  dict for {name slew} [clock_slew_misses $limit] {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set feed [[$leaf findITerm A] getNet]
    set out [[$leaf findITerm Y] getNet]
    set sinks {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set sinks [lsort -real -index 2 $sinks]
    set span [expr {[lindex $sinks end 2] - [lindex $sinks 0 2]}]
    set groups [expr {min([llength $sinks], max(2, int(ceil($span / 30.0))))}]
    set chunk [expr {([llength $sinks] + $groups - 1) / $groups}]
    set master [$leaf getMaster]
    # Copies take the next free number: an ECO round can repeat a leaf that
    # the tree stage repeated before, and in run 019 the base's first round
    # stopped on a copy's name that the tree stage had taken.
    set index 1
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $chunk}] [expr {($group + 1) * $chunk - 1}]]
      if {![llength $members]} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach member $members {
        set x [expr {$x + [lindex $member 1] / [llength $members]}]
        set y [expr {$y + [lindex $member 2] / [llength $members]}]
      }
      set location [list [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]]
      # A tap driver and its copies stay at their tap, one beside the other,
      # so that every tap load keeps the same two stages.
      if {[dict exists $distribution [$out getName]]} {
        lassign [$leaf getLocation] x0 y0
        set location [list [expr {$x0 + round(1.2 * $dbu) * $group}] $y0]
      }
      if {$group == 0} {
        if {![dict exists $distribution [$out getName]]} {
          $leaf setLocation {*}$location
        }
        continue
      }
      while {[$block findInst ${name}_copy_$index] ne "NULL" || [$block findNet ${name}_copy_${index}_net] ne "NULL"} {
        incr index
      }
      set copy [odb::dbInst_create $block $master ${name}_copy_$index]
      $copy setLocation {*}$location
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_copy_${index}_net]
      incr index
      $net setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm Y] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    puts [format "clock_split: leaf %s at %.1f ps drives %d pins over %.1f um, repeated in %d" $name $slew [llength $sinks] $span $groups]
  }
  return $clones
}

# Register clock pins that stay over the limit with their driver at its
# largest size and its pins repeated get a buffer of their own, next to them, one for each group of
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
