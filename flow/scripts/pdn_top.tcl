add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 in the cross, TopMetal2 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 50.16 -offset 25.08
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins join the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells pimc_branch -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# tap tables: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name tables -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tables -layer Metal5 -width 2.2 -pitch 30.0 -offset 8.0
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}
