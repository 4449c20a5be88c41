# usage: SPARE_ODB=build/flow/6_final.odb openroad -no_init -exit scripts/spare_leakage.tcl
# The spare cells' leakage at the typical corner, at which sign-off reports
# the block's power.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_256x32 fakeram7_256x34} {
  read_liberty $lib_dir/$master.lib
}
read_db $::env(SPARE_ODB)

set spares [get_cells spare_g*]
if {[llength $spares] == 0} {
  puts "spare_leakage: no spare cells in $::env(SPARE_ODB)"
  exit 1
}
# Inputs are tied, so no spare cell switches. The report's internal and
# switching columns come from its default activity and are not counted.
sta::redirect_string_begin
report_power -instances $spares -digits 6
set report [sta::redirect_string_end]
set total 0.0
set counted 0
foreach line [split $report \n] {
  if {[regexp {^\s*[-+0-9.e]+\s+[-+0-9.e]+\s+([-+0-9.e]+)\s+[-+0-9.e]+\s+(spare_g\S+)$} $line -> leakage name]} {
    set total [expr {$total + $leakage}]
    incr counted
  }
}
if {$counted != [llength $spares]} {
  puts $report
  puts "spare_leakage: read $counted of [llength $spares] spare cells from the report"
  exit 1
}
puts [format "spare_leakage: %d spare cells leak %.4f uW at the typical corner" $counted [expr {$total * 1e6}]]
