name,figure,value
pimc,bench_branch_msps,31
pimc,cell_area_um2,394011
pimc,core_area_um2,6.5487e+06
pimc,die_area_um2,6.6602e+06
pimc,excepted_endpoints,2762
pimc,exceptions,10
pimc,hold_slack_ns,0.104772
pimc,max_delays_ns,26.451
pimc,period_ns,6.451
pimc,power_mw,140.221
pimc,setup_slack_ns,0.81027
pimc,synth_cells,15452
pimc,timed_endpoints,18012
pimc,wire_length_um,1.61695e+06
pimc_branch,bench_branch_msps,31
pimc_branch,cell_area_um2,600438
pimc_branch,core_area_um2,1.41138e+06
pimc_branch,die_area_um2,1.43174e+06
pimc_branch,excepted_endpoints,1324
pimc_branch,exceptions,8
pimc_branch,hold_slack_ns,0.092824
pimc_branch,max_delays_ns,26.451
pimc_branch,period_ns,6.451
pimc_branch,power_mw,28.2081
pimc_branch,setup_slack_ns,0.435788
pimc_branch,synth_cells,36216
pimc_branch,timed_endpoints,15309
pimc_branch,wire_length_um,2.26521e+06
