source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_slew.tcl
source [file dirname [info script]]/hold_mend.tcl
source [file dirname [info script]]/clock_split.tcl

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

proc registers_max {registers} {
  set latest 0.0
  foreach register $registers {
    set latest [expr {max($latest, [get_property [instance_pin $register CLK] arrival_max_rise])}]
  }
  return $latest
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
# The trunk's first stage stands at the clock pin, so that the port drives a
# few microns of wire: in run 016 the pin drove the 60 um to the first stage
# and took 76 ps with 172 ps of slew once routed. Three more stages run down
# the spine to the centre tap height, where the trunk splits into three
# branches of two stages each. The north and south branches are equal in
# length, so their taps arrive together at every corner. The centre branch
# stays at the split and is matched by the branch balancing below. axi_clk
# runs beside clk to the north tap, since all its registers are in the north
# section.
set trunk_stages 4
set branch_stages 2
set pin_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
set first_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]
set trunk_pitch [expr {($first_y - $tap_y(centre)) / ($trunk_stages - 1)}]
foreach {clock offset} {clk -1.2 axi_clk 1.2} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set x [expr {$spine_x + $offset}]
  set net [[$block findBTerm $clock] getNet]
  set net [clock_buffer ${clock}_trunk_0 $trunk_cell $pin_x $first_y $net]
  for {set stage 1} {$stage < $trunk_stages} {incr stage} {
    set y [expr {$first_y - $stage * $trunk_pitch}]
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
  set tap_xy(clk,$section) [list $x $y]
}
set net $split(axi_clk)
set pitch [expr {($tap_y(north) - $tap_y(centre)) / $branch_stages}]
for {set stage 0} {$stage < $branch_stages} {incr stage} {
  set y [expr {$tap_y(centre) + ($stage + 1) * $pitch}]
  set net [clock_buffer axi_clk_north_$stage $trunk_cell [expr {$spine_x + 1.2}] $y $net]
}
set tap(axi_clk,north) $net
set tap_xy(axi_clk,north) [list [expr {$spine_x + 1.2}] $y]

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
# A branch of more than 128 registers hangs on its section's tap directly:
# its own tree is a level deeper than a small branch's, and in run 016 these
# branches (252 to 262 registers) set the latest arrival that every other
# branch was padded up to. The smaller roots reach the tap through buffers
# of their own, each serving up to eight roots that lie next to each other
# in height.
set direct_limit 128
set tap_buffers 0
set tap_buffer_insts {}
set direct_roots 0
dict for {key entries} $section_roots {
  set buffered {}
  foreach entry $entries {
    if {[llength [branch_registers [lindex $entry 0]]] > $direct_limit} {
      set iterm [[lindex $entry 0] findITerm [lindex $entry 1]]
      $iterm disconnect
      $iterm connect $tap($key)
      incr direct_roots
    } else {
      lappend buffered $entry
    }
  }
  set buffered [lsort -real -index 3 $buffered]
  for {set first 0} {$first < [llength $buffered]} {incr first 8} {
    set group [lrange $buffered $first [expr {$first + 7}]]
    set xs [lmap entry $group {lindex $entry 2}]
    set ys [lmap entry $group {lindex $entry 3}]
    set name [string map {, _} $key]_tap_$tap_buffers
    incr tap_buffers
    set net [clock_buffer $name $tree_cell [mean $xs] [mean $ys] $tap($key)]
    lappend tap_buffer_insts [$block findInst $name]
    foreach entry $group {
      set iterm [[lindex $entry 0] findITerm [lindex $entry 1]]
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# tap drivers
# In run 016 the centre tap's last stage drove 25 tap buffers, 91 fF with
# 89 ps of slew, and each tap buffer then took 73 to 91 ps. The last stage
# of each branch is now repeated at the tap, each copy driving up to eight
# of the tap's loads in order of height, all fed by the stage before, so
# that every tap load sees the same two stages.
set tap_copies 0
foreach key [lsort [array names tap]] {
  set net $tap($key)
  set driver [[$net getFirstOutput] getInst]
  set feed [[$driver findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set loads [lsort -real -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  lassign $tap_xy($key) x y
  set tap_nets($key) [list $net]
  for {set group 1} {$group < $groups} {incr group} {
    set name [string map {, _} $key]_copy_$group
    set copy [clock_buffer $name $trunk_cell [expr {$x + 1.2 * $group}] $y $feed]
    lappend tap_nets($key) $copy
    incr tap_copies
    set chunk [expr {([llength $loads] + $groups - 1) / $groups}]
    foreach load [lrange $loads [expr {$group * $chunk}] [expr {($group + 1) * $chunk - 1}]] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy
    }
  }
}
puts "clock_tree: $direct_roots branch roots on their tap, $tap_copies tap drivers repeated"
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

# clock pin slew
# The tree is built to 45 ps at the slow corner on placement estimates,
# under the 50 ps that global routing and the ECO rounds hold the routed
# clock pins to. In run 016 it was built to 70 ps, and the ECO rounds' slew
# repair then resized leaves and split their pins onto buffers of their own,
# which added up to 110 ps on one branch after the tree was balanced. The
# drivers are sized here, before the balancing, a step a round.
set tree_slew_limit 45.0
proc size_clock_drivers {limit what} {
  set rounds 0
  for {set round 0} {$round < 6} {incr round} {
    set misses [clock_slew_misses $limit]
    if {![dict size $misses] || ![upsize_clock_drivers $misses]} {
      break
    }
    estimate_parasitics -placement
    incr rounds
  }
  puts "clock_tree: $what clock drivers sized up in $rounds rounds, [dict size [clock_slew_misses $limit]] drivers left over $limit ps"
}
size_clock_drivers $tree_slew_limit register
# Leaves whose pins stay over the limit at the largest size drive clusters
# that the tree builder spread over up to 90 um along an SRAM's edge (bank
# 0's and bank 3's row write registers). Such a leaf is repeated: each copy
# hangs on the leaf's own input and drives the pins of one stretch of about
# 30 um, at their centre, so the registers keep their depth. A try that gave
# the far pins a buffer of their own behind the leaf put them up to 68 ps
# after the mean (skew 107.7 ps against 78.0).
set leaf_clones [clone_clock_leaves $tree_slew_limit]
estimate_parasitics -placement

# tree buffers
# The tree builder leaves some of its buffers far from their loads: in the
# first builds of this stage bank 0's row write branch had a level-2 buffer
# at (42, 330) whose leaves stood at (19, 249) and (34, 282), and its 104 um
# wire put eight registers 57 ps after the mean. Once the leaves are
# repeated, each of the tree builder's buffers below the branch root moves
# to the centre of its loads, from the leaves up, unless that centre lies on
# a macro. The root stays beside its gate: moving it too put 8 to 13 ps on
# the mean insertion in a first try.
set macro_boxes {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
    [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
}
proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set tree_levels {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_} [$inst getName] -> level]} {
    dict lappend tree_levels $level $inst
  }
}
set relocated 0
set kept 0
foreach level [lsort -integer -decreasing [dict keys $tree_levels]] {
  if {$level == 0} {
    continue
  }
  foreach inst [dict get $tree_levels $level] {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [mean $xs]
    set y [mean $ys]
    if {[on_macro $x $y]} {
      incr kept
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    incr relocated
  }
}
puts "clock_tree: $relocated tree buffers moved to the centre of their loads, $kept kept off the macros"
estimate_parasitics -placement
size_clock_drivers $tree_slew_limit "repeated leaf"
puts "clock_tree: $leaf_clones leaf copies added, [dict size [clock_slew_misses $tree_slew_limit]] drivers left over $tree_slew_limit ps"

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
# within about one delay cell and the local skew of its tree. A first try
# with BUFx4 alone and 15 ps left the branches 25 ps apart (440 to 465 ps)
# and 585 delay cells, against 543 with BUFx2 for the last step.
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
# A branch whose own tree is spread wide has registers well after its
# mean: in the first builds of this stage bank 0's row write branch (72
# registers over about 100 um beside its macros) took a delay cell for its
# mean and put 12 registers 42 ps after the mean of the whole clock. No
# cell goes in where it would put a register more than 25 ps after the
# latest branch mean (a BUFx4 counted as 30 ps, a BUFx2 as 20 ps).
set register_ceiling 25.0

# The roots on one tap buffer are small branches of about the same depth.
# What the latest of them lacks by more than 40 ps goes in front of the tap
# buffer, in BUFx4 cells that its roots share, and only the rest goes in
# front of each root. In the first builds of this stage every root took its
# own cells, 543 to 621 of them, which switch every cycle.
set shared_cells 0
foreach buffer $tap_buffer_insts {
  set members {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $branch_means $name]} {
      lappend members [lindex [dict get $branch_means $name] 1]
    }
  }
  if {![llength $members]} {
    continue
  }
  set input [instance_pin $buffer A]
  set location [center $buffer]
  set count 0
  while {$count < 16} {
    set group_latest [tcl::mathfunc::max {*}[lmap registers $members {registers_mean $registers}]]
    set group_max [tcl::mathfunc::max {*}[lmap registers $members {registers_max $registers}]]
    if {$latest - $group_latest <= 40.0 || $group_max + 30.0 > $latest + $register_ceiling} {
      break
    }
    insert_buffer -load_pins $input -buffer_cell $delay_cell -location $location \
      -buffer_name tap_delay -net_name tap_delay
    incr count
  }
  incr shared_cells $count
  puts $file [format "tap_buffer %-24s roots %d shared_delay_cells %d" [$buffer getName] [llength $members] $count]
}
puts "clock_tree: $shared_cells delay cells shared in front of tap buffers"

set delay_cells 0
foreach name [lsort [dict keys $branch_means]] {
  lassign [dict get $branch_means $name] root registers branch_mean
  set branch_mean [registers_mean $registers]
  set input [instance_pin $root [expr {[is_gate $root] ? "CLK" : "A"}]]
  set location [center $root]
  set before $branch_mean
  set count 0
  while {$count < 16 && $latest - $branch_mean > 12.0} {
    set cell [expr {$latest - $branch_mean > 40.0 ? $delay_cell : $fine_delay_cell}]
    set step [expr {$cell eq $delay_cell ? 30.0 : 20.0}]
    if {[registers_max $registers] + $step > $latest + $register_ceiling} {
      break
    }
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
  # The tap driver that still stands at its tap, with the fewest loads. The
  # leaf repetition above can move a tap driver to the centre of its loads:
  # in run 018 gen_cluster[1]'s driver hung on a centre tap driver that
  # stood 57 um north of the tap, and its lead came out 21 ps.
  lassign $tap_xy(clk,$section) tap_x tap_y_section
  set feed ""
  set feed_distance 0.0
  foreach candidate $tap_nets(clk,$section) {
    lassign [center [[$candidate getFirstOutput] getInst]] x y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y_section)}]
    if {$feed eq "" || $distance < $feed_distance - 5.0 ||
        ($distance < $feed_distance + 5.0 && [llength [$candidate getITerms]] < [llength [$feed getITerms]])} {
      set feed $candidate
      set feed_distance $distance
    }
  }
  set net [clock_buffer sram_clock_driver_$sram_index $sram_driver_cell $driver_x $pin_y $feed]
  [$sram findITerm clk] connect $net
  set driver_input [instance_pin [$block findInst sram_clock_driver_$sram_index] A]
  incr sram_index
  set clock_pin [instance_pin $sram clk]
  # The new nets get their parasitics before each reading: in run 018 the
  # arrivals read here without them were 28 ps early at gen_cluster[1].
  estimate_parasitics -placement
  set delays 0
  while {$delays < 12 && [get_property $clock_pin arrival_max_rise] < $target - 10.0} {
    set cell [expr {$target - [get_property $clock_pin arrival_max_rise] > 40.0 ? $delay_cell : $fine_delay_cell}]
    insert_buffer -load_pins $driver_input -buffer_cell $cell -location [list $driver_x $pin_y] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
    incr delays
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  puts $file [format "sram %-52s section %-6s registers %6.1f sram %6.1f lead %5.1f delay_cells %d feed %s at %.1f um from its tap" \
    $name $section $registers_mean $arrival [expr {$registers_mean - $arrival}] $delays [$feed getName] $feed_distance]
}

# clock pin slew
# After the SRAM drivers, their pins are held to the same limit.
size_clock_drivers $tree_slew_limit sram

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
