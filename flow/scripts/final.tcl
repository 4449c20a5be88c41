source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

set ::clock_tree_built 1
load_design $flow_dir/5_5_eco.odb

# fill
# Every row is filled. The placer fills each gap with the flavour of its
# neighbours, so fillers of all three are offered. The half-site filler is
# among the cells kept from synthesis and repair, so it is freed for this
# step alone.
unset_dont_use [get_lib_cells */FILLERxp5_ASAP7_75t_*]
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
check_supplies

# views
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v

# timing
# The kit has one set of extraction rules, read into both corners. The views
# are written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_parasitics $flow_dir/6_final.spef
report_stage 6_final
