set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Expands port names in the order given, buses from bit 0 up.
proc port_list {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
        lappend bits $bit
      }
    }
    if {[llength $bits]} {
      foreach bit [lsort -integer $bits] {
        lappend ports "$name\[$bit\]"
      }
    } elseif {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      lappend ports $name
    } else {
      error "pins: no port $name"
    }
  }
  return $ports
}

# Spreads pins along an edge, centred on a point, a whole number of tracks
# apart: four at most, two at least. West and east pins run north to south,
# north pins west to east.
proc place_edge {ports side layer centre span} {
  global dbu die
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track [$tech_layer getPitch]
  set offset [expr {round(0.012 * $dbu)}]
  set count [llength $ports]
  set tracks [expr {min(4, int(floor(double($span) / $count / $track)))}]
  if {$tracks < 2} {
    error "pins: $count pins on the $side edge need [expr {2.0 * $count * $track / $dbu}] um, have [expr {double($span) / $dbu}] um"
  }
  set pitch [expr {$tracks * $track}]
  set start [expr {$centre - ($count - 1) * $pitch / 2}]
  set start [expr {(($start - $offset) / $track) * $track + $offset}]
  if {$side ne "north"} {
    set start [expr {$start + ($count - 1) * $pitch}]
    set pitch [expr {-$pitch}]
  }
  set length 0.192
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set index 0
  foreach port $ports {
    set along [expr {($start + $index * $pitch) / double($dbu)}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $length $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $length $width] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# west: fail stream and must-repair flags, in the window between the list macros
set west_low [odb::dbIntProperty_find $block flow_west_window_low]
set west_high [odb::dbIntProperty_find $block flow_west_window_high]
set west_ports [port_list {fail_valid fail_ready fail_data mrf_valid mrf_data}]
place_edge $west_ports west M4 [expr {([$west_low getValue] + [$west_high getValue]) / 2}] \
  [expr {[$west_high getValue] - [$west_low getValue]}]

# east: solutions
set east_low [odb::dbIntProperty_find $block flow_east_window_low]
set east_high [odb::dbIntProperty_find $block flow_east_window_high]
set east_ports [port_list {sol_valid sol_ready sol_data}]
place_edge $east_ports east M4 [expr {([$east_low getValue] + [$east_high getValue]) / 2}] \
  [expr {[$east_high getValue] - [$east_low getValue]}]

# north: axi4-lite, clocks, resets and scan
set north_ports [port_list {
  s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_awready
  s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready
  s_axi_araddr s_axi_arprot s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
  clk axi_clk rst_n axi_rst_n
  scan_en scan_in scan_out
}]
place_edge $north_ports north M5 [expr {([$die xMin] + [$die xMax]) / 2}] \
  [expr {([$die xMax] - [$die xMin]) * 9 / 10}]

set placed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "PLACED"} {
      incr placed
    }
  }
}
set expected [expr {[llength $west_ports] + [llength $east_ports] + [llength $north_ports]}]
if {$placed != [llength [$block getBTerms]] || $expected != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports placed, $expected listed"
}
puts "pins: [llength $west_ports] west, [llength $east_ports] east, [llength $north_ports] north"
