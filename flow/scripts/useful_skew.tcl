# clock gate that drives a register's clock pin through buffers, or "" for
# a register on an ungated branch
proc register_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return $source
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$source findITerm A]
  }
}

# registers on a clock gate's branch, through the branch's buffers
proc gate_registers {gate} {
  set found {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
          lappend found [get_cells [$load getName]]
        }
      }
    }
    set front $next
  }
  return $found
}

# worst slack of the paths that find_timing_paths picks with these options, in ps
proc worst_slack {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# delay of a buffer at the fast corner, which gives every arc its least delay
proc cell_delay {name} {
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  return [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
}

# largest delay at the fast corner of the delay cells that already clock a
# gate alone, or "" where there are none
proc gate_cell_delay {delay_cell} {
  set largest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $delay_cell} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $loads] != 1 || ![string match ICG* [lindex $loads 0]]} {
      continue
    }
    set delay [cell_delay [$inst getName]]
    if {$largest eq "" || $delay > $largest} {
      set largest $delay
    }
  }
  return $largest
}

# One delay cell goes on the clock pin of each gate whose registers capture a
# setup endpoint under the margin and launch no path with less than the spare,
# where the hold slack at the fast corner into those registers exceeds the
# cell's delay there plus the hold margin. That delay is read on the cells
# that already clock a gate, because a cell put in and taken out again leaves
# its clock net without the extracted parasitics. Once in place, the cell is
# taken out again unless the endpoint gains the gain and hold keeps the margin.
proc useful_skew {stage margin spare hold_margin gain delay_cell} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  set gates {}
  set ungated 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set gate [register_gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    if {$gate eq ""} {
      incr ungated
      continue
    }
    set name [$gate getName]
    if {![dict exists $gates $name] || $slack < [lindex [dict get $gates $name] 2]} {
      dict set gates $name [list $gate $pin $slack]
    }
  }
  set reference [gate_cell_delay $delay_cell]
  if {$reference eq ""} {
    puts "$stage: useful skew: no $delay_cell clocks a gate, so the cell is timed in place only"
  } else {
    puts [format "%s: useful skew: %s clocks a gate with up to %.1f ps at the fast corner" $stage $delay_cell $reference]
  }

  set kept 0
  dict for {name entry} $gates {
    lassign $entry gate endpoint
    set registers [gate_registers $gate]
    set launch [worst_slack -path_delay max -from $registers]
    set setup_before [get_property $endpoint slack_max]
    set hold_before [worst_slack -path_delay min -scenes fast -to $registers]
    set line [format "%s: useful skew: %s endpoint %s" $stage $name [get_full_name $endpoint]]
    if {$launch < $spare} {
      puts [format "%s setup %.1f ps, hold at fast %.1f ps, left alone, its registers launch a path with %.1f ps" \
        $line $setup_before $hold_before $launch]
      continue
    }
    if {$reference ne "" && $hold_before <= $reference + $hold_margin} {
      puts [format "%s setup %.1f ps, hold at fast %.1f ps, left alone, no room for %.1f ps" \
        $line $setup_before $hold_before [expr {$reference + $hold_margin}]]
      continue
    }

    set clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==CLK"]
    set box [$gate getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    set cell [get_full_name [insert_buffer -load_pins $clock_pin -buffer_cell $delay_cell -location $location \
      -buffer_name useful_skew -net_name useful_skew]]
    set delay [cell_delay $cell]
    set setup_after [get_property $endpoint slack_max]
    set hold_after [worst_slack -path_delay min -scenes fast -to $registers]
    if {$hold_before > $delay + $hold_margin && $hold_after >= $hold_margin && $setup_after >= $setup_before + $gain} {
      set verdict kept
      incr kept
    } else {
      remove_buffers $cell
      if {[$block findInst $cell] ne "NULL"} {
        error "$stage: useful skew: $cell on $name could not be removed"
      }
      set verdict removed
    }
    puts [format "%s setup %.1f -> %.1f ps, hold at fast %.1f -> %.1f ps, cell %.1f ps at fast, %s" \
      $line $setup_before $setup_after $hold_before $hold_after $delay $verdict]
  }
  puts "$stage: useful skew: [llength $paths] endpoints under [format %.0f $margin] ps, $ungated on ungated branches, [dict size $gates] clock gates, $kept delay cells kept"
  return $kept
}
