# the flow leaves the scan enable free, so that the shift paths get hold repair behind the tree
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
