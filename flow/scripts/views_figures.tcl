# the figures that the hand-off check compares, printed alike by the flow's timer and by a plain one

# the worst slack of the paths that start at the data inputs or end at the outputs, or, with through, that pass
# any of the pins
proc boundary_slack {delay direction objects} {
  if {![llength $objects]} {
    return none
  }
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

# the data pins of the instances of the hardened partitions (masters in VIEWS_BLOCKS) that a level holds, by
# direction, their clock pins left out: the paths through them are those that the partition's Liberty times
proc block_pins {direction} {
  if {![info exists ::env(VIEWS_BLOCKS)] || $::env(VIEWS_BLOCKS) eq ""} {
    return {}
  }
  set pins {}
  foreach master $::env(VIEWS_BLOCKS) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == $direction"] {
        if {![get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# the worst slack of the paths between registers, which no port budget and so no reference register touches
proc core_slack {delay} {
  set worst ""
  foreach end [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $delay \
                 -group_path_count 1 -endpoint_path_count 1] {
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
  puts [format "views: %s setup_wns=%.4f setup_tns=%.4f hold_wns=%.4f hold_tns=%.4f %s %s %s %s %s %s %s %s" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    input_setup=[boundary_slack max from $inputs] input_hold=[boundary_slack min from $inputs] \
    output_setup=[boundary_slack max to $outputs] output_hold=[boundary_slack min to $outputs] \
    block_in_hold=[boundary_slack min through [block_pins input]] \
    block_out_hold=[boundary_slack min through [block_pins output]] \
    core_setup=[core_slack max] core_hold=[core_slack min]]
}
