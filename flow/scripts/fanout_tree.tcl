# Buffer trees for the nets of highest fanout (scan_en and the synchronized
# resets). The resizer strings such a net into a chain of buffers thousands
# of sinks long; here the sinks are split in halves by location until each
# group fits one buffer, and each level of buffers is grouped the same way,
# so the tree is as deep as the logarithm of the fanout.
set fanout_limit 100
set group_size 16
set tree_buffer BUFx4f_ASAP7_75t_L

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {iterm x y} entries in halves across their longer side.
proc split_groups {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

proc build_tree {net} {
  global group_size tree_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tree_buffer]
  set name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[location $iterm]]
    }
  }
  set level 0
  set count 0
  while {[llength $loads] > $group_size} {
    set next {}
    set index 0
    foreach group [split_groups $loads $group_size] {
      set buffer [odb::dbInst_create $block $master "fanout_${level}_${index}_[$net getId]"]
      set branch [odb::dbNet_create $block "fanout_${level}_${index}_[$net getId]"]
      [$buffer findITerm Y] connect $branch
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry iterm load_x load_y
        $iterm disconnect
        $iterm connect $branch
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr count
    }
    set loads $next
    incr level
  }
  foreach entry $loads {
    [lindex $entry 0] connect $net
  }
  puts "fanout_tree: $name, $level levels, $count buffers"
}

# Nets that feed a clock pin are left to the tree builder.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        set clock 1
      }
    }
  }
  if {$loads > $fanout_limit && !$clock} {
    build_tree $net
  }
}
