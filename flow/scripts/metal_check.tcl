# The router's own rule check (drt::check_drc) of a whole routed layout,
# held wires and changed wires alike: METAL_CHECK_ODB in, METAL_CHECK_OUT
# out. metal_drc.py compares the change's final layout with its start.
read_db $::env(METAL_CHECK_ODB)
drt::check_drc -output_file $::env(METAL_CHECK_OUT)
if {![file exists $::env(METAL_CHECK_OUT)]} {
  error "metal_check: no report written"
}
