# Metal-only change, second step: a scratch session from the routing DEF
# that metal_special.py writes, in which every wire of the final layout but
# those of the changed nets is special wiring. The router leaves special
# nets alone, so it routes only the changed nets (and finds nothing to do on
# the nets that had no wires), around every shape of the layout, on the
# layers that METAL_LAYERS allows (M2-M5: M6, M7 and their vias stay as
# they are). The routed DEF goes to metal_splice.py; nothing here is
# written back to a database.

source [file dirname [info script]]/load.tcl

set reports $flow_dir/reports
# written again for each pass, since a pass can release held nets
# (metal_drc.py) into the changed list
exec python3 [file dirname [info script]]/metal_special.py $flow_dir/6_1_patch.def $reports/metal_nets.txt $flow_dir/6_2_route_in.def >@ stdout
read_lefs
read_def $flow_dir/6_2_route_in.def

# Routing blockages from the earlier passes of this stage (metal_drc.py):
# one a line, LAYER X1 Y1 X2 Y2 in database units, each round a spot where
# a changed net's wire broke a rule against a held wire.
set blockages 0
if {[file exists $flow_dir/6_2_blockages.txt]} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $flow_dir/6_2_blockages.txt]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "metal_route: blockage on unknown layer $layer_name"
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr blockages
  }
  close $file
}
puts "metal_route: $blockages routing blockages from earlier passes"

set layers $::env(METAL_LAYERS)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25
global_route -congestion_report_file $reports/metal_congestion.rpt -verbose
detailed_route -output_drc $reports/metal_route_drc.rpt -droute_end_iter 64 -verbose 1

# A short with a blockage of an earlier pass is no fault of the layout,
# since the blockages are the scratch session's own; the rule check of the
# final layout judges the spot again.
set violations 0
set on_blockages 0
if {[file exists $reports/metal_route_drc.rpt]} {
  set file [open $reports/metal_route_drc.rpt]
  foreach entry [lrange [split [string map [list "violation type:" \x01] [read $file]] \x01] 1 end] {
    if {[regexp {srcs:\s*obstruction:} $entry] || [regexp {srcs:[^\n]*obstruction:\s*$} [lindex [split $entry \n] 1]]} {
      incr on_blockages
    } else {
      incr violations
    }
  }
  close $file
}
puts "metal_route: $violations violations, $on_blockages more against the blockages of earlier passes"
write_def $flow_dir/6_2_route_out.def
if {$violations} {
  error "metal_route: $violations routing violations left; see $reports/metal_route_drc.rpt"
}
