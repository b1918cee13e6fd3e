add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1, whose straps are the partition's supply pins
# Metal5 straps over the rows block the rails' vias up to TopMetal1, so Metal5 carries only the memory grids
define_pdn_grid -name partition -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid partition -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid partition -layer TopMetal1 -width 2.2 -pitch 50.16 -offset 25.08 -extend_to_boundary
add_pdn_connect -grid partition -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their Metal4 supply pins
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && [lsearch $memories $master] < 0} {
    lappend memories $master
  }
}
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 40.0 -offset 10.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
