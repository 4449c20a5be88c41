source [file dirname [info script]]/load.tcl
set script_dir [file dirname [info script]]

read_lefs
read_libraries
read_verilog $flow_dir/1_synth.v
link_design $design

source $script_dir/scan_swap.tcl

read_constraints $func_sdc
read_constraints $flow_sdc
set_flow_rc

# outline
# The core is sized so that the scan-inserted standard cells fill the given
# share of the core less the macros, at the given height to width ratio, or
# takes the frozen size of CORE_SIZE.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  # The outline is frozen at the RTL freeze: the core of run 009, sized there
  # from 51% utilization. It is given in whole sites and rows.
  lassign $::env(CORE_SIZE) width_um height_um
  set core_width [expr {int(round($width_um * $dbu / $site_width)) * $site_width}]
  set core_height [expr {int(round($height_um * $dbu / $row_height)) * $row_height}]
  if {abs($core_width / double($dbu) - $width_um) > 1e-6 || abs($core_height / double($dbu) - $height_um) > 1e-6} {
    error "floorplan: core $::env(CORE_SIZE) um is not a whole number of sites and rows"
  }
} else {
  set core_area [expr {$cell_area / $utilization + $macro_area}]
  set core_width [expr {int(ceil(sqrt($core_area / $aspect) * $dbu / $site_width)) * $site_width}]
  set core_height [expr {int(ceil($core_area * $dbu * $dbu / $core_width / $row_height)) * $row_height}]
}

# The margin is a whole number of rows and sites, and a multiple of the M4
# and M5 track pitch, so the grid, rows and pins line up from the die origin.
set margin [expr {int(2.16 * $dbu)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {($core_width + 2 * $margin) / double($dbu)}] [expr {($core_height + 2 * $margin) / double($dbu)}]] \
  -core_area [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
    [expr {($margin + $core_width) / double($dbu)}] [expr {($margin + $core_height) / double($dbu)}]]
source $platform_dir/openRoad/make_tracks.tcl

# routing layers
# Signals route on M2 to M7 with M1 for pin access, clocks on M4 to M7.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]

# the check script holds the layout to these
odb::dbDoubleProperty_create $block flow_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block flow_utilization $utilization
odb::dbDoubleProperty_create $block flow_aspect_ratio $aspect

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}] \
  [expr {100.0 * $cell_area / ($core_width * $core_height / double($dbu) / $dbu - $macro_area)}]]

source $script_dir/macro_place.tcl
source $script_dir/pins.tcl
source $script_dir/taps.tcl
source $script_dir/sync_place.tcl
source $script_dir/spare_cells.tcl
source $script_dir/pdn.tcl
spare_hold

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set free_area [expr {$core_width * $core_height / double($dbu) / $dbu - $macro_area}]
puts [format "floorplan: utilization %.2f%% without spare cells, %.2f%% with their %.1f um2" \
  [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * ($cell_area + $spare_area) / $free_area}] $spare_area]

write_db $flow_dir/2_floorplan.odb

source $script_dir/report.tcl
report_stage 2_floorplan
