# Metal-only change, first step: the change's gates go onto spare cells of a
# final database, and pins are rewired, with no cell added, removed, resized
# or moved. The change is a list (METAL_ECO_FILE) of gates and rewires:
#
#   gate NAME KIND PIN=NET ...   a gate of KIND (nand2, nor2, and2, or2, ao21,
#                                aoi22, oai22, xor2, xnor2, inv, buf, hb4) on
#                                the nearest free spare cell of that kind; a
#                                net that no gate or database holds yet is made
#   rewire INSTANCE PIN NET      one pin of a cell moves to another net
#
# A gate may end with near=INSTANCE: its place is then that cell's, for a
# gate that must sit by one end of its nets (a term added in front of a
# flip-flop on a path with little slack).
#
# A spare cell is free while every input sits on its group's tie net. Gates
# are placed in the order in which their places become known: the place of a
# gate is the mean of the cells that drive its inputs and of the pins that
# its output reaches, counting gates already placed. The choice of each gate
# goes to reports/metal_spares.txt, the nets whose pins changed to
# reports/metal_nets.txt, and the spare cells left per group to
# reports/metal_spares_left.txt. The wires of the changed nets are taken out;
# every other wire is kept as it is (metal_route.tcl routes the changed
# nets, metal_splice.py puts their wires back into this database).
#
# The database goes out as 6_1_patch.odb with its DEF, and the change's
# paths are timed with placement estimates (reports/metal_estimate.rpt) to
# judge the mapping before routing.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

set ::clock_tree_built 1
load_design $::env(METAL_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

set kinds {
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R ao21 AO21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x2_ASAP7_75t_R xnor2 XNOR2x2_ASAP7_75t_R
  inv INVx2_ASAP7_75t_R buf BUFx4f_ASAP7_75t_L hb4 HB4xp67_ASAP7_75t_R
}

proc fail {message} {
  error "metal_edit: $message"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the change
set gates {}
set rewires {}
set file [open $::env(METAL_ECO_FILE)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      lassign $words - name kind
      if {![dict exists $kinds $kind]} {
        fail "line $number: unknown kind $kind"
      }
      set pins {}
      set near ""
      foreach pair [lrange $words 3 end] {
        if {[regexp {^near=(\S+)$} $pair - near]} {
          continue
        }
        if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $pair - pin net]} {
          fail "line $number: $pair is not PIN=NET"
        }
        dict set pins $pin $net
      }
      dict set gates $name [dict create kind $kind pins $pins near $near]
    }
    rewire {
      if {[llength $words] != 4} {
        fail "line $number: rewire INSTANCE PIN NET"
      }
      lappend rewires [lrange $words 1 3]
    }
    default {
      fail "line $number: unknown statement [lindex $words 0]"
    }
  }
}
close $file
if {[dict size $gates] == 0 && [llength $rewires] == 0} {
  fail "no gate and no rewire in $::env(METAL_ECO_FILE)"
}

# outputs of the change's gates
set made {}
dict for {name gate} $gates {
  set master [[ord::get_db] findMaster [dict get $kinds [dict get $gate kind]]]
  dict for {pin net} [dict get $gate pins] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      fail "gate $name: [$master getName] has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[$block findNet $net] ne "NULL" || [dict exists $made $net]} {
        fail "gate $name drives $net, which already has a driver"
      }
      dict set made $net $name
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && ![dict exists [dict get $gate pins] [$mterm getName]]} {
      fail "gate $name: pin [$mterm getName] of [$master getName] is not given"
    }
  }
}

# free spare cells by kind
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] - group]} {
    continue
  }
  set tie [$block findNet ${group}_low]
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne $tie} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# place of each gate, in the order in which it becomes known
proc known_points {name} {
  global gates made block chosen
  set points {}
  set near [dict get $gates $name near]
  if {$near ne ""} {
    set inst [$block findInst $near]
    if {$inst eq "NULL"} {
      fail "gate $name: no instance $near"
    }
    return [list [center $inst]]
  }
  dict for {pin net} [dict get $gates $name pins] {
    if {[dict exists $made $net]} {
      set other [dict get $made $net]
      if {$other ne $name && [dict exists $chosen $other]} {
        lappend points [center [dict get $chosen $other]]
      }
      foreach {other_name other} $gates {
        if {$other_name ne $name && [dict exists $chosen $other_name] && $net in [dict values [dict get $other pins]]} {
          lappend points [center [dict get $chosen $other_name]]
        }
      }
      foreach rewire $::rewires {
        lassign $rewire inst_name pin_name rewire_net
        if {$rewire_net eq $net} {
          lappend points [center [$block findInst $inst_name]]
        }
      }
    } else {
      set db_net [$block findNet $net]
      if {$db_net eq "NULL"} {
        fail "gate $name: no net $net"
      }
      set driver [$db_net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [center [$driver getInst]]
      } else {
        foreach bterm [$db_net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  return $points
}

set chosen {}
set record {}
while {[dict size $chosen] < [dict size $gates]} {
  set progress 0
  dict for {name gate} $gates {
    if {[dict exists $chosen $name]} {
      continue
    }
    set points [known_points $name]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set master_name [dict get $kinds [dict get $gate kind]]
    if {![dict exists $free $master_name] || [llength [dict get $free $master_name]] == 0} {
      fail "gate $name: no free spare $master_name left"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master_name] {
      lassign [center $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set free $master_name [lsearch -all -inline -not -exact [dict get $free $master_name] $best]
    dict set chosen $name $best
    lappend record [list $name [dict get $gate kind] [$best getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
    set progress 1
  }
  if {!$progress} {
    fail "gates without a known place: [lsearch -all -inline -not [dict keys $gates] [dict keys $chosen]]"
  }
}

# edits
set changed {}
proc note_net {net} {
  global changed
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set changed [$net getName] $net
  }
}

proc net_of {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

dict for {name gate} $gates {
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  dict for {pin net_name} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    note_net $old
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
    }
    set net [net_of $net_name]
    $net setDoNotTouch 0
    $iterm connect $net
    note_net $net
  }
}
foreach rewire $rewires {
  lassign $rewire inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "rewire: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "rewire: $inst_name has no pin $pin"
  }
  if {[$inst isDoNotTouch]} {
    fail "rewire: $inst_name is dont_touch"
  }
  set old [$iterm getNet]
  note_net $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "rewire: no net $net_name"
  }
  $iterm connect $net
  note_net $net
}

# the spare cells in use, and the tie nets, stay dont_touch as release 1.2
# left them
dict for {name inst} $chosen {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_g*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# every changed net keeps a driver and a load
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "net $name has $drivers drivers"
  }
  if {$loads == 0} {
    puts "metal_edit: net $name is left without a load; its driver stays in place"
  }
}

# the changed nets lose their wires
set wired 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}

# records
set file [open $reports/metal_spares.txt w]
puts $file "# gate, kind, spare cell, place sought (um), distance from it (um)"
foreach row $record {
  lassign $row name kind inst x y distance
  puts $file [format "%-16s %-6s %-22s %8.2f %8.2f %7.2f" $name $kind $inst $x $y $distance]
}
close $file
set file [open $reports/metal_spares_left.txt w]
puts $file "# spare cells left free, by group and cell"
set left {}
dict for {master_name insts} $free {
  foreach inst $insts {
    regexp {^(spare_g[0-9]+)_} [$inst getName] - group
    dict lappend left $group $master_name
  }
}
foreach group [lsort [dict keys $left]] {
  set counts {}
  foreach master_name [dict get $left $group] {
    dict incr counts $master_name
  }
  set text {}
  foreach master_name [lsort [dict keys $counts]] {
    lappend text "$master_name [dict get $counts $master_name]"
  }
  puts $file "$group [join $text {, }]"
}
close $file
# metal_nets.txt is the routing passes' working list, which a pass can
# extend (metal_drc.py); metal_edit_nets.txt keeps the edit's own
foreach listing {metal_nets.txt metal_edit_nets.txt} {
  set file [open $reports/$listing w]
  foreach name [lsort [dict keys $changed]] {
    puts $file $name
  }
  close $file
}
puts "metal_edit: [dict size $gates] gates on spare cells, [llength $rewires] rewires, [dict size $changed] nets changed, $wired of them had wires"

write_db $flow_dir/6_1_patch.odb
write_def $flow_dir/6_1_patch.def

# the change's paths with placement estimates
estimate_parasitics -placement
set pins {}
dict for {name inst} $chosen {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
sta::redirect_file_begin $reports/metal_estimate.rpt
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "==== $corner $delay, the worst path through each gate of the change"
    foreach pin $pins {
      puts "-- through $pin"
      report_checks -scenes $corner -path_delay $delay -through [get_pins $pin] -format end
    }
  }
}
puts "==== slow max, the worst path through the change in full"
report_checks -scenes slow -path_delay max -through [get_pins $pins] -format full_clock_expanded -digits 1
puts "==== fast min, the worst path through the change in full"
report_checks -scenes fast -path_delay min -through [get_pins $pins] -format full_clock_expanded -digits 1
sta::redirect_file_end
puts "metal_edit: placement estimates in $reports/metal_estimate.rpt"
