# the routed level in one mode at one corner, as sign-off reads it: the committed constraints after the tree,
# extracted parasitics, clocks propagated
set mode $::env(REPORT_MODE)
set report_corner $::env(CORNERS)
set scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source [file join $scripts .. .. constraints $::env(DESIGN_NAME).$mode.sdc]
source $::env(LAYER_PARASITICS_FILE)
source $scripts/corner_spef.tcl
read_spef [corner_spef $::env(RESULTS_DIR)/6_final.spef $report_corner $::env(OBJECTS_DIR)]

set prefix "final: $mode $report_corner"
puts [format "%s setup wns %.3f ns, tns %.3f ns" $prefix [worst_slack -max] [total_negative_slack -max]]
puts [format "%s hold wns %.3f ns, tns %.3f ns" $prefix [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# latency of the flops of each clock, and of the partitions' flops from their views
proc report_flops {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_generated]} {
    continue
  }
  set pins [report_flops $name]
  if {[llength $pins] == 0} {
    continue
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  dict set means $name $mean
  puts [format "%s clock %s: %d flops, latency %.3f to %.3f ns, mean %.3f, skew %.3f" $prefix $name [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach memory $memories {
  set pin [get_pins [get_full_name $memory]/A_CLK]
  puts [format "%s memory %s clock at %.3f ns" $prefix [get_full_name $memory] [get_property $pin arrival_max_rise]]
}

# partitions: clk_br pin plus the longest tree path of the view read for this corner
set partitions [get_cells -quiet -filter "ref_name == pimc_branch"]
if {[llength $partitions]} {
  set view ""
  foreach lib [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS) $::env(ADDITIONAL_TYP_LIBS)] {
    if {[string match *pimc_branch_${report_corner}.lib $lib]} {
      set view $lib
    }
  }
  source $scripts/clock_partitions.tcl
  set inside [clock_view_latency $view]
  foreach partition $partitions {
    set arrival [get_property [get_pins [get_full_name $partition]/clk_br] arrival_max_rise]
    set flops [expr {$arrival + $inside}]
    puts [format "%s partition %s: clk_br at %.3f ns, flops up to %.3f, %.3f from the top's clk_core flops" $prefix \
      [get_full_name $partition] $arrival $flops [expr {$flops - [dict get $means clk_core]}]]
  }
}
