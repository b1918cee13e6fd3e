name,figure,value
pimc,bench_branch_msps,31
pimc,cell_area_um2,390637
pimc,core_area_um2,6.69079e+06
pimc,die_area_um2,6.80609e+06
pimc,excepted_endpoints,2762
pimc,exceptions,10
pimc,hold_slack_ns,0.114182
pimc,max_delays_ns,26.451
pimc,period_ns,6.451
pimc,power_mw,140.11
pimc,setup_slack_ns,0.877808
pimc,synth_cells,15452
pimc,timed_endpoints,18012
pimc,wire_length_um,1.65735e+06
pimc_branch,bench_branch_msps,31
pimc_branch,cell_area_um2,588782
pimc_branch,core_area_um2,1.43557e+06
pimc_branch,die_area_um2,1.45975e+06
pimc_branch,excepted_endpoints,1324
pimc_branch,exceptions,8
pimc_branch,hold_slack_ns,0.041658
pimc_branch,max_delays_ns,26.451
pimc_branch,period_ns,6.451
pimc_branch,power_mw,28.1479
pimc_branch,setup_slack_ns,0.283802
pimc_branch,synth_cells,36216
pimc_branch,timed_endpoints,15309
pimc_branch,wire_length_um,2.27046e+06
