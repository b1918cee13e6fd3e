# the routed level as sign-off reads it, under the project's own constraints or, with VIEWS_SDC, under the
# hand-off SDC, for the comparison with the hand-off views
set mode $::env(VIEWS_MODE)
set views_corners $::env(CORNERS)
set design $::env(DESIGN_NAME)
set scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics first, since the port budgets follow the routed tree; read again after the constraints,
# because a load set after them is not timed until then
proc read_views_spef {} {
  foreach corner $::views_corners {
    read_spef -corner $corner [file join $::env(VIEWS_DIR) ${::design}_$corner.spef]
  }
}
read_views_spef
set ::clock_tree_built 1
if {[info exists ::env(VIEWS_SDC)] && $::env(VIEWS_SDC) ne ""} {
  set reading readback
  read_sdc $::env(VIEWS_SDC)
} else {
  set reading flow
  source [file join $scripts .. .. constraints $design.$mode.sdc]
}
read_views_spef

source $scripts/views_figures.tcl
views_figures "$reading $design $mode [join $views_corners +]"
if {[info exists ::env(VIEWS_WRITTEN)] && $::env(VIEWS_WRITTEN) ne ""} {
  write_sdc -no_timestamp $::env(VIEWS_WRITTEN)
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew capacitance} -digits 4
report_checks -path_delay min -fields {slew capacitance} -digits 4
