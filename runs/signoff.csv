name,figure,value
pimc,bench_branch_msps,31
pimc,cell_area_um2,395933
pimc,core_area_um2,6.44103e+06
pimc,die_area_um2,6.55799e+06
pimc,excepted_endpoints,2762
pimc,exceptions,10
pimc,hold_slack_ns,0.100407
pimc,max_delays_ns,26.451
pimc,period_ns,6.451
pimc,power_mw,141.226
pimc,setup_slack_ns,0.605694
pimc,synth_cells,15452
pimc,timed_endpoints,18012
pimc,wire_length_um,1.71546e+06
pimc_branch,bench_branch_msps,31
pimc_branch,cell_area_um2,596740
pimc_branch,core_area_um2,1.3907e+06
pimc_branch,die_area_um2,1.4121e+06
pimc_branch,excepted_endpoints,1324
pimc_branch,exceptions,8
pimc_branch,hold_slack_ns,0.074663
pimc_branch,max_delays_ns,26.451
pimc_branch,period_ns,6.451
pimc_branch,power_mw,28.3243
pimc_branch,setup_slack_ns,0.414591
pimc_branch,synth_cells,36216
pimc_branch,timed_endpoints,15309
pimc_branch,wire_length_um,2.20918e+06
