source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

file mkdir $::env(PARASITICS_DIR)
estimate_parasitics -placement -spef_file $::env(PARASITICS_DIR)/$::env(STAGE).spef
