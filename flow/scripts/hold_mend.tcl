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

# Hold endpoints under the margin after repair are listed. Those between zero
# and the margin pass, because the margin covers the shift that routing brings
# and the later rounds repair again on extracted parasitics. One still under
# zero has resisted both hold repair and the delay cells on its own pin, so
# the stage fails.
proc check_hold {stage margin} {
  set short 0
  set failing 0
  set worst_slack ""
  set worst_name ""
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set name [get_full_name [get_property $path endpoint]]
    puts [format "%s: hold %.1f ps at %s" $stage $slack $name]
    incr short
    if {$slack < 0.0} {
      incr failing
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_name $name
    }
  }
  puts "$stage: $short hold endpoints under [format %.1f $margin] ps after repair"
  if {$failing} {
    error [format "%s: %d hold endpoints under 0 ps after repair, worst %.1f ps at %s" $stage $failing $worst_slack $worst_name]
  }
}
