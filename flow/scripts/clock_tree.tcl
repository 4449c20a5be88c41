source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_slew.tcl

load_design $flow_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L
set tree_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

proc instance_pin {inst pin} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==$pin"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# True when the clock pin of an instance is reached from the port through
# buffers alone, with no clock gate on the way.
proc ungated_clock {inst port} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set iterm [$inst findITerm A]
  }
}

# Follows a chain of single-load buffers from a port to the net that fans out.
proc trunk_end {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
}

# srams off the tree
# The tree builder would give the SRAM clock pins a macro tree of their own,
# clocked well before their registers. They are taken off here and hung on the
# register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# trunks
# Both clocks enter at the north edge and run down the middle of the spine,
# side by side, to a tap at mid-height. The trunk cell is kept off the tree
# builder's list, so it keeps the trunk and builds its tree from the tap.
set die [$block getDieArea]
set spine_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set tap_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set top_y [expr {[$die yMax] / double($dbu) - 10.0}]
set trunk_pitch 44.0
foreach {clock offset} {clk -0.6 axi_clk 0.6} {
  set stops {}
  for {set y $tap_y} {$y < $top_y} {set y [expr {$y + $trunk_pitch}]} {
    lappend stops $y
  }
  set index [llength $stops]
  foreach y $stops {
    incr index -1
    insert_buffer -net $clock -buffer_cell $trunk_cell -location [list [expr {$spine_x + $offset}] $y] \
      -buffer_name ${clock}_trunk_$index -net_name ${clock}_trunk_$index
  }
}

# clock gates
# The RTL instantiates the smallest clock gate, whose output slew reached
# 120 to 210 ps on the wire to its branch's root buffer. Gates with more than
# 16 registers get the x4 size before the tree is built.
set gate_sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICGx1_* $master]} {
    continue
  }
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > 17} {
    $inst swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx4_} $master]]
    incr gate_sized
  }
}
puts "clock_tree: $gate_sized clock gates sized to x4"

# tree
clock_tree_synthesis -buf_list $tree_cell -root_buf $tree_cell -sink_clustering_enable -apply_ndr none
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated branches
# The tree builder balances each clock gate as one sink, and some gated
# branches come out well ahead of the free-running registers. Each branch
# whose registers arrive more than 20 ps early gets delay cells on its gate's
# clock pin until it meets their mean.
proc branch_registers {inst} {
  set found {}
  set front [list [[$inst findITerm GCLK] getNet]]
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
          lappend found $load
        }
      }
    }
    set front $next
  }
  return $found
}
proc registers_mean {registers} {
  set arrivals {}
  foreach register $registers {
    lappend arrivals [get_property [instance_pin $register CLK] arrival_max_rise]
  }
  return [mean $arrivals]
}
set free {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[regexp {^(SDF|DFF)} $master] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated_clock [$driver getInst] clk]} {
      lappend free $inst
    }
  }
}
set free_mean [registers_mean $free]
set gate_delays 0
set late_gates 0
foreach gate $gates {
  if {![ungated_clock $gate clk]} {
    continue
  }
  set registers [branch_registers $gate]
  if {![llength $registers]} {
    continue
  }
  set clock_pin [instance_pin $gate CLK]
  for {set count 0} {$count < 10} {incr count} {
    set shortfall [expr {$free_mean - [registers_mean $registers]}]
    if {$shortfall < 20.0} {
      break
    }
    insert_buffer -load_pins $clock_pin -buffer_cell $delay_cell -buffer_name gate_clock_delay -net_name gate_clock_delay
    incr gate_delays
  }
  if {[registers_mean $registers] > $free_mean + 30.0} {
    incr late_gates
  }
}
puts "clock_tree: free registers at [format %.1f $free_mean] ps, $gate_delays delay cells on gate clocks, $late_gates branches more than 30 ps late"

# clk against axi_clk
# The axi_clk registers sit at the north edge and its tree is far shallower
# than the one of clk, so delay cells go in at its tap until the two mean
# arrivals meet at the slow corner. Paths between the clocks have one clk
# period and see no other margin for skew.
proc clock_mean {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [mean $arrivals]
}
set axi_tap [trunk_end axi_clk]
set axi_tap_driver [[$axi_tap getFirstOutput] getInst]
set location [[$axi_tap_driver getBBox] xMin]
set location [list [expr {$location / double($dbu)}] [expr {[[$axi_tap_driver getBBox] yMin] / double($dbu)}]]
set clk_mean [clock_mean clk]
set axi_added 0
for {set step 0} {$step < 24} {incr step} {
  set gap [expr {$clk_mean - [clock_mean axi_clk]}]
  if {$step == 1} {
    set per_cell [expr {$first_gap - $gap}]
  }
  if {$step == 0} {
    set first_gap $gap
  }
  if {$gap < 8.0} {
    break
  }
  set count 1
  if {$step >= 1 && $per_cell > 1.0} {
    set count [expr {max(1, int(round($gap / $per_cell)) - 1)}]
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [[trunk_end axi_clk] getName] -buffer_cell $delay_cell -location $location \
      -buffer_name axi_clk_delay_$axi_added -net_name axi_clk_delay_$axi_added
    incr axi_added
  }
}
puts "clock_tree: axi_clk tap delayed by $axi_added cells, gap [format %.1f $gap] ps"

# srams on the register tree
# Each SRAM is clocked about 50 ps ahead of the registers that drive its
# inputs, so that their 55 ps of hold is met by the skew rather than by
# buffers. Its clock pin goes to the nearest ungated tree net that arrives
# no later than that, and delay cells on the pin make up the rest.
# registers that drive an instance's inputs, through at most eight levels of logic
proc input_registers {inst} {
  set found {}
  set seen {}
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend front [$iterm getNet]
    }
  }
  for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]]} {
        continue
      }
      dict set seen [$source getName] 1
      if {[regexp {^(SDF|DFF|DLL)} [[$source getMaster] getName]]} {
        lappend found $source
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

set tree_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] && [[$inst findITerm A] getNet] ne "NULL"} {
    if {[ungated_clock $inst clk] && ![string match *_trunk_* [$inst getName]]} {
      lappend tree_buffers $inst
    }
  }
}
puts "clock_tree: [llength $tree_buffers] ungated tree buffers"
set sram_lead 50.0
set sram_report {}
foreach sram $srams {
  set name [$sram getName]
  set arrivals {}
  foreach register [input_registers $sram] {
    lappend arrivals [get_property [instance_pin $register CLK] arrival_max_rise]
  }
  set registers_mean [mean $arrivals]
  set target [expr {$registers_mean - $sram_lead}]
  set pin_box [[$sram findITerm clk] getBBox]
  set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # The latest ungated tree net within reach that arrives no later than the
  # target is taken, nearest first. Run 010's first tree hung two bank 0
  # SRAMs on early nets 90 um away, whose wires gave their clock pins 280 ps
  # of slew and made them 30 to 56 ps late.
  set chosen ""
  foreach radius {30 60 120} {
    foreach inst $tree_buffers {
      set box [$inst getBBox]
      set distance [expr {(abs([$box xMin] - $sram_x) + abs([$box yMin] - $sram_y)) / double($dbu)}]
      if {$distance > $radius} {
        continue
      }
      set arrival [get_property [instance_pin $inst Y] arrival_max_rise]
      if {$arrival <= $target + 15.0 && ($chosen eq "" || $arrival > $chosen_arrival)} {
        set chosen $inst
        set chosen_arrival $arrival
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [[[trunk_end clk] getFirstOutput] getInst]
  }
  set clock_pin [instance_pin $sram clk]
  [$sram findITerm clk] connect [[$chosen findITerm Y] getNet]
  estimate_parasitics -placement
  set delays 0
  while {$delays < 8 && [get_property $clock_pin arrival_max_rise] < $target - 15.0} {
    insert_buffer -load_pins $clock_pin -buffer_cell $delay_cell \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    incr delays
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  lappend sram_report [format "%-52s registers %6.1f sram %6.1f lead %5.1f delay_cells %d" \
    $name $registers_mean $arrival [expr {$registers_mean - $arrival}] $delays]
}
foreach line $sram_report {
  puts "clock_tree: $line"
}

# clock pin slew
# Run 009 left 13 clock pins at 306 ps at the typical corner. Drivers of
# clock pins over the flow's limit are sized up, a step a round.
set slew_rounds 0
for {set round 0} {$round < 4} {incr round} {
  set misses [clock_slew_misses $clock_slew_limit]
  if {![dict size $misses] || ![upsize_clock_drivers $misses]} {
    break
  }
  estimate_parasitics -placement
  incr slew_rounds
}
puts "clock_tree: clock drivers sized up in $slew_rounds rounds, [dict size [clock_slew_misses $clock_slew_limit]] drivers left over the limit"

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# constraints
# The port budgets follow the built tree, so the constraints are read again.
read_constraints $func_sdc
read_constraints $flow_sdc
estimate_parasitics -placement

# clock figures
proc clock_figures {file stage} {
  foreach clock {clk axi_clk} {
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals {}
      foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        lappend arrivals [get_property $pin $property]
      }
      set arrivals [lsort -real $arrivals]
      puts $file [format "%s %s %s registers %d insertion_min %.1f insertion_mean %.1f insertion_max %.1f skew %.1f" \
        $stage $clock $corner [llength $arrivals] [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
      dict set means $clock $corner [mean $arrivals]
    }
  }
  foreach corner {slow fast} {
    puts $file [format "%s clk_to_axi_clk %s mean_skew %.1f" $stage $corner \
      [expr {[dict get $means clk $corner] - [dict get $means axi_clk $corner]}]]
  }
}
set file [open $flow_dir/reports/4_cts_clock.rpt w]
puts $file "axi_clk delay cells $axi_added"
foreach line $sram_report {
  puts $file "sram $line"
}
clock_figures $file tree
clock_slew_report $file tree $clock_slew_limit
write_db $flow_dir/4_cts_tree.odb
report_stage 4_cts_tree

# repair
# The utilization limit counts the macros, which take 41% of the core, so 80
# leaves the standard cells about 66% of the rest.
set before_hold [llength [get_cells -quiet hold*]]
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization 80 -verbose
# The kit's delay cells are among the barred xp cells. Freed for hold repair,
# one of them replaces two or three buffers on a scan link or an SRAM input.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Hold repair stops at 6.5% of the cells in buffers. Beyond that it spent
# most of its time on a few endpoints that it could not mend, which the
# routed-database stage takes up.
if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 80 -max_buffer_percent 6.5 -verbose} message]} {
  puts "clock_tree: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_supplies

# hold buffers
proc hold_chain {iterm} {
  set count 0
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return $count
    }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]]} {
      return $count
    }
    incr count
    set iterm [$inst findITerm A]
  }
}
set sram_hold 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr sram_hold [hold_chain $iterm]
    }
  }
}
set hold_buffers [expr {[llength [get_cells -quiet hold*]] - $before_hold}]
puts $file "hold buffers $hold_buffers, on sram inputs $sram_hold"
clock_figures $file repaired
clock_slew_report $file repaired $clock_slew_limit
close $file

write_db $flow_dir/4_cts.odb
report_stage 4_cts
puts "clock_tree: [exec cat $flow_dir/reports/4_cts_clock.rpt]"
