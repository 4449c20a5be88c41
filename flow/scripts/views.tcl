source [file dirname [info script]]/load.tcl

# Hand-off views of the final layout. The timing view is written for one
# corner a session, because with both corners loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the next level.
# The timing views are of the functional mode. VIEW_MODE=shift writes the
# shift mode's constraints alone.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set ::clock_tree_built 1
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list \
    asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
read_db $flow_dir/6_final.odb

# write_timing_model counts an input's driving cell into every arc from that
# input, the clock port's too, so the next level would add its own driver
# twice and read hold from the block too optimistic. The functional view is
# written from the constraints without set_driving_cell; the hand-off
# constraints get those lines back at their end.
set sdc $project_root/flow/sdc/derbylite_ra.$mode.sdc
set drivers {}
if {$mode eq "func"} {
  set file [open $sdc]
  set kept {}
  foreach line [split [read $file] "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
      lappend drivers [string trim $line]
    } else {
      lappend kept $line
    }
  }
  close $file
  if {![llength $drivers]} {
    error "views: no set_driving_cell line found in $sdc"
  }
  file mkdir $flow_dir/views
  set sdc $flow_dir/views/derbylite_ra.$mode.undriven.sdc
  set file [open $sdc w]
  puts $file [join $kept "\n"]
  close $file
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so they are read with the
# parasitics in. The parasitics are read once more after them, because the
# output loads that they set are timed wrongly until then.
read_spef $flow_dir/6_final.spef
read_constraints $sdc
read_spef $flow_dir/6_final.spef

# constraints by mode, with the arrival helpers that they use resolved
set views $flow_dir/views
file mkdir $views
if {$mode ne "func"} {
  write_sdc -no_timestamp $views/derbylite_ra.$mode.sdc
} else {
  set_propagated_clock [all_clocks]
  write_timing_model -library_name derbylite_ra_$corner -cell_name derbylite_ra $views/derbylite_ra_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/derbylite_ra.lef
    write_sdc -no_timestamp $views/derbylite_ra.func.sdc
    set file [open $views/derbylite_ra.func.sdc a]
    puts $file "# input drivers, left out of the timing model (views.tcl)"
    puts $file [join $drivers "\n"]
    close $file
    # spare cell listing for a metal-only change
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set file [open $views/derbylite_ra_spare_cells.txt w]
    puts $file "# spare cells of the final layout: instance, cell, lower left x and y (um), orientation, group,"
    puts $file "# and \"free\", or \"used\" with the net that the cell drives once a metal-only change has"
    puts $file "# taken an input off the group's tie net"
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        set tie [[ord::get_db_block] findNet ${group}_low]
        set state free
        set driven ""
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            set state used
          }
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driven [[$iterm getNet] getName]
          }
        }
        if {$state eq "used"} {
          append state " $driven"
        }
        lappend lines [format "%s %s %.3f %.3f %s %s %s" [$inst getName] [[$inst getMaster] getName] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $group $state]
      }
    }
    puts $file [join [lsort $lines] \n]
    close $file
  }
}
