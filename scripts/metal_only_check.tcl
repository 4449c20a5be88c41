# usage: METAL_A_ODB=a.odb METAL_B_ODB=b.odb METAL_ODB_REPORT=out.rpt \
#   openroad -no_init -exit scripts/metal_only_check.tcl
# Writes a report of metal changes only and never fails on one. Exits 1 on
# any error. scripts/metal_only_check.py runs it next to the GDS XOR.

foreach name {METAL_A_ODB METAL_B_ODB METAL_ODB_REPORT} {
  if {![info exists ::env($name)]} {
    puts "metal_only_check: set $name"
    exit 1
  }
}
set spare_prefix spare_
if {[info exists ::env(METAL_SPARE_PREFIX)]} {
  set spare_prefix $::env(METAL_SPARE_PREFIX)
}
set list_limit 200

proc load {path} {
  if {![file readable $path]} {
    error "metal_only_check: cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "metal_only_check: $path holds no block"
  }
  set block [$chip getBlock]
  if {[llength [$block getInsts]] == 0} {
    error "metal_only_check: $path holds no instances"
  }
  return $block
}

# The wire is compared entry by entry as odb encodes it. Via, pin and port
# entries hold database ids, so they are replaced by names to compare
# databases that were not written from one another.
proc wire_text {block net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set text {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set opcode [$wire getOpcode $i]
    set data [$wire getData $i]
    switch [expr {$opcode & 0x1f}] {
      7 {
        set data [[odb::dbVia_getVia $block $data] getName]
      }
      9 {
        set iterm [odb::dbITerm_getITerm $block $data]
        set data [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      10 {
        set data [[odb::dbBTerm_getBTerm $block $data] getName]
      }
    }
    lappend text $opcode $data
  }
  return [join $text]
}

proc special_wire_text {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes "[$via getName] [$box getViaXY]"
      } else {
        lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [join [lsort $boxes] ,]
}

proc pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc missing {names others} {
  set present [dict create]
  foreach name $others {
    dict set present $name 1
  }
  set result {}
  foreach name $names {
    if {![dict exists $present $name]} {
      lappend result $name
    }
  }
  return $result
}

proc listed {lines} {
  global list_limit
  set text [lrange $lines 0 [expr {$list_limit - 1}]]
  if {[llength $lines] > $list_limit} {
    lappend text "  ... [expr {[llength $lines] - $list_limit}] more"
  }
  return $text
}

set start [clock milliseconds]
set block_a [load $::env(METAL_A_ODB)]
set block_b [load $::env(METAL_B_ODB)]
set report {}
lappend report "databases" "  A $::env(METAL_A_ODB) ([$block_a getName])" "  B $::env(METAL_B_ODB) ([$block_b getName])"
if {[$block_a getDbUnitsPerMicron] != [$block_b getDbUnitsPerMicron]} {
  error "metal_only_check: database units differ ([$block_a getDbUnitsPerMicron] against [$block_b getDbUnitsPerMicron])"
}

# nets
# Connectivity and wires are metal. They are reported, never failed.
set nets_a [dict create]
foreach net [$block_a getNets] {
  if {[$net isSpecial]} {
    dict set nets_a [$net getName] [list [pins $net] [special_wire_text $net]]
  } else {
    dict set nets_a [$net getName] [list [pins $net] [wire_text $block_a $net]]
  }
}
set connections {}
set rewired {}
set supplies {}
set added {}
foreach net [$block_b getNets] {
  set name [$net getName]
  set pins_b [pins $net]
  if {[$net isSpecial]} {
    set wire_b [special_wire_text $net]
  } else {
    set wire_b [wire_text $block_b $net]
  }
  if {![dict exists $nets_a $name]} {
    lappend added "  added     $name: [join $pins_b { }]"
    continue
  }
  lassign [dict get $nets_a $name] pins_a wire_a
  dict unset nets_a $name
  if {$pins_a ne $pins_b} {
    set change [lmap pin [missing $pins_a $pins_b] {string cat - $pin}]
    lappend change {*}[lmap pin [missing $pins_b $pins_a] {string cat + $pin}]
    if {[llength $change] > 20} {
      set change [concat [lrange $change 0 19] "... [expr {[llength $change] - 20}] more"]
    }
    lappend connections "  $name: [join $change { }]"
  }
  if {$wire_a ne $wire_b} {
    if {[$net isSpecial]} {
      lappend supplies "  $name"
    } else {
      lappend rewired $name
    }
  }
}
set removed {}
dict for {name net_a} $nets_a {
  lappend removed "  removed   $name: [join [lindex $net_a 0] { }]"
}
lappend report "" "nets (metal, reported only)"
lappend report "  A [llength [$block_a getNets]], B [llength [$block_b getNets]]"
lappend report "  added [llength $added], removed [llength $removed]"
lappend report {*}[listed $added] {*}[listed $removed]
lappend report "  connectivity changed [llength $connections]"
lappend report {*}[listed $connections]
lappend report "  signal wires changed [llength $rewired]"
lappend report {*}[listed [lmap name $rewired {string cat "  " $name}]]
lappend report "  supply wires changed [llength $supplies]"
lappend report {*}$supplies
puts "metal_only_check: nets compared, [expr {([clock milliseconds] - $start) / 1000}] s"

# spare cells
set spares_a 0
foreach inst [$block_a getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spares_a
  }
}
set spares_b 0
set used {}
foreach inst [$block_b getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  incr spares_b
  set inst_a [$block_a findInst $name]
  if {$inst_a eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net_b [$iterm getNet]
    set net_a [[$inst_a findITerm [$mterm getName]] getNet]
    set name_a [expr {$net_a eq "NULL" ? "open" : [$net_a getName]}]
    set name_b [expr {$net_b eq "NULL" ? "open" : [$net_b getName]}]
    if {$name_a ne $name_b} {
      lappend used "  $name/[$mterm getName] ([[$inst getMaster] getName]): $name_a -> $name_b"
    }
  }
}
lappend report "" "spare cells (names starting $spare_prefix)"
lappend report "  A $spares_a, B $spares_b"
lappend report "  pins connected differently [llength $used]"
lappend report {*}[listed $used]

set stream [open $::env(METAL_ODB_REPORT) w]
puts $stream [join $report \n]
close $stream
puts "metal_only_check: report written, nets with changed connectivity [llength $connections], signal wires changed [llength $rewired], supply wires changed [llength $supplies], spare pins connected differently [llength $used]"
