# the flat design: the top with every partition linked as its netlist, one scene for each mode and corner
proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
  return $::env($name)
}

proc flat_file {path} {
  if {![file readable $path]} {
    error "flat: cannot read $path"
  }
  return $path
}

set flat_modes [flat_setting FLAT_MODES]
set flat_corners [flat_setting FLAT_CORNERS]
set flat_top [flat_setting FLAT_TOP]
set flat_partition [flat_setting FLAT_PARTITION]
set ::clock_tree_built [expr {[flat_setting FLAT_CLOCK_TREE] == 1}]

# libraries of every corner
foreach corner $flat_corners {
  set flat_libraries($corner) {}
  foreach library [flat_setting FLAT_LIBS_$corner] {
    read_liberty [flat_file $library]
    lappend flat_libraries($corner) $library
  }
}

# netlists, linked without empty boxes
foreach netlist [flat_setting FLAT_NETLISTS] {
  read_verilog [flat_file $netlist]
}
if {![link_design -no_black_boxes $flat_top]} {
  error "flat: $flat_top links cells that no library has"
}
set flat_instances [lmap cell [get_cells -filter "ref_name == $flat_partition"] {get_property $cell full_name}]
if {[llength $flat_instances] == 0} {
  error "flat: $flat_top holds no $flat_partition"
}
puts "flat: $flat_top with [llength $flat_instances] copies of $flat_partition ([join $flat_instances {, }])"

# constraints of each mode, then its scenes
foreach mode $flat_modes {
  foreach sdc [flat_setting FLAT_SDC_$mode] {
    read_sdc -mode $mode [flat_file $sdc]
  }
}
set flat_scenes {}
foreach mode $flat_modes {
  foreach corner $flat_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $flat_libraries($corner)
    lappend flat_scenes ${mode}_$corner
  }
}

# parasitics: the top's own, and each partition's read into every copy. Extracted files are read with each
# corner's capacitance scaled as sign-off reads them (FLAT_SCALE_SPEF = 1), from copies in FLAT_SCRATCH.
set flat_scale [expr {[info exists ::env(FLAT_SCALE_SPEF)] && $::env(FLAT_SCALE_SPEF) == 1}]
if {$flat_scale} {
  source [file join [file dirname [file normalize [info script]]] .. flow scripts corner_spef.tcl]
  foreach level {top partition} {
    file mkdir [file join [flat_setting FLAT_SCRATCH] $level]
  }
}
foreach corner $flat_corners {
  set top_spef [flat_file [flat_setting FLAT_SPEF_$corner]]
  set partition_spef [flat_file [flat_setting FLAT_PARTITION_SPEF_$corner]]
  if {$flat_scale} {
    set top_spef [corner_spef $top_spef $corner [file join [flat_setting FLAT_SCRATCH] top]]
    set partition_spef [corner_spef $partition_spef $corner [file join [flat_setting FLAT_SCRATCH] partition]]
  }
  foreach mode $flat_modes {
    read_spef -corner ${mode}_$corner $top_spef
    foreach instance $flat_instances {
      read_spef -corner ${mode}_$corner -path $instance $partition_spef
    }
  }
}

# a file that matches no net leaves its level bare, so each level must be almost fully annotated;
# ties, unloaded nets and, before the tree, clock nets lack estimates (under 3% of a level)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated(top) 0
foreach instance $flat_instances {
  set unannotated($instance) 0
}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set level top
  foreach instance $flat_instances {
    if {[string match "$instance/*" [string trim $line]]} {
      set level $instance
    }
  }
  incr unannotated($level)
}
set flat_bare {}
set partition_nets 0
foreach instance $flat_instances {
  set nets [llength [get_nets -quiet $instance/*]]
  incr partition_nets $nets
  set share [expr {100.0 * $unannotated($instance) / max($nets, 1)}]
  puts [format "flat: %s %d of %d nets without parasitics (%.1f%%)" $instance $unannotated($instance) $nets $share]
  if {$share > 5.0} {
    lappend flat_bare $instance
  }
}
set nets [expr {[llength [get_nets -hierarchical *]] - $partition_nets}]
set share [expr {100.0 * $unannotated(top) / max($nets, 1)}]
puts [format "flat: %s %d of %d nets without parasitics (%.1f%%)" $flat_top $unannotated(top) $nets $share]
if {$share > 5.0} {
  lappend flat_bare $flat_top
}
if {[llength $flat_bare]} {
  error "flat: parasitics missing on [join $flat_bare {, }]"
}
puts "flat: clocks [expr {$::clock_tree_built ? {propagated through the tree} : {ideal, no clock tree built}}]"
