# Each chain is a band of the strip with an equal share of the flops. Within
# a band the flops of one clock branch (one clock gate, or the free flops of
# one unit) follow each other, walked in rows of alternating direction, and
# the branches follow each other from north to south. A scan link between
# branches is held to hold under the skew and derate of their separate clock
# paths, and run 016's tree stage found 1,359 of them short at the fast
# corner when the chains were walked across branches. A chain takes its clk
# flops first and its axi_clk flops after a lockup latch, so it changes clock
# at most once.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set walk_row [expr {round(5.4 * $dbu)}]

# The clock port that a clock pin's net comes from, through clock gates,
# buffers and inverters.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  if {$root eq ""} {
    error "scan_stitch: no clock port behind net [$net getName]"
  }
  set clock_roots($net) $root
  return $root
}

# The clock gate that drives a clock pin's net, through buffers, or the unit
# of a flop on a free-running clock.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "free [unit_of [$inst getName]]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return "free [unit_of [$inst getName]]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] || [string match *reset_sync* [$inst getName]] || [string match spare_g* [$inst getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  lappend flops [list $inst $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [clock_branch $inst]]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch: only $total scan flops"
}

# bands of equal count, north first
set flops [lsort -integer -decreasing -index 3 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set order {}
  set westward 0
  foreach clock {clk axi_clk} {
    set branches {}
    foreach flop $band {
      if {[lindex $flop 1] eq $clock} {
        dict lappend branches [lindex $flop 4] $flop
      }
    }
    set heights {}
    dict for {branch members} $branches {
      set sum 0
      foreach flop $members {
        incr sum [lindex $flop 3]
      }
      lappend heights [list $branch [expr {$sum / [llength $members]}]]
    }
    foreach entry [lsort -integer -decreasing -index 1 $heights] {
      set rows {}
      foreach flop [dict get $branches [lindex $entry 0]] {
        dict lappend rows [expr {[lindex $flop 3] / $walk_row}] $flop
      }
      foreach row [lsort -integer -decreasing [dict keys $rows]] {
        if {$westward} {
          lappend order {*}[lsort -integer -decreasing -index 2 [dict get $rows $row]]
        } else {
          lappend order {*}[lsort -integer -index 2 [dict get $rows $row]]
        }
        set westward [expr {!$westward}]
      }
    }
  }
  if {[llength $order] != [llength $band]} {
    error "scan_stitch: chain $chain holds flops of a clock other than clk and axi_clk"
  }
  lappend chains $order
}

# Moves a port onto a net, after cutting it from the constant that the RTL
# tied it to.
proc move_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# stitch
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $scan_in
  }
  set previous ""
  foreach flop $order {
    lassign $flop inst clock x y branch
    set si [$inst findITerm SI]
    if {$previous eq ""} {
      $si connect $scan_in
    } else {
      lassign $previous previous_inst previous_clock
      set data [[$previous_inst findITerm QN] getNet]
      if {$data eq "NULL"} {
        set data [odb::dbNet_create $block "[$previous_inst getName]_scan_qn"]
        [$previous_inst findITerm QN] connect $data
      }
      if {$previous_clock ne $clock} {
        # The latch is clocked by the launching flop and is open while that
        # clock is low, so the next domain sees the data half a cycle later.
        set flavour [lindex [regexp -inline {_ASAP7_75t_(L|R|SL)$} [[$previous_inst getMaster] getName]] 1]
        set latch_master [expr {[string match SDFH* [[$previous_inst getMaster] getName]] ? "DLLx1" : "DHLx1"}]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster ${latch_master}_ASAP7_75t_$flavour] scan_lockup_$chain]
        [$latch findITerm D] connect $data
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set data [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $data
        set box [$previous_inst getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      $si connect $data
    }
    set previous $flop
  }
  set last [lindex $previous 0]
  set data [[$last findITerm QN] getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "[$last getName]_scan_qn"]
    [$last findITerm QN] connect $data
  }
  move_port "scan_out\[$chain\]" $data
}

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "scan_stitch: $total flops in $chain_count chains of [join $lengths /], $lockups lockup latches"
odb::dbIntProperty_create $block flow_scan_chains $chain_count
