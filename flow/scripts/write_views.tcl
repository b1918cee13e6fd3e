# one corner a session, or every view takes the slow corner's clock-to-output
set corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] corner_spef.tcl]
load_design 6_final.odb 6_final.views.sdc
read_spef [corner_spef $::env(RESULTS_DIR)/6_final.spef $corner $::env(OBJECTS_DIR)]
set_propagated_clock [all_clocks]

# the view carries the clock's latency inside the partition, not the source latency
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
