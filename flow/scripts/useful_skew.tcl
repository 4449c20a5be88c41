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

# worst setup slack of the paths that a set of registers launches, in ps
proc launch_slack {registers} {
  set paths [find_timing_paths -path_delay max -from $registers -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One delay cell goes on the clock pin of each gate whose registers capture a
# setup endpoint under the margin and launch no path with less than the spare.
proc useful_skew {stage margin spare delay_cell} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  set gates {}
  set ungated 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set gate [register_gate $inst]
    if {$gate eq ""} {
      incr ungated
      continue
    }
    dict set gates [$gate getName] $gate
  }
  set inserted 0
  dict for {name gate} $gates {
    set registers [gate_registers $gate]
    set before [launch_slack $registers]
    if {$before < $spare} {
      puts [format "%s: useful skew: %s left alone, its registers launch a path with %.1f ps" $stage $name $before]
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==CLK"]
    set box [$gate getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    insert_buffer -load_pins $clock_pin -buffer_cell $delay_cell -location $location \
      -buffer_name useful_skew -net_name useful_skew
    incr inserted
    puts [format "%s: useful skew: delay cell on %s (%d registers), launch slack %.1f ps before, %.1f ps after" \
      $stage $name [llength $registers] $before [launch_slack $registers]]
  }
  puts "$stage: useful skew: [llength $paths] endpoints under [format %.0f $margin] ps, $ungated on ungated branches, [dict size $gates] clock gates, $inserted delay cells"
  return $inserted
}
