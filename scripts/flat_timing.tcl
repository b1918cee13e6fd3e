source [file join [file dirname [info script]] flat_design.tcl]

set report [flat_setting FLAT_REPORT]
file delete $report
set boundary [get_pins [lmap instance $flat_instances {format %s/* $instance}]]

proc failing_endpoints {scene delay} {
  return [llength [find_timing_paths -scenes $scene -path_delay $delay -slack_max -1e-6 -group_path_count 1000000 -endpoint_path_count 1]]
}

# one path of each group crosses a partition edge, and the worst of them counts
proc boundary_slack {scene delay pins} {
  set worst ""
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

# enable pins of the functional clock gates in every copy: the stop gates drive a partition's clock pin
set gate_enables {}
foreach cell [get_cells -hierarchical -quiet *u_gate_*/u_cell] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend gate_enables [get_pins [get_full_name $cell]/GATE]
  }
}

proc gate_slack {scene delay pins} {
  if {[llength $pins] == 0} {
    return none
  }
  set worst ""
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -to $pins -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return unconstrained
  }
  return [format %.3f $worst]
}

puts "flat timing: [llength $gate_enables] functional clock gates"
puts [format "%-6s %-6s %10s %10s %6s %10s %10s %6s %16s %16s %12s %12s" mode corner setup_wns setup_tns fail \
  hold_wns hold_tns fail boundary_setup boundary_hold gate_setup gate_hold]
set misses {}
foreach mode $flat_modes {
  foreach corner $flat_corners {
    set scene ${mode}_$corner
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set gate_setup [gate_slack $scene max $gate_enables]
    set gate_hold [gate_slack $scene min $gate_enables]
    puts [format "%-6s %-6s %10.3f %10.2f %6d %10.3f %10.2f %6d %16s %16s %12s %12s" $mode $corner \
      $setup [total_negative_slack -max -scene $scene] [failing_endpoints $scene max] \
      $hold [total_negative_slack -min -scene $scene] [failing_endpoints $scene min] \
      [boundary_slack $scene max $boundary] [boundary_slack $scene min $boundary] $gate_setup $gate_hold]
    if {$gate_setup eq "unconstrained" || $gate_hold eq "unconstrained"} {
      lappend misses "clock gate enables untimed in $scene"
    }
    if {$setup < 0} {
      lappend misses "setup in $scene"
    }
    if {$hold < 0} {
      lappend misses "hold in $scene"
    }

    # worst paths of each group, and the worst across the partition edges
    report_checks -scenes $scene -path_delay max -format end -group_path_count 5 >> $report
    report_checks -scenes $scene -path_delay min -format end -group_path_count 5 >> $report
    report_checks -scenes $scene -path_delay min_max -through $boundary -fields {slew capacitance} -digits 3 >> $report
  }
}

puts "flat timing: report in $report"
if {[llength $misses]} {
  puts "flat timing: FAIL ([join $misses {, }])"
  exit 1
}
puts "flat timing: PASS"
