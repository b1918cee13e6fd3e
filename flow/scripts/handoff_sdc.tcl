# the constraints of one mode as this layout reads them, written out command by command with every value
# substituted, so that a timer with only the PDK reads them without the sign-off helper
set mode $::env(VIEWS_MODE)
set design $::env(DESIGN_NAME)
set scripts [file dirname [file normalize [info script]]]
set project [file dirname [file dirname $scripts]]
set constraints [file join $project constraints $design.$mode.sdc]
set views $::env(VIEWS_DIR)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the routed layout with the parasitics of the hand-off at every corner, read before the constraints as
# sign-off reads them, because the port budgets count from the mean clock arrival of the routed tree
set layout $::env(RESULTS_DIR)/6_final.odb
read_db $layout
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $views ${design}_$corner.spef]
}
set ::clock_tree_built 1

# recorder
# Only calls made by the constraint files themselves are kept, at the level that they are sourced at.
# The helper's own queries and propagation run deeper or from its own file, and are left out.
set constraint_folder [file dirname $constraints]
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_input_delay set_output_delay
  set_input_transition set_driving_cell set_load set_max_fanout set_max_transition set_max_capacitance
  set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing group_path
  set_data_check set_max_time_borrow set_logic_zero set_logic_one set_logic_dc unset_case_analysis}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  current_design}
set recorded {}
set queried {}
foreach command [concat $sdc_commands $sdc_queries] {
  rename ::$command ::recorded_$command
}
foreach command $sdc_commands {
  proc ::$command args [format {
    set frame [info frame -1]
    if {[info level] == 1 && [dict exists $frame file]
        && [file dirname [dict get $frame file]] eq $::constraint_folder} {
      lappend ::recorded [list [dict get $frame file] [dict get $frame line] %1$s $args]
    }
    uplevel 1 [list ::recorded_%1$s {*}$args]
  } $command]
}
foreach command $sdc_queries {
  proc ::$command args [format {
    set result [uplevel 1 [list ::recorded_%1$s {*}$args]]
    set frame [info frame -1]
    if {[info level] == 1 && [dict exists $frame file]
        && [file dirname [dict get $frame file]] eq $::constraint_folder && $result ne ""} {
      dict lappend ::queried $result [list [dict get $frame file] [dict get $frame line] [list %1$s {*}$args]]
    }
    return $result
  } $command]
}

uplevel #0 [list source $constraints]

foreach command [concat $sdc_commands $sdc_queries] {
  rename ::$command {}
  rename ::recorded_$command ::$command
}
if {[llength $recorded] == 0} {
  error "sdc: $constraints gave no constraints"
}

# words of the written commands
# An object list that a query of the constraint files returned is written as that query, the one on the
# command's own line where several gave it, and any other list as queries of its own names, taking the
# patterns of the queries whose results it strings together.
proc query_text {result {file ""} {line ""}} {
  set entries [dict get $::queried $result]
  foreach entry $entries {
    if {[lindex $entry 0] eq $file && [lindex $entry 1] == $line} {
      return [lindex $entry 2]
    }
  }
  return [lindex $entries 0 2]
}

proc object_kind {value} {
  set kind ""
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return ""
    }
    if {$kind ne "" && $type ne $kind} {
      error "sdc: a list of both ${kind}s and ${type}s"
    }
    set kind $type
  }
  return $kind
}

# a pattern list in braces, as write_sdc gives it, where no pattern needs more quoting than that
proc pattern_word {patterns} {
  if {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_*?./-]+$} [lindex $patterns 0]]} {
    return [lindex $patterns 0]
  }
  foreach pattern $patterns {
    if {[regexp {[\s{}\\]} $pattern]} {
      return [list $patterns]
    }
  }
  return "{[join $patterns { }]}"
}

proc object_query {kind value} {
  set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} $kind]
  set patterns {}
  set index 0
  while {$index < [llength $value]} {
    set best {}
    set best_length 0
    dict for {result entries} $::queried {
      set text [query_text $result]
      set length [llength $result]
      if {[lindex $text 0] eq $query && [llength $text] == 2 && $length > $best_length
          && [lrange $value $index [expr {$index + $length - 1}]] eq $result} {
        set best [lindex $text 1]
        set best_length $length
      }
    }
    if {$best_length == 0} {
      set item [lindex $value $index]
      set best [list [expr {$kind eq "Clock" ? [get_name $item] : [get_full_name $item]}]]
      set best_length 1
    }
    lappend patterns {*}$best
    incr index $best_length
  }
  return "\[$query [pattern_word $patterns]\]"
}

proc sdc_word {value file line} {
  set kind [object_kind $value]
  if {[dict exists $::queried $value]} {
    set text [query_text $value $file $line]
    if {[llength $text] == 1} {
      return "\[$text\]"
    }
    if {$kind ne "" && [llength $text] == 2} {
      return "\[[lindex $text 0] [pattern_word [lindex $text 1]]\]"
    }
  }
  if {$kind ne ""} {
    return [object_query $kind $value]
  }
  if {[regexp {^_[0-9a-f]+_p_\w+} $value]} {
    error "sdc: cannot write $value"
  }

  # a budget computed in the constraints (0.57 * 40.0 gives 22.799999999999997) is written to nine
  # significant digits, more than the timer keeps in its single-precision delays
  if {[string is double -strict $value] && [string length $value] > 10} {
    return [format %.9g $value]
  }
  return [list $value]
}

# the paragraph of a line, and the nearest block of comment lines above it in that paragraph
array set file_lines {}
proc comment_above {file line} {
  if {![info exists ::file_lines($file)]} {
    set handle [open $file]
    set ::file_lines($file) [split [read $handle] "\n"]
    close $handle
  }
  set lines $::file_lines($file)
  set block {}
  set block_start ""
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      if {$block_start eq "" || $block_start == $index + 1} {
        set block [linsert $block 0 $text]
        set block_start $index
      }
    }
    incr index -1
  }
  return [list "$file:$index" "$file:$block_start" $block]
}

proc project_path {path} {
  set prefix "$::project/"
  if {[string first $prefix $path] == 0} {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

# the hand-off file
set digest [lindex [exec sha256sum $layout] 0]
set output_path [file join $views $design.$mode.sdc]
set output [open $output_path.new w]
puts $output "# Written by the flow from [project_path $constraints] and the files that it sources, evaluated on the"
puts $output "# routed layout [project_path $layout] with its extracted parasitics at the [join $::env(CORNERS) {, }]"
puts $output "# corners. Each port budget counts from the register clock pin that lay nearest the mean clock arrival at"
puts $output "# every corner (-reference_pin)."
puts $output "# layout sha256 $digest"
set paragraph ""
set comment ""
foreach entry $recorded {
  lassign $entry file line command arguments
  lassign [comment_above $file $line] paragraph_key comment_key block
  if {$paragraph_key ne $paragraph} {
    puts $output ""
    set paragraph $paragraph_key
  }
  if {$comment_key ne $comment} {
    foreach text $block {
      puts $output $text
    }
    set comment $comment_key
  }
  puts $output [join [concat $command [lmap argument $arguments {sdc_word $argument $file $line}]] " "]
}
close $output
file rename -force $output_path.new $output_path

# the same constraints as the timer holds them, for the comparison with a reading of the hand-off file
write_sdc -no_timestamp $::env(VIEWS_EVALUATED)
puts "sdc: $output_path, [llength $recorded] commands from [project_path $constraints]"
