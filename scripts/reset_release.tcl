source [file join [file dirname [info script]] flat_design.tcl]

set tie_cells [flat_setting TIE_CELLS]
set report [flat_setting FLAT_REPORT]
file delete $report

proc pin_driver {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    return $other
  }
  return ""
}

proc is_tied {pin} {
  set driver [pin_driver $pin]
  return [expr {$driver ne "" && [get_property [get_property $driver instance] ref_name] in $::tie_cells}]
}

# a reset synchronizer's last stage: its D comes from a flop whose D is tied high
proc synchronizer_kind {cell} {
  set data [get_pins -quiet -of_objects $cell -filter "name == D"]
  if {$data eq ""} {
    return register
  }
  set driver [pin_driver $data]
  if {$driver eq ""} {
    return register
  }
  set first [get_property $driver instance]
  set first_data [get_pins -quiet -of_objects $first -filter "name == D"]
  if {$first_data ne "" && [is_tied $first_data]} {
    return synchronizer
  }
  return register
}

# every asynchronous set or clear: released by a register, held by the reset pin's bound, or tied off
set async_pins [all_registers -edge_triggered -async_pins]
foreach corner $flat_corners {
  set scene func_$corner
  foreach delay {max min} {
    foreach end [find_timing_paths -scenes $scene -to $async_pins -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
      set pin [get_property [$end pin] full_name]
      if {[$end is_path_delay]} {
        set bounded($pin) 1
        continue
      }
      set start [get_property $end startpoint]
      if {[catch {get_property $start instance} cell]} {
        set source [get_property $start full_name]
        set source_cell($source) ""
      } else {
        set source [get_property $cell full_name]
        set source_cell($source) $cell
      }
      set slack [get_property $end slack]
      set released($pin) $source
      set key $source,$corner,[$end check_role]
      if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
        set worst_pin($key) $pin
      }
      dict set pins_of $source $pin 1
    }
  }
}

set tied 0
set open {}
foreach pin $async_pins {
  set name [get_property $pin full_name]
  if {[info exists released($name)]} {
    continue
  }
  if {[info exists bounded($name)]} {
    continue
  }
  if {[is_tied $pin]} {
    incr tied
    continue
  }
  lappend open $name
}

set header [format "%-58s %-12s %6s" source kind pins]
foreach corner $flat_corners {
  append header [format " %14s %14s" recovery_$corner removal_$corner]
}
puts $header
set misses {}
set synchronizers 0
foreach source [lsort [dict keys $pins_of]] {
  set kind port
  if {$source_cell($source) ne ""} {
    set kind [synchronizer_kind $source_cell($source)]
  }
  if {$kind eq "synchronizer"} {
    incr synchronizers
  }
  set line [format "%-58s %-12s %6d" $source $kind [dict size [dict get $pins_of $source]]]
  foreach corner $flat_corners {
    foreach role {recovery removal} {
      set key $source,$corner,$role
      if {![info exists worst($key)]} {
        append line [format " %14s" none]
        lappend misses "$source has no $role check at $corner"
        continue
      }
      append line [format " %14.3f" $worst($key)]
      if {$worst($key) < 0} {
        lappend misses [format "%s %s %.3f ns at %s (%s)" $role $corner $worst($key) $worst_pin($key) $source]
      }
    }
  }
  puts $line
}

set report_file [open $report w]
foreach source [lsort [dict keys $pins_of]] {
  puts $report_file "$source"
  foreach pin [lsort [dict keys [dict get $pins_of $source]]] {
    puts $report_file "  $pin"
  }
}
close $report_file

puts "resets: [dict size $pins_of] sources ($synchronizers reset synchronizers) release [array size released] pins;\
[array size bounded] pins are the synchronizers' own stages, bounded from the reset pin; $tied are tied off"
if {$synchronizers == 0} {
  lappend misses "no release comes from a reset synchronizer"
}
if {[llength $open]} {
  lappend misses "[llength $open] pins with no release check, first [lrange $open 0 4]"
}
puts "resets: every release in $report"
if {[llength $misses]} {
  puts "resets: FAIL ([join [lrange $misses 0 19] {; }][expr {[llength $misses] > 20 ? {; ...} : {}}])"
  exit 1
}
puts "resets: PASS"
