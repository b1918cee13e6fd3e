# detailed routing starts only from a global route that is near timing closure
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts [format "route: global route setup %.3f ns (tns %.2f) at slow, hold %.3f ns at fast" $setup \
  [total_negative_slack -max -corner slow] $hold]
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
if {$setup < $::env(ROUTE_SETUP_FLOOR)} {
  error [format "route: setup %.3f ns at global route is below the floor of %.3f ns" $setup $::env(ROUTE_SETUP_FLOOR)]
}
