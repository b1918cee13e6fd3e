# the figures that the hand-off check compares, printed alike by the flow's timer and by a plain one

# the worst slack of the paths that start at the data inputs or end at the outputs
proc boundary_slack {delay direction objects} {
  set worst ""
  foreach end [find_timing_paths -$direction $objects -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

proc views_figures {label} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  puts [format "views: %s setup_wns=%.4f setup_tns=%.4f hold_wns=%.4f hold_tns=%.4f %s %s %s %s" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    input_setup=[boundary_slack max from $inputs] input_hold=[boundary_slack min from $inputs] \
    output_setup=[boundary_slack max to $outputs] output_hold=[boundary_slack min to $outputs]]
}
