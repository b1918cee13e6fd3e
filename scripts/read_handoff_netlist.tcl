# a hierarchical hand-off netlist read back with the cells' and the memories' Liberty alone: every module
# must link, the partitions as modules and the memories as library cells
foreach name {VIEWS_TOP VIEWS_LIBS VIEWS_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
if {![link_design -no_black_boxes $::env(VIEWS_TOP)]} {
  error "views: $::env(VIEWS_TOP) links cells that no library has"
}

set modules {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1"] {
  dict lappend modules [get_property $cell ref_name] [get_full_name $cell]
}
dict for {module instances} $modules {
  puts "views: netlist module $module [llength $instances] [join [lsort $instances] { }]"
}

set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
set unbound 0
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    incr unbound
  }
}
set memories {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  dict incr memories [get_property $cell ref_name]
}
dict for {memory count} $memories {
  puts "views: netlist memory $memory $count"
}
puts "views: netlist cells [llength $leaves] without library cell $unbound"
