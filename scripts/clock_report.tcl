# usage: CLOCK_ODB=build/flow/6_final.odb CLOCK_SPEF=build/flow/6_final.spef CLOCK_REPORT=clock_report.txt
#   CLOCK_REVISION=base openroad -no_init -exit scripts/clock_report.tcl, with the flow's FLOW_DIR,
#   PROJECT_ROOT and FLOW_HOME

# load.tcl asks for eight threads, so the count from the command line is put back
set threads [ord::thread_count]
source [file dirname [info script]]/../flow/scripts/load.tcl
set_thread_count $threads

foreach name {CLOCK_ODB CLOCK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "clock_report: set $name"
    exit 1
  }
}
set targets $project_root/flow/clock_targets.tcl
if {[info exists ::env(CLOCK_TARGETS)]} {
  set targets $::env(CLOCK_TARGETS)
}
source $targets
set revision base
if {[info exists ::env(CLOCK_REVISION)]} {
  set revision $::env(CLOCK_REVISION)
}
if {![info exists standard_cell_target($revision)] || ![info exists hold_buffer_target($revision)]} {
  puts "clock_report: no standard cell or hold buffer target for revision $revision in $targets"
  exit 1
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
}

# libraries
# The typical corner carries the sign-off slew limit. The SRAMs have one
# typical view, used at every corner.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast typical
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach vt {LVT RVT SLVT} {
    foreach file [list \
      asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/$file
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# design
# Without a SPEF the parasitics are estimated from placement, and only the
# insertion, spread and SRAM targets apply.
set ::clock_tree_built 1
read_db $::env(CLOCK_ODB)
read_constraints $func_sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
  set basis ""
} else {
  set_flow_rc
  estimate_parasitics -placement
  set basis " estimate"
}
sta::find_timing
set block [ord::get_db_block]

set report [open $::env(CLOCK_REPORT) w]
set failures 0

# One line a figure, with its target and verdict when one is given. Times
# from estimated parasitics are marked as such.
proc figure {name value {target ""} {passed 1}} {
  global report basis failures
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set line [format "%s %.1f%s" $name $value $basis]
  } else {
    set line "$name $value"
  }
  if {$target ne ""} {
    append line " target $target [expr {$passed ? "PASS" : "FAIL"}]"
    if {!$passed} {
      incr failures
    }
  }
  puts $report $line
  puts "clock_report: $line"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Rising clock arrival at one corner, in ps. Pin properties take the worst
# of every corner, so the arrival is read from the corner's own paths, which
# are only there once the timing has been updated.
proc clock_arrival {pin scene side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ [v^] \(clock (prop|ideal)\)} [$path tag] -> path_scene] || $path_scene ne $scene} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
      set found $arrival
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no clock arrival at [get_full_name $pin] in corner $scene"
  }
  return $found
}

proc typical_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene typical]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}

proc clock_pin {inst pin} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==$pin"]
}

# inputs
figure database $::env(CLOCK_ODB)
figure parasitics [expr {$spef eq "" ? "placement" : $spef}]
figure revision $revision

# insertion
# Flip-flops only: the SRAMs are left out here, and all_registers does not
# return latches or clock gates with -edge_triggered.
foreach clock {clk axi_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend flops $cell
    }
  }
  set pins($clock) [get_pins -of_objects $flops -filter "is_clock==1"]
  figure "$clock registers" [llength $pins($clock)]
  foreach {corner scene side} {ss slow max ff fast min} {
    set arrivals {}
    foreach pin $pins($clock) {
      set arrival [clock_arrival $pin $scene $side]
      lappend arrivals $arrival
      dict set arrival_of $clock $corner [get_full_name $pin] $arrival
    }
    set arrivals [lsort -real $arrivals]
    set means($clock,$corner) [mean $arrivals]
    if {$clock eq "clk" && $corner eq "ss"} {
      figure "$clock insertion_mean_ss_ps" $means($clock,$corner) $clock_insertion_target_ps \
        [expr {$means($clock,$corner) <= $clock_insertion_target_ps}]
    } else {
      figure "$clock insertion_mean_${corner}_ps" $means($clock,$corner)
    }
    figure "$clock insertion_min_${corner}_ps" [lindex $arrivals 0]
    figure "$clock insertion_max_${corner}_ps" [lindex $arrivals end]
  }
}
foreach corner {ss ff} {
  figure "clk_minus_axi_clk mean_${corner}_ps" [expr {$means(clk,$corner) - $means(axi_clk,$corner)}]
}

# spread
# Registers behind a useful-skew delay cell are clocked late on purpose and
# are left out.
proc behind_useful_skew {iterm} {
  for {set level 0} {$level < 100} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match useful_skew* [$inst getName]]} {
      return 1
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}
set kept {}
set left_out 0
foreach pin $pins(clk) {
  if {[behind_useful_skew [sta::sta_to_db_pin $pin]]} {
    incr left_out
  } else {
    lappend kept [dict get $arrival_of clk ss [get_full_name $pin]]
  }
}
set kept [lsort -real $kept]
set spread [expr {[lindex $kept end] - [lindex $kept 0]}]
figure "clk spread_ss_ps" $spread $clock_spread_target_ps [expr {$spread <= $clock_spread_target_ps}]
figure "clk spread_left_out_registers" $left_out

# cells
# repair_timing names its hold buffers hold<N>, and the flow's own hold
# mending names its delay cells <stage>_hold_delay<N>.
set repair_hold 0
set mend_hold 0
set cells 0
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^hold[0-9]+$} $name]} {
    incr repair_hold
  } elseif {[string match *_hold_delay* $name]} {
    incr mend_hold
  }
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}
            && ![regexp {^(TAPCELL|FILLER|DECAP)|FILL} [$master getName]]} {
    incr cells
  }
}
figure "hold_buffers repair_timing" $repair_hold
figure "hold_buffers hold_mend" $mend_hold
set hold_buffers [expr {$repair_hold + $mend_hold}]
if {$spef ne ""} {
  figure "hold_buffers total" $hold_buffers $hold_buffer_target($revision) [expr {$hold_buffers <= $hold_buffer_target($revision)}]
} else {
  figure "hold_buffers total" $hold_buffers
}

# srams
# The lead is the mean arrival of the registers that drive the SRAM's inputs
# less the SRAM's own, as the clock tree sets it up.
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

figure "sram count" [llength $srams] 14 [expr {[llength $srams] == 14}]
set worst_sram_slew 0.0
foreach name [lsort [lmap sram $srams {$sram getName}]] {
  set sram [$block findInst $name]
  set pin [clock_pin $sram clk]
  set slew [typical_slew $pin]
  set worst_sram_slew [expr {max($worst_sram_slew, $slew)}]
  set arrival [clock_arrival $pin slow max]
  set arrivals {}
  foreach register [input_registers $sram] {
    set register_pin [clock_pin $register CLK]
    if {$register_pin ne ""} {
      lappend arrivals [clock_arrival $register_pin slow max]
    }
  }
  figure "sram $name clock_slew_tt_ps" $slew
  figure "sram $name clock_arrival_ss_ps" $arrival
  figure "sram $name input_registers" [llength $arrivals]
  set bounds "$sram_lead_min_ps to $sram_lead_max_ps"
  if {[llength $arrivals]} {
    set lead [expr {[mean $arrivals] - $arrival}]
    figure "sram $name lead_ss_ps" $lead $bounds [expr {$lead >= $sram_lead_min_ps && $lead <= $sram_lead_max_ps}]
  } else {
    figure "sram $name lead_ss_ps" none $bounds 0
  }
}
figure "sram clock_slew_tt_worst_ps" $worst_sram_slew $sram_clock_slew_target_ps \
  [expr {$worst_sram_slew <= $sram_clock_slew_target_ps}]

# register clock pin slew
set worst_slew 0.0
foreach pin [concat $pins(clk) $pins(axi_clk)] {
  set worst_slew [expr {max($worst_slew, [typical_slew $pin])}]
}
figure "register clock_slew_tt_worst_ps" $worst_slew

# standard cells
# Macros, taps and fill aside, as the routed counts of release 1.0 were taken.
set cell_target $standard_cell_target($revision)
if {$spef ne ""} {
  figure "standard_cells" $cells "below $cell_target" [expr {$cells < $cell_target}]
} else {
  figure "standard_cells" $cells
}

figure "targets_missed" $failures
close $report
if {$failures} {
  puts "clock_report: $failures targets missed"
  exit 1
}
