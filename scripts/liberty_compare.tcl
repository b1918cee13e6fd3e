# one level's final netlist timed with one revision of the cells' Liberty at one corner and in one mode, under the
# project's constraints, on the flow's extracted SPEF scaled for the corner
#
# LC_LABEL      the line's label: reading, mode, corner and revision
# LC_TOP        the module to link
# LC_LIBS       the cells' Liberty of the revision and the memories' (and, read as a view, the partition's) at the corner
# LC_NETLISTS   the level's final netlist, and for the flat top also the partition's
# LC_SPEF       the level's SPEF at the corner
# LC_PARTITION  optional: the partition module, linked as its netlist, whose SPEF LC_PARTITION_SPEF is read into
#               every instance
# LC_CONSTRAINTS the project's constraint file of the mode
# LC_REPORT     the report of the worst paths
proc lc_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "liberty compare: $name is not set"
  }
  return $::env($name)
}

proc lc_file {path} {
  if {![file readable $path]} {
    error "liberty compare: cannot read $path"
  }
  return $path
}

# the revision that the cells' file gives in its header
proc lc_revision {path} {
  set input [open $path]
  set head [read $input 4000]
  close $input
  if {![regexp {revision\s*:\s*"\$Revision:\s*([^ $"]+)} $head -> revision]} {
    return unknown
  }
  return $revision
}

set top [lc_setting LC_TOP]
set revisions {}
foreach library [lc_setting LC_LIBS] {
  read_liberty [lc_file $library]
  if {[string match *sg13g2_stdcell_* [file tail $library]]} {
    lappend revisions [lc_revision $library]
  }
}
foreach netlist [lc_setting LC_NETLISTS] {
  read_verilog [lc_file $netlist]
}
if {![link_design -no_black_boxes $top]} {
  error "liberty compare: $top links cells that no library has"
}

set partition [expr {[info exists ::env(LC_PARTITION)] ? $::env(LC_PARTITION) : ""}]
set instances {}
if {$partition ne ""} {
  set instances [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]
  if {![llength $instances]} {
    error "liberty compare: $top holds no $partition"
  }
}

# the constraints measure the routed tree, so they follow the parasitics, which are read again after them
proc lc_parasitics {} {
  read_spef [lc_file $::env(LC_SPEF)]
  foreach instance $::instances {
    read_spef -path $instance [lc_file $::env(LC_PARTITION_SPEF)]
  }
}
lc_parasitics
set ::clock_tree_built 1
source [lc_file [lc_setting LC_CONSTRAINTS]]
lc_parasitics

set summary [format "liberty: %s setup_wns=%.4f setup_tns=%.4f hold_wns=%.4f hold_tns=%.4f cells=%s partitions=%d" \
  [lc_setting LC_LABEL] [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [total_negative_slack -min] [join [lsort -unique $revisions] /] [llength $instances]]
set report [lc_setting LC_REPORT]
report_checks -path_delay max -format end -group_path_count 5 > $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_checks -path_delay max -fields {slew capacitance} -digits 4 >> $report
report_checks -path_delay min -fields {slew capacitance} -digits 4 >> $report

# printed after the reports, because the judge takes a log that holds this line for a finished session
puts $summary
