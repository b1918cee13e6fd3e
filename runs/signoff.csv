name,figure,value
pimc,bench_branch_msps,31
pimc,cell_area_um2,410626
pimc,core_area_um2,6.69079e+06
pimc,die_area_um2,6.80609e+06
pimc,excepted_endpoints,2722
pimc,exceptions,10
pimc,hold_slack_ns,0.092222
pimc,max_delays_ns,26.451
pimc,period_ns,6.451
pimc,power_mw,194.845
pimc,setup_slack_ns,0.589934
pimc,synth_cells,17495
pimc,timed_endpoints,17922
pimc,wire_length_um,1.7263e+06
pimc_branch,bench_branch_msps,31
pimc_branch,cell_area_um2,603428
pimc_branch,core_area_um2,1.43557e+06
pimc_branch,die_area_um2,1.45975e+06
pimc_branch,excepted_endpoints,1300
pimc_branch,exceptions,8
pimc_branch,hold_slack_ns,0.078304
pimc_branch,max_delays_ns,26.451
pimc_branch,period_ns,6.451
pimc_branch,power_mw,40.1553
pimc_branch,setup_slack_ns,0.303402
pimc_branch,synth_cells,38304
pimc_branch,timed_endpoints,15255
pimc_branch,wire_length_um,2.30332e+06
