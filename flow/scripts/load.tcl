set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design derbylite_ra
set func_sdc $project_root/flow/sdc/derbylite_ra.func.sdc
set flow_sdc $project_root/flow/sdc/derbylite_ra.flow.sdc
set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_256x32 fakeram7_256x34}
set_thread_count 8

proc read_libraries {} {
  global platform_dir sram_masters
  source $platform_dir/liberty_suppressions.tcl
  set lib_dir $platform_dir/lib/NLDM
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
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
    # the srams have one typical view, used at both corners
    foreach master $sram_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

proc read_lefs {} {
  global platform_dir sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Reads an SDC and stops on any warning, so a constraint that matches nothing
# fails the stage instead of leaving paths unconstrained.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc: $message"
  }
  if {[regexp -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log line]} {
    error "reading $sdc: $line"
  }
}

proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # clock nets are routed on M4 and above, so the tree is estimated on M5
  # rather than the platform's average clock layer
  set_wire_rc -clock -layer M5
}

proc set_flow_dont_use {} {
  # x1p and xp cells congest the pins, DFFHQx4 has no scan twin, and the
  # clock gates come only from the RTL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
}

proc read_flow_constraints {} {
  global func_sdc flow_sdc
  read_constraints $func_sdc
  read_constraints $flow_sdc
}

proc load_design {odb} {
  read_libraries
  read_db $odb
  read_flow_constraints
  set_flow_rc
  set_flow_dont_use
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. They are read again once the
# parasitics are in, and the parasitics once more after them, because a load
# set after the parasitics is timed wrongly until those are read again.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_flow_constraints
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# the same on global-route estimates
proc estimate_routed_parasitics {} {
  estimate_parasitics -global_routing
  read_flow_constraints
  estimate_parasitics -global_routing
}

# fails on any endpoint or clock pin that the constraints leave untimed
proc check_constraints {stage} {
  global flow_dir
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set report [sta::redirect_string_end]
  set file [open $flow_dir/reports/${stage}_check_setup.rpt w]
  puts $file $report
  close $file
  # The spare flip-flops' clocks are tied low on purpose. Their pins are
  # taken out of the list, and a heading left without pins with them.
  set kept {}
  set heading ""
  set pins {}
  foreach line [concat [split $report \n] [list "Warning: end"]] {
    if {[string match "Warning:*" $line]} {
      if {[llength $pins] || ($heading ne "" && ![regexp {unclocked register} $heading])} {
        if {$heading ne ""} {
          lappend kept $heading
        }
        lappend kept {*}$pins
      }
      set heading $line
      set pins {}
    } elseif {![regexp {^\s*spare_g[0-9]+_sdfh_[0-9]+/CLK$} $line] && [string trim $line] ne ""} {
      lappend pins $line
    }
  }
  set report [join $kept \n]
  if {[string trim $report] ne ""} {
    puts $report
    error "$stage: check_setup is not clean"
  }
  sta::redirect_string_begin
  report_checks -unconstrained -format end -group_path_count 10
  set report [sta::redirect_string_end]
  if {[regexp {\(unconstrained\)|unconstrained} $report]} {
    puts $report
    error "$stage: unconstrained paths remain"
  }
}

# Fails on a supply pin left off VDD or VSS, and on a grid that does not
# reach every cell. Before legalization the cells are judged by net alone.
proc check_supplies {args} {
  global_connect
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected, first [lindex $loose 0]"
  }
}

# The nets of the clock distribution, found by its structure: each clock
# port's net and every net reached from it through at most six buffers (four
# trunk stages and two branch stages, so the tap nets), each fed by such a
# net. Copies of a tap driver are fed by the stage before, so their nets are
# found too.
proc clock_distribution_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk axi_clk} {
    set frontier [list [[$block findBTerm $port] getNet]]
    for {set depth 0} {$depth <= 6} {incr depth} {
      set next {}
      foreach net $frontier {
        lappend nets $net
        if {$depth == 6} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
          }
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
      set frontier $next
    }
  }
  return $nets
}
