# latency of the registers inside the partitions: the arrival at each partition's clk_br pin and the
# longest tree path that its slow timing view gives (the shortest one leads to the memories)

proc clock_view_latency {path} {
  set text [read [set file [open $path]]]
  close $file
  if {![regexp -indices {pin\s*\(\s*"?clk_br"?\s*\)} $text found]} {
    error "clock: no pin clk_br in $path"
  }
  set start [lindex $found 0]
  set at [string first "timing_type : max_clock_tree_path" $text $start]
  if {$at < 0 || ![regexp -start $at {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.e]+)} $text -> value]} {
    error "clock: no max_clock_tree_path on clk_br in $path"
  }
  return $value
}

proc clock_partition_flops {} {
  set view ""
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {[string match *pimc_branch_slow.lib $lib]} {
      set view $lib
    }
  }
  if {$view == ""} {
    error "clock: no slow view of the partition"
  }
  set inside [clock_view_latency $view]
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != "pimc_branch"} {
      continue
    }
    set arrival [clock_arrival "[$inst getName]/clk_br"]
    puts [format "clock: %s clk_br at %.3f ns, its registers at %.3f" [$inst getName] $arrival [expr {$arrival + $inside}]]
    set sum [expr {$sum + $arrival + $inside}]
    incr count
  }
  return [expr {$sum / $count}]
}
