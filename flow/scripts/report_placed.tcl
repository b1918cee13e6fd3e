source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set setup [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts [format "placed: setup wns %.3f ns, tns %.2f ns at slow, hold %.3f ns at fast" $setup $total $hold]

report_design_area
report_cell_usage

puts "\nsetup at the slow corner, by path group"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
puts "\nworst setup path of each path group at the slow corner"
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3 -group_path_count 1

puts "\nhold at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
