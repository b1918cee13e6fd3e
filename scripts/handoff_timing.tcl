# a level's hand-off views read by a plain timer: the PDK's and the memories' Liberty (and the partition's
# view at the top), the hand-off netlist, SDC and SPEF of one mode at one corner. With VIEWS_CONSTRAINTS the
# project's own constraint file is sourced in place of the hand-off SDC, with the sign-off helper that it reads.
proc view_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
  return $::env($name)
}

proc view_file {path} {
  if {![file readable $path]} {
    error "views: cannot read $path"
  }
  return $path
}

set top [view_setting VIEWS_TOP]
set label "[view_setting VIEWS_LEVEL] [view_setting VIEWS_MODE] [view_setting VIEWS_CORNER]"

# libraries ahead of the netlist, so that the memories and the partition link as cells and not as its
# black-box modules
foreach library [view_setting VIEWS_LIBS] {
  read_liberty [view_file $library]
}
read_verilog [view_file [view_setting VIEWS_NETLIST]]
if {![link_design -no_black_boxes $top]} {
  error "views: $top links cells that no library has"
}
set hierarchical [get_cells -quiet -hierarchical -filter "is_hierarchical == 1"]
if {[llength $hierarchical]} {
  error "views: [get_full_name [lindex $hierarchical 0]] and [llength $hierarchical] in all are modules, not cells"
}

# the project's constraints measure the routed tree, so they follow the parasitics and the SPEF is read again
# after them, because a load set after it is not timed until then
set spef [view_file [view_setting VIEWS_SPEF]]
if {[info exists ::env(VIEWS_CONSTRAINTS)] && $::env(VIEWS_CONSTRAINTS) ne ""} {
  set reading project
  read_spef $spef
  set ::clock_tree_built 1
  source [view_file $::env(VIEWS_CONSTRAINTS)]
  read_spef $spef
} else {
  set reading handoff
  read_sdc [view_file [view_setting VIEWS_SDC]]
  read_spef $spef
}

source [file join [file dirname [file normalize [info script]]] .. flow scripts views_figures.tcl]
views_figures "$reading $label"
set report [view_setting VIEWS_REPORT]
report_checks -path_delay max -format end -group_path_count 5 > $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_checks -path_delay max -fields {slew capacitance} -digits 4 >> $report
report_checks -path_delay min -fields {slew capacitance} -digits 4 >> $report
report_tns -digits 4 >> $report
report_worst_slack -max -digits 4 >> $report
report_worst_slack -min -digits 4 >> $report
report_check_types -violators >> $report
