# usage: CHECK_ODB=build/flow/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# targets
# the revision's utilization in the frozen outline (CHECK_UTILIZATION), and
# the setting that sized the outline (CHECK_SIZING)
set target_utilization 0.52
if {[info exists ::env(CHECK_UTILIZATION)]} {
  set target_utilization [expr {$::env(CHECK_UTILIZATION) / 100.0}]
}
set sizing_utilization 51
if {[info exists ::env(CHECK_SIZING)]} {
  set sizing_utilization $::env(CHECK_SIZING)
}
set utilization_tolerance 0.01
set target_aspect_ratio 5.0
set aspect_tolerance 0.05
set halo 1.08
set strip_density 50.0
set strip_limit 65.0
set min_spine 18.0
set chain_count 8
set top_signal_layer M7
set west_ports {fail_* mrf_*}
set east_ports {sol_*}

if {![info exists ::env(CHECK_ODB)]} {
  puts "check_floorplan: set CHECK_ODB to the placed database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc property {name} {
  global block
  foreach kind {Double Int} {
    set found [odb::db${kind}Property_find $block $name]
    if {$found ne "NULL"} {
      return [$found getValue]
    }
  }
  fail "the database has no $name setting"
  return 0
}

# settings
foreach {name value} [list CORE_UTILIZATION $sizing_utilization CORE_ASPECT_RATIO $target_aspect_ratio] {
  if {[info exists ::env($name)] && abs($::env($name) - $value) > 1e-6} {
    fail "flow setting $name is $::env($name), the target is $value"
  }
}

# utilization
# Standard-cell area of the scan-inserted netlist over the core less the
# macros, as the outline was sized. The placed or routed figure, with buffers
# and taps but without fill, is printed beside it.
set macros {}
set cells {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
    set placed_area [expr {$placed_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
set cell_area [property flow_cell_area_um2]
set utilization [expr {$cell_area / $free_area}]
set message [format "utilization %.2f%% (target %.0f%% +-%.0f), placed %.2f%%" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $placed_area / $free_area}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail $message
} else {
  pass $message
}

set aspect [expr {double([$core dy]) / [$core dx]}]
set message [format "core %.2f x %.2f um, height to width %.2f (target %.1f)" [um [$core dx]] [um [$core dy]] $aspect $target_aspect_ratio]
if {abs($aspect - $target_aspect_ratio) > $aspect_tolerance} {
  fail $message
} else {
  pass $message
}

# macros
# West-column macros are mirrored so their pins face the spine, east-column
# macros keep the drawn orientation, and each column is flush with its core
# edge.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set columns {west {} east {}}
set before $failures
if {[llength $macros] != 14} {
  fail "[llength $macros] macros, expected 14"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {([$box xMin] + [$box xMax]) / 2 < $middle} {
    dict lappend columns west $inst
    if {[$inst getOrient] ne "MY" || [$box xMin] != [$core xMin]} {
      fail "$name in the west column is [$inst getOrient] at x [um [$box xMin]], expected MY at the core edge"
    }
  } else {
    dict lappend columns east $inst
    if {[$inst getOrient] ne "R0" || [$box xMax] != [$core xMax]} {
      fail "$name in the east column is [$inst getOrient] ending at x [um [$box xMax]], expected R0 at the core edge"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], expected fixed"
  }
}
set narrowest ""
foreach west [dict get $columns west] {
  set west_box [$west getBBox]
  foreach east [dict get $columns east] {
    set east_box [$east getBBox]
    if {[$west_box yMin] < [$east_box yMax] && [$east_box yMin] < [$west_box yMax]} {
      set spine [um [expr {[$east_box xMin] - [$west_box xMax]}]]
      if {$narrowest eq "" || $spine < $narrowest} {
        set narrowest $spine
      }
      if {$spine < $min_spine} {
        fail [format "spine %.2f um between %s and %s, at least %.0f" $spine [$west getName] [$east getName] $min_spine]
      }
    }
  }
}
if {$failures == $before} {
  pass [format "macros: %d west mirrored, %d east as drawn, narrowest spine %.2f um" \
    [llength [dict get $columns west]] [llength [dict get $columns east]] $narrowest]
}

# keep-outs
# No row, and no legalized cell, stands within the halo of a macro. Each
# macro's pin edge has its half-density strip, left mostly free for the hold
# buffers of the tree stage.
set halo_dbu [expr {round($halo * $dbu)}]
set legal 1
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  dict set row_origin [$row_box yMin] [$row_box xMin]
}
foreach cell $cells {
  set box [$cell getBBox]
  if {![dict exists $row_origin [$box yMin]] || ([$box xMin] - [dict get $row_origin [$box yMin]]) % $site_width} {
    set legal 0
    break
  }
}
set intruders 0
set strip_worst 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  set objects [$block getRows]
  if {$legal} {
    lappend objects {*}$cells
  }
  foreach object $objects {
    set object_box [$object getBBox]
    if {[$object_box xMin] < $x1 && $x0 < [$object_box xMax] && [$object_box yMin] < $y1 && $y0 < [$object_box yMax]} {
      if {$intruders < 5} {
        fail "[$object getName] lies within $halo um of [$inst getName]"
      }
      incr intruders
    }
  }
  set strip ""
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage getMaxDensity] == $strip_density && [$blockage_box yMin] == [$box yMin] && [$blockage_box yMax] == [$box yMax]} {
      set strip $blockage_box
    }
  }
  if {$strip eq ""} {
    fail "[$inst getName] has no half-density strip beside its pins"
    continue
  }
  set used 0.0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    set dx [expr {min([$cell_box xMax], [$strip xMax]) - max([$cell_box xMin], [$strip xMin])}]
    set dy [expr {min([$cell_box yMax], [$strip yMax]) - max([$cell_box yMin], [$strip yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set density [expr {100.0 * $used / (double([$strip getDX]) * [$strip getDY])}]
  set strip_worst [expr {max($strip_worst, $density)}]
  if {$density > $strip_limit} {
    fail [format "the strip beside the pins of %s is %.0f%% full, at most %.0f%%" [$inst getName] $density $strip_limit]
  }
}
set checked [expr {$legal ? "rows and cells" : "rows (cells not legalized yet)"}]
if {$intruders} {
  fail "$intruders $checked within the macro halos"
} else {
  pass "no $checked within $halo um of a macro"
}
pass [format "pin-side strips at most %.0f%% full" $strip_worst]

# pins
set before $failures
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set sides {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected north
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set expected west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set expected east
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape xMin] == [$die xMin]} {
        set side west
      } elseif {[$shape xMax] == [$die xMax]} {
        set side east
      } elseif {[$shape yMax] == [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      if {$side ne $expected} {
        fail "port $name is on the $side edge, expected $expected"
      } elseif {$side in {west east} && abs(([$shape yMin] + [$shape yMax]) / 2.0 - $die_middle) > 0.2 * $die_height} {
        fail "port $name on the $side edge is not at mid-height"
      }
      if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        fail "port $name is on $layer, above $top_signal_layer"
      }
    }
  }
  dict incr sides $expected
}
if {$failures == $before} {
  pass "pins: [dict get $sides west] west, [dict get $sides east] east, [dict get $sides north] north"
}

# routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] < 1 || [$block getMaxRoutingLayer] > $top_level} {
  fail "signal routing ends on level [$block getMaxRoutingLayer], expected $top_signal_layer or below"
} else {
  pass "signal routing M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
          fail "supply [$net getName] has a strap on [$layer getName], above $top_signal_layer"
          break
        }
      }
    }
  }
}

# scan chains
# Each chain is traced from scan_in through SI pins, buffers, inverters and
# lockup latches to scan_out. Every scan flop is in one chain, the chains are
# of balanced length, and a chain changes clock only through a lockup latch.
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set root [clock_root [[$driver findITerm A] getNet]]
    }
  }
  set clock_roots($net) $root
  return $root
}

# The scan-path loads of a net: SI and latch D pins, and output ports, found
# through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clock ""
  set ended 0
  set latch_seen 0
  while {!$ended} {
    set loads [scan_loads $net]
    set links {}
    foreach load $loads {
      if {[lindex $load 0] ne "port" || [string match scan_out* [lindex $load 1]]} {
        lappend links $load
      }
    }
    if {[llength $links] != 1} {
      fail "chain $chain: after $length flops the scan path has [llength $links] next links"
      break
    }
    lassign [lindex $links 0] kind object
    switch $kind {
      port {
        if {$object ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on $object"
        }
        set ended 1
      }
      latch {
        set latch_seen 1
        set net [[$object findITerm Q] getNet]
      }
      flop {
        set name [$object getName]
        if {[string match *reset_sync* $name]} {
          fail "chain $chain passes the synchronizer flop $name"
        }
        if {[dict get $scan_flops $name]} {
          fail "chain $chain meets $name a second time"
          break
        }
        dict set scan_flops $name 1
        set flop_clock [clock_root [[$object findITerm CLK] getNet]]
        if {$clock ne "" && $flop_clock ne $clock && !$latch_seen} {
          fail "chain $chain passes from $clock to $flop_clock at $name without a lockup latch"
        }
        set clock $flop_clock
        set latch_seen 0
        set se [[$object findITerm SE] getNet]
        if {$se eq "NULL"} {
          fail "$name has no scan enable"
        }
        incr length
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  lappend lengths $length
}
set unchained 0
dict for {name used} $scan_flops {
  if {!$used} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced: [join $lengths /]"
} else {
  pass "scan: $chain_count chains of [join $lengths /] flops"
}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match *reset_sync* [$inst getName]]} {
    fail "[$inst getName] ($master) is a flop outside the scan chains"
  }
}

# slvt share of the standard cells, taps and fill aside
set slvt_limit 32.0
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
if {$counted == 0} {
  fail "no standard cells to count for the SLVT share"
} elseif {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% of %d cells (limit %.0f%%)" $slvt_share $counted $slvt_limit]
} else {
  pass [format "SLVT share %.1f%% of %d cells (limit %.0f%%)" $slvt_share $counted $slvt_limit]
}

# spare cells
# Every group holds the planned mix, fixed and dont_touch at the planned
# places, with every input, the flip-flops' clocks too, on the group's tie
# net, and every output but the tie cell's open. Every other
# standard cell lies within 30 um (Manhattan) of a complete group's centre.
set spare_mix {
  TIELOx1_ASAP7_75t_L 1
  INVx2_ASAP7_75t_R 2
  BUFx4f_ASAP7_75t_L 1
  HB4xp67_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  XNOR2x2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 2
}
set spare_reach 30.0
set spare_groups {}
set spare_places {}
set counted_cells 0
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr counted_cells
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
    lappend spare_places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
# A metal-only change uses spare cells (CHECK_SPARE_USED: its record of
# gates, the spare cell in the third column): those keep their group, place
# and dont_touch, and their pins are not checked against the tie and open
# outputs.
set spare_used {}
if {[info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) ne ""} {
  if {[catch {open $::env(CHECK_SPARE_USED)} file]} {
    fail "spare cell record $::env(CHECK_SPARE_USED) cannot be read"
  } else {
    foreach line [split [read $file] \n] {
      if {[string match #* $line] || [string trim $line] eq ""} {
        continue
      }
      dict set spare_used [lindex $line 2] 1
    }
    close $file
  }
}
set spare_count 0
set complete {}
set spare_faults 0
dict for {group members} $spare_groups {
  incr spare_count [llength $members]
  set mix {}
  foreach inst $members {
    dict incr mix [[$inst getMaster] getName]
  }
  set whole 1
  dict for {master count} $spare_mix {
    if {![dict exists $mix $master] || [dict get $mix $master] != $count} {
      set whole 0
    }
  }
  if {!$whole || [dict size $mix] != [dict size $spare_mix]} {
    fail "$group holds [lsort [dict keys $mix]] counts [dict values $mix], not the planned mix"
    incr spare_faults
    continue
  }
  set tie_net [[[lindex [lsearch -inline -all -glob [lmap inst $members {list [[$inst getMaster] getName] $inst}] TIELO*] 0 1] findITerm L] getNet]
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach inst $members {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
      incr spare_faults
    }
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
      incr spare_faults
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [dict exists $spare_used $name]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match TIELO* [[$inst getMaster] getName]]} {
          if {$net eq "NULL"} {
            fail "$name/$pin ties nothing"
            incr spare_faults
            continue
          }
          foreach load [$net getITerms] {
            if {$load ne $iterm && ([$load isOutputSignal] || [lsearch -exact $members [$load getInst]] < 0)} {
              fail "$name/$pin reaches [[$load getInst] getName]/[[$load getMTerm] getName] outside its group"
              incr spare_faults
            }
          }
          if {[llength [$net getBTerms]]} {
            fail "$name/$pin reaches a port"
            incr spare_faults
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "$name/$pin is connected to [$net getName]"
          incr spare_faults
        }
      } elseif {$net eq "NULL" || $net ne $tie_net} {
        fail "$name/$pin is not tied by its group's tie cell"
        incr spare_faults
      }
    }
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  lappend complete [list $group [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
}
if {![dict size $spare_groups]} {
  fail "no spare cell groups"
} elseif {!$spare_faults} {
  pass [format "spare cells: %d groups of the planned mix, %d cells, %.2f%% of %d standard cells (taps and fill aside), fixed, dont_touch, inputs tied and outputs open but for %d in use" \
    [dict size $spare_groups] $spare_count [expr {100.0 * $spare_count / $counted_cells}] $counted_cells [dict size $spare_used]]
}
dict for {name -} $spare_used {
  if {[[ord::get_db_block] findInst $name] eq "NULL" || ![string match spare_g* $name]} {
    fail "spare cell record names $name, which is no spare cell of the layout"
  }
}

set worst 0.0
set worst_cell ""
set beyond 0
foreach inst $cells {
  if {[string match spare_g* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e18
  foreach entry $complete {
    set distance [expr {abs($x - [lindex $entry 1]) + abs($y - [lindex $entry 2])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set nearest [um $nearest]
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $spare_reach} {
    incr beyond
  }
}
set message [format "spare reach: farthest cell %s at %.1f um from a complete group (limit %.0f)" $worst_cell $worst $spare_reach]
if {$beyond} {
  fail "$beyond cells beyond the spare reach, $message"
} else {
  pass $message
}

set spare_places [lsort $spare_places]
if {[info exists ::env(CHECK_SPARE_OUT)] && $::env(CHECK_SPARE_OUT) ne ""} {
  set file [open $::env(CHECK_SPARE_OUT) w]
  puts $file [join $spare_places \n]
  close $file
}
if {![info exists ::env(CHECK_SPARE_PLAN)] || $::env(CHECK_SPARE_PLAN) eq ""} {
  fail "no spare cell plan given (CHECK_SPARE_PLAN)"
} elseif {[catch {open $::env(CHECK_SPARE_PLAN)} file]} {
  fail "spare cell plan $::env(CHECK_SPARE_PLAN) cannot be read"
} else {
  set plan {}
  foreach line [split [read $file] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lappend plan $line
    }
  }
  close $file
  set plan [lsort $plan]
  set differ 0
  foreach line $spare_places {
    if {[lsearch -exact -sorted $plan $line] < 0} {
      if {$differ < 10} {
        puts "  not in the plan: $line"
      }
      incr differ
    }
  }
  foreach line $plan {
    if {[lsearch -exact -sorted $spare_places $line] < 0} {
      if {$differ < 10} {
        puts "  only in the plan: $line"
      }
      incr differ
    }
  }
  if {$differ} {
    fail "$differ spare cells differ from the plan $::env(CHECK_SPARE_PLAN)"
  } else {
    pass "[llength $spare_places] spare cells at the planned places and orientations"
  }
}

# frozen places
# The outline, macro places and orientations and pin shapes are written to
# CHECK_PLACES_OUT, and must equal those in CHECK_PLACES_REFERENCE, the file
# written from the base revision, where that is given.
set places [list "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]" "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"]
foreach inst $macros {
  lappend places "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend places "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set places [lsort $places]
if {[info exists ::env(CHECK_PLACES_OUT)] && $::env(CHECK_PLACES_OUT) ne ""} {
  set file [open $::env(CHECK_PLACES_OUT) w]
  puts $file [join $places \n]
  close $file
}
if {[info exists ::env(CHECK_PLACES_REFERENCE)] && $::env(CHECK_PLACES_REFERENCE) ne ""} {
  set file [open $::env(CHECK_PLACES_REFERENCE)]
  set reference [lsort [split [string trim [read $file]] \n]]
  close $file
  set differ 0
  foreach line $places {
    if {[lsearch -exact -sorted $reference $line] < 0} {
      if {$differ < 10} {
        puts "  not in the reference: $line"
      }
      incr differ
    }
  }
  foreach line $reference {
    if {[lsearch -exact -sorted $places $line] < 0} {
      if {$differ < 10} {
        puts "  only in the reference: $line"
      }
      incr differ
    }
  }
  if {$differ || [llength $places] != [llength $reference]} {
    fail "$differ differences in outline, macro places or pins against $::env(CHECK_PLACES_REFERENCE)"
  } else {
    pass "outline, [llength $macros] macro places and orientations and every pin equal the reference"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures in $::env(CHECK_ODB)"
  exit 1
}
puts "check_floorplan: $::env(CHECK_ODB) meets the floorplan and scan targets"
