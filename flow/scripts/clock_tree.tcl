source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_slew.tcl
source [file dirname [info script]]/hold_mend.tcl

load_design $flow_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L
set tree_cell BUFx12_ASAP7_75t_L
set root_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set fine_delay_cell BUFx2_ASAP7_75t_L
set sram_driver_cell BUFx6f_ASAP7_75t_L

proc instance_pin {inst pin} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==$pin"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# a placed cell whose input A is on net $in, with a new net on its output Y
proc clock_buffer {name master x y in} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
  return $out
}

# registers of a branch root's output net, through the tree's buffers
proc branch_registers {root} {
  set found {}
  set pin [expr {[is_gate $root] ? "GCLK" : "Y"}]
  set front [list [[$root findITerm $pin] getNet]]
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
        if {[string match BUF* [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[is_register $load]} {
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

# srams off the tree
# Each SRAM gets a driver of its own at its section's tap once the register
# trees are built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# sections
# The counter banks 0 and 1 form the north section, banks 2 and 3 the south
# one, and the list macros with the classifier and solver the centre. Each
# section has a tap on the spine at its middle height.
set core [$block getCoreArea]
set north_bottom [expr {[$core yMax] / double($dbu)}]
set south_top [expr {[$core yMin] / double($dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  if {[regexp {u_bank[01]\.} [$inst getName]]} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  } elseif {[regexp {u_bank[23]\.} [$inst getName]]} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
}
set spine_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set tap_y(north) [expr {($north_bottom + [$core yMax] / double($dbu)) / 2.0}]
set tap_y(south) [expr {([$core yMin] / double($dbu) + $south_top) / 2.0}]
set tap_y(centre) [expr {($tap_y(north) + $tap_y(south)) / 2.0}]
puts [format "clock_tree: sections south below %.1f um, north above %.1f um, taps at %.1f, %.1f and %.1f um" \
  $south_top $north_bottom $tap_y(south) $tap_y(centre) $tap_y(north)]

proc section_of {y} {
  global north_bottom south_top
  if {$y >= $north_bottom} {
    return north
  }
  if {$y < $south_top} {
    return south
  }
  return centre
}

# clock loads
# Every load of a clock port is a clock gate or a register. A gate belongs to
# the section that holds most of its registers, a free register to the one
# that holds it.
foreach clock {clk axi_clk} {
  set gates($clock) {}
  set free($clock) {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend gates($clock) $inst
    } elseif {[is_register $inst]} {
      lappend free($clock) $iterm
    } else {
      error "clock_tree: unexpected load [$inst getName] on $clock"
    }
  }
}

# clock gates
# The RTL instantiates the smallest clock gate. Gates with more than 16
# registers get the x4 size, which drives their branch root with a short
# edge.
set gate_sized 0
foreach clock {clk axi_clk} {
  foreach inst $gates($clock) {
    set master [[$inst getMaster] getName]
    if {[string match ICGx1_* $master] && [llength [branch_registers $inst]] > 16} {
      $inst swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx4_} $master]]
      incr gate_sized
    }
  }
}
puts "clock_tree: $gate_sized clock gates sized to x4"

# trunk
# From the north pin the trunk runs down the spine to the centre tap height,
# where it splits into three branches of three stages each. The north and
# south branches are equal in length, so their taps arrive together at every
# corner. The centre branch stays at the split and is matched by the branch
# balancing below. axi_clk runs beside clk to the north tap, since all its
# registers are in the north section.
set trunk_stages 3
set branch_stages 2
set pin_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
set trunk_pitch [expr {($pin_y - $tap_y(centre)) / $trunk_stages}]
foreach {clock offset} {clk -1.2 axi_clk 1.2} {
  set x [expr {$spine_x + $offset}]
  set net [[$block findBTerm $clock] getNet]
  for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set y [expr {$pin_y - ($stage + 1) * $trunk_pitch}]
    set net [clock_buffer ${clock}_trunk_$stage $trunk_cell $x $y $net]
  }
  set split($clock) $net
}
foreach section {north centre south} {
  set net $split(clk)
  set pitch [expr {($tap_y($section) - $tap_y(centre)) / $branch_stages}]
  for {set stage 0} {$stage < $branch_stages} {incr stage} {
    set y [expr {$tap_y(centre) + ($stage + 1) * $pitch}]
    set x [expr {$spine_x - 1.2 + ($section eq "centre" ? 2.4 * ($stage + 1) : 0.0)}]
    set net [clock_buffer clk_${section}_$stage $trunk_cell $x $y $net]
  }
  set tap(clk,$section) $net
}
set net $split(axi_clk)
set pitch [expr {($tap_y(north) - $tap_y(centre)) / $branch_stages}]
for {set stage 0} {$stage < $branch_stages} {incr stage} {
  set y [expr {$tap_y(centre) + ($stage + 1) * $pitch}]
  set net [clock_buffer axi_clk_north_$stage $trunk_cell [expr {$spine_x + 1.2}] $y $net]
}
set tap(axi_clk,north) $net

# branch roots
# Every clock gate moves to the centre of its registers, the root of its
# branch. The free registers of each unit in a section get a root buffer of
# their own at their centre, so every branch starts with one cell and a tree
# of its own.
set roots {}
set section_roots {}
foreach clock {clk axi_clk} {
  foreach inst $gates($clock) {
    set xs {}
    set ys {}
    foreach register [branch_registers $inst] {
      lassign [center $register] x y
      lappend xs $x
      lappend ys $y
    }
    set x [mean $xs]
    set y [mean $ys]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set section [expr {$clock eq "axi_clk" ? "north" : [section_of $y]}]
    lappend roots $inst
    dict lappend section_roots $clock,$section [list $inst CLK $x $y]
  }
  set groups {}
  foreach iterm $free($clock) {
    set inst [$iterm getInst]
    set y [lindex [center $inst] 1]
    set section [expr {$clock eq "axi_clk" ? "north" : [section_of $y]}]
    dict lappend groups [list $section [unit_of [$inst getName]]] $iterm
  }
  set index 0
  foreach key [lsort [dict keys $groups]] {
    set iterms [dict get $groups $key]
    set section [lindex $key 0]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set name ${clock}_free_$index
    incr index
    set net [clock_buffer $name $root_cell [mean $xs] [mean $ys] $tap($clock,$section)]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    set inst [$block findInst $name]
    lappend roots $inst
    dict lappend section_roots $clock,$section [list $inst A [mean $xs] [mean $ys]]
  }
}

# tap buffers
# A tap drives its section's roots through buffers of its own, each serving
# up to eight roots that lie next to each other in height, so that no tap
# net carries more than a few pins.
set tap_buffers 0
dict for {key entries} $section_roots {
  set entries [lsort -real -index 3 $entries]
  for {set first 0} {$first < [llength $entries]} {incr first 8} {
    set group [lrange $entries $first [expr {$first + 7}]]
    set xs [lmap entry $group {lindex $entry 2}]
    set ys [lmap entry $group {lindex $entry 3}]
    set name [string map {, _} $key]_tap_$tap_buffers
    incr tap_buffers
    set net [clock_buffer $name $tree_cell [mean $xs] [mean $ys] $tap($key)]
    foreach entry $group {
      set iterm [[lindex $entry 0] findITerm [lindex $entry 1]]
      $iterm disconnect
      $iterm connect $net
    }
  }
}
set branch_nets {}
foreach root $roots {
  lappend branch_nets [[$root findITerm [expr {[is_gate $root] ? "GCLK" : "Y"}]] getNet]
}
puts "clock_tree: [llength $roots] branch roots on $tap_buffers tap buffers"

# local trees
# Each branch gets a tree of its own from its root at the tap. The trunk and
# tap nets are left out, so they keep their cells.
clock_tree_synthesis -clk_nets [join [lmap net $branch_nets {$net getName}] " "] -buf_list $tree_cell -root_buf $tree_cell \
  -sink_clustering_enable -apply_ndr none
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps
set file [open $flow_dir/reports/4_cts_clock.rpt w]
foreach name [array names tap] {
  set driver [[$tap($name) getFirstOutput] getInst]
  set pin [instance_pin $driver Y]
  puts $file [format "tap %-14s slow %6.1f fast %6.1f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# branch balancing
# Branches differ in size and so in depth. Each branch whose registers
# arrive more than 12 ps ahead of the latest branch gets delay cells at its
# root's clock input until it meets that branch, which keeps every register
# within about one delay cell and the local skew of its tree.
set branch_means {}
foreach root $roots {
  set registers [branch_registers $root]
  if {![llength $registers]} {
    continue
  }
  dict set branch_means [$root getName] [list $root $registers [registers_mean $registers]]
}
set latest 0.0
dict for {name entry} $branch_means {
  set latest [expr {max($latest, [lindex $entry 2])}]
}
set delay_cells 0
foreach name [lsort [dict keys $branch_means]] {
  lassign [dict get $branch_means $name] root registers branch_mean
  set input [instance_pin $root [expr {[is_gate $root] ? "CLK" : "A"}]]
  set location [center $root]
  set before $branch_mean
  set count 0
  while {$count < 16 && $latest - $branch_mean > 12.0} {
    set cell [expr {$latest - $branch_mean > 40.0 ? $delay_cell : $fine_delay_cell}]
    insert_buffer -load_pins $input -buffer_cell $cell -location $location \
      -buffer_name branch_delay -net_name branch_delay
    incr count
    set branch_mean [registers_mean $registers]
  }
  incr delay_cells $count
  puts $file [format "branch %-64s registers %4d mean %6.1f balanced %6.1f delay_cells %d" \
    $name [llength $registers] $before $branch_mean $count]
}
puts "clock_tree: latest branch at [format %.1f $latest] ps, $delay_cells delay cells on branch roots"

# srams
# Each SRAM is clocked about 50 ps ahead of the registers that drive its
# inputs, so that its 55 ps of input hold is met by skew rather than buffers
# (DR-11). Its own driver stands at its clock pin and hangs on its section's
# tap, with delay cells beside it to set the lead.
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
      if {[is_register $source]} {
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

set sram_lead 50.0
set sram_index 0
foreach sram $srams {
  set name [$sram getName]
  set registers_mean [registers_mean [input_registers $sram]]
  set target [expr {$registers_mean - $sram_lead}]
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set section [section_of $pin_y]
  # the driver stands a little inside the spine from the pin, off the macro's halo
  set driver_x [expr {$pin_x < $spine_x ? $pin_x + 2.0 : $pin_x - 2.5}]
  set net [clock_buffer sram_clock_driver_$sram_index $sram_driver_cell $driver_x $pin_y $tap(clk,$section)]
  [$sram findITerm clk] connect $net
  set driver_input [instance_pin [$block findInst sram_clock_driver_$sram_index] A]
  incr sram_index
  set clock_pin [instance_pin $sram clk]
  set delays 0
  while {$delays < 12 && [get_property $clock_pin arrival_max_rise] < $target - 10.0} {
    set cell [expr {$target - [get_property $clock_pin arrival_max_rise] > 40.0 ? $delay_cell : $fine_delay_cell}]
    insert_buffer -load_pins $driver_input -buffer_cell $cell -location [list $driver_x $pin_y] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    incr delays
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  puts $file [format "sram %-52s section %-6s registers %6.1f sram %6.1f lead %5.1f delay_cells %d" \
    $name $section $registers_mean $arrival [expr {$registers_mean - $arrival}] $delays]
}

# clock pin slew
# Drivers of clock pins over the flow's limit are sized up, a step a round.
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
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend arrivals [get_property $pin $property]
        }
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
clock_figures $file tree
clock_slew_report $file tree $clock_slew_limit
flush $file
write_db $flow_dir/4_cts_tree.odb
report_stage 4_cts_tree

# repair
# The utilization limit counts the macros, which take 41% of the core, so 80
# leaves the standard cells about 66% of the rest. Hold repair has no buffer
# cap: a repair that stops fails the stage.
set before_hold [llength [get_cells -quiet hold*]]
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization 80 -verbose
# The kit's delay cells are among the barred xp cells. Freed for hold repair,
# one of them replaces two or three buffers on a scan link or an SRAM input.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_utilization 80 -verbose
check_hold 4_cts 5.0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# No optimize_mirroring here. Two builds of run 016 from the same tree, with
# the same wire length before it, came out of it with one cell turned
# differently (17,737 and 17,738 cells mirrored), as runs 013 and 015 did.
detailed_placement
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
