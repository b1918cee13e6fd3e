# the flow leaves the scan enable free, so that the shift paths get hold repair behind the tree
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]

  # scan_en turns only between shift and capture, on the tester's 40 ns cycle, so its paths get six
  # functional periods and keep their hold check at the launch edge
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold 5 -from [get_ports scan_en]

  # into the other clocks' registers the crossing bound of one clk_core period would take over, so the same six
  # periods are given there
  set others [get_clocks -quiet {clk_tx clk_rx clk_reg}]
  if {[llength $others]} {
    set_max_delay [expr {6 * 6.451}] -from [get_ports scan_en] -to $others
  }
}

# planned clock offsets
# The tree clocks the memories and the registers behind their read data ahead of the other registers. Until
# it is built their clock pins carry that advance as ideal latency, so that placement times the paths from
# the memory channels as the tree will; behind the tree the latency goes, since it would hold them ideal.
set advances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  lappend advances "[$inst getName]/A_CLK" $::env(CLOCK_MEMORY_ADVANCE)
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] == "D" && [[$load getInst] findITerm CLK] != "NULL"} {
        lappend advances "[[$load getInst] getName]/CLK" $::env(CLOCK_READ_ADVANCE)
      }
    }
  }
}
foreach {pin advance} $advances {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency [get_pins $pin]
  } else {
    set_clock_latency [expr {-$advance}] [get_pins $pin]
  }
}
