# the flow leaves the scan enable free, so that the shift paths get hold repair behind the tree
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]

  # scan_en turns only between shift and capture, on the tester's 40 ns cycle, so its paths get six
  # functional periods and keep their hold check at the launch edge
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold 5 -from [get_ports scan_en]
}
