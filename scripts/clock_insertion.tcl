source [file join [file dirname [info script]] flat_design.tcl]

# domains as root:clock,clock and limits as clock:ns
foreach entry [flat_setting CLOCK_DOMAINS] {
  lassign [split $entry :] root members
  set domain_clocks($root) [split $members ,]
}
foreach entry [flat_setting CLOCK_INSERTION_LIMITS] {
  lassign [split $entry :] root limit
  set insertion_limit($root) $limit
}
set skew_limit [flat_setting CLOCK_SKEW_LIMIT]
set level_skew_limit [flat_setting CLOCK_LEVEL_SKEW_LIMIT]
set scene [lindex $flat_scenes 0]

proc clock_domain {clock} {
  foreach root [array names ::domain_clocks] {
    foreach pattern $::domain_clocks($root) {
      if {[string match $pattern $clock]} {
        return $root
      }
    }
  }
  return ""
}

# the capture clock of each flop's hold or removal check: its late insertion, ideal or propagated
set insertion [dict create]
foreach end [find_timing_paths -to [all_registers -edge_triggered -data_pins] -path_delay min \
    -group_path_count 100000000 -endpoint_path_count 1] {
  if {[$end is_path_delay]} {
    continue
  }
  set cell [get_property [$end pin] instance]
  set name [get_property $cell full_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [dict exists $insertion $name]} {
    continue
  }
  dict set insertion $name [list [sta::time_sta_ui [$end target_clk_delay]] [get_property [$end target_clk] name]]
}

set unplaced {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_property $cell full_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  if {![dict exists $insertion $name]} {
    lappend unplaced $name
    continue
  }
  lassign [dict get $insertion $name] delay clock
  set root [clock_domain $clock]
  if {$root eq ""} {
    lappend unplaced $name
    continue
  }
  set level top
  foreach instance $flat_instances {
    if {[string match "$instance/*" $name]} {
      set level $instance
    }
  }
  lappend arrivals($root,$level) [list $delay $name]
}
if {[llength $unplaced]} {
  puts "clocks: [llength $unplaced] flops without a timed clock, first [lrange $unplaced 0 4]"
}

puts [format "%-9s %-10s %6s %9s %9s %9s" domain level flops earliest latest skew]
set misses {}
foreach root [lsort [array names domain_clocks]] {
  set levels [lsort [lmap key [array names arrivals $root,*] {lindex [split $key ,] 1}]]
  if {[llength $levels] == 0} {
    lappend misses "$root reaches no flop"
    continue
  }
  foreach level $levels {
    set sorted [lsort -real -index 0 $arrivals($root,$level)]
    set earliest($level) [lindex $sorted 0]
    set latest($level) [lindex $sorted end]
    set skew [expr {[lindex $latest($level) 0] - [lindex $earliest($level) 0]}]
    puts [format "%-9s %-10s %6d %9.3f %9.3f %9.3f" $root $level [llength $sorted] \
      [lindex $earliest($level) 0] [lindex $latest($level) 0] $skew]
    if {$skew > $skew_limit} {
      lappend misses [format "%s skew %.3f ns in %s (%s to %s)" $root $skew $level \
        [lindex $earliest($level) 1] [lindex $latest($level) 1]]
    }
    if {[info exists insertion_limit($root)] && [lindex $latest($level) 0] > $insertion_limit($root)} {
      lappend misses [format "%s insertion %.3f ns at %s" $root [lindex $latest($level) 0] [lindex $latest($level) 1]]
    }
  }

  # top flops against each partition's, the larger of the two worst pairs
  if {"top" in $levels} {
    foreach level $levels {
      if {$level eq "top"} {
        continue
      }
      set skew [expr {max([lindex $latest($level) 0] - [lindex $earliest(top) 0], [lindex $latest(top) 0] - [lindex $earliest($level) 0])}]
      puts [format "%-9s %-10s %6s %9s %9s %9.3f" $root "top-$level" "" "" "" $skew]
      if {$skew > $level_skew_limit} {
        lappend misses [format "%s skew %.3f ns between the top and %s" $root $skew $level]
      }
    }
  }
  unset -nocomplain earliest latest
}

set limits [join [lmap root [lsort [array names insertion_limit]] {format "%s %s" $root $insertion_limit($root)}] ", "]
puts "clocks: at $scene, insertion at most $limits ns, skew $skew_limit ns within a level and $level_skew_limit ns between the top and a partition"
if {!$::clock_tree_built} {
  puts "clocks: ideal, since no tree is built, so every figure is the ideal latency"
}
if {[llength $unplaced]} {
  lappend misses "[llength $unplaced] flops without a timed clock"
}
if {[llength $misses]} {
  puts "clocks: FAIL ([join $misses {; }])"
  exit 1
}
puts "clocks: PASS"
