# Hold repair leaves endpoints whose driver net also feeds setup-critical
# logic, such as a scan input on a flop's functional output, because it
# buffers the whole net. Each such endpoint gets delay cells on its own pin,
# one at a time, while its hold slack is short and its setup slack allows.
proc mend_hold {stage margin} {
  set delay_cell HB2xp67_ASAP7_75t_R
  set mended 0
  # the paths go stale with the first edit, so their endpoints are taken first
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set pin [get_pins $name]
    for {set count 0} {$count < 6} {incr count} {
      if {[get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < 40.0} {
        break
      }
      insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name ${stage}_hold_delay -net_name ${stage}_hold_delay
      incr mended
    }
  }
  puts "$stage: $mended delay cells on [llength $names] endpoints that hold repair left"
}
