# cells and taps of the hand-built parts of the clock trees
source [file join [file dirname [info script]] fanout_tree.tcl]

set ::clock_cell sg13g2_buf_8

proc clock_centre {object} {
  if {[catch {$object getAvgXY} place] == 0 && [lindex $place 0]} {
    return [lrange $place 1 2]
  }
  if {[catch {$object getBBox} box]} {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer at x y between two nets, placed for legalisation; it is named after the net that it drives
proc clock_buffer {name cell input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::clock_hand_cells $inst
  return $inst
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lappend ::clock_hand_nets $net
  return $net
}

# the loads of a net (all, or those given) move behind a new buffer at x y, which the net drives
proc clock_split {net name cell x y {loads ""}} {
  set output [clock_net $name]
  if {$loads == ""} {
    set loads [clock_loads $net]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  clock_buffer $name $cell $net $output $x $y
  return $output
}

# the loads of a net move to the end of a buffered line from x0 y0 to x1 y1; returns the last net
proc clock_trunk {net name x0 y0 x1 y1 step cell} {
  set loads [clock_loads $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set last [clock_line $net $name $x0 $y0 $x1 $y1 $step $cell]
  foreach iterm $loads {
    $iterm connect $last
  }
  return $last
}

# buffers every step um on the straight way from x0 y0 to x1 y1; returns the last net
proc clock_line {net name x0 y0 x1 y1 step cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / ($step * $units))))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {round($x0 + ($x1 - $x0) * $index / double($count))}]
    set y [expr {round($y0 + ($y1 - $y0) * $index / double($count))}]
    set output [clock_net "${name}_$index"]
    clock_buffer "${name}_$index" $cell $net $output $x $y
    set net $output
  }
  return $net
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc clock_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# given clock pins move to a net of their own behind a root cell beside net's driver, so the tree builder
# gives them a tree apart from the registers'; the group is tapped from the delay line later
proc clock_group {net name pins} {
  if {[llength $pins] == 0} {
    return "NULL"
  }
  dict set ::clock_groups $name [lmap iterm $pins {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  set driver [fanout_driver $net]
  if {$driver == "NULL"} {
    lassign [clock_centre [lindex [$net getBTerms] 0]] x y
  } else {
    lassign [clock_centre [$driver getInst]] x y
  }
  puts "clock: [llength $pins] clock pins in group $name"
  return [clock_split $net $name $::clock_cell $x $y $pins]
}

# memories' clock pins among a net's loads
proc clock_memory_pins {net} {
  set pins {}
  foreach iterm [clock_loads $net] {
    if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# whether a net reaches a port through repeaters, upstream or downstream
proc clock_port_upstream {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver [fanout_driver $net]
    if {$driver == "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![fanout_is_repeater [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc clock_port_downstream {net depth} {
  if {$net == "NULL" || $depth > 16} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[fanout_is_repeater $inst] && [clock_port_downstream [[fanout_output $inst] getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# loads of a net that no group has taken
proc clock_ungrouped {net} {
  set roots [lmap name [dict keys $::clock_groups] {expr {"${name}_buffer"}}]
  set loads {}
  foreach iterm [clock_loads $net] {
    if {[[$iterm getInst] getName] ni $roots} {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock pins on net of the registers that take the memories' read data; those at the ends of a scan chain
# stay on the register tree, since sign-off holds port registers near the tree's mean
proc clock_read_register_pins {net} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set flop [$load getInst]
        if {[[$load getMTerm] getName] != "D" || [$flop findITerm CLK] == "NULL"} {
          continue
        }
        set scan_in [$flop findITerm SCD]
        if {$scan_in != "NULL" && [clock_port_upstream [$scan_in getNet]]} {
          continue
        }
        if {[clock_port_downstream [[$flop findITerm Q] getNet] 0] || [[$flop findITerm CLK] getNet] != $net} {
          continue
        }
        lappend pins [$flop findITerm CLK]
      }
    }
  }
  return $pins
}

# a delay line between the tree's root cell and the tree, lengthened until the registers' mean arrival
# reaches target; returns the nets of the line in order
proc clock_delay_line {root_net registers target name} {
  set line [list $root_net]
  lassign [clock_centre [[fanout_driver $root_net] getInst]] x y
  set mean [clock_mean_arrival $registers]
  set step 0
  puts [format "clock: %s registers at %.3f ns before the delay line, target %.3f" $name $mean $target]
  while {$mean < $target} {
    set head [lindex $line end]
    set next [clock_split $head "${name}_delay_$step" $::clock_cell $x $y]
    estimate_parasitics -placement
    set after [clock_mean_arrival $registers]
    # the last cell stays only if it brings the mean nearer the target
    if {$after - $target > $target - $mean} {
      clock_undo_split $head $next
      estimate_parasitics -placement
      break
    }
    lappend line $next
    set mean $after
    incr step
  }
  puts [format "clock: %s delay line of %d cells, registers at %.3f ns" $name $step $mean]
  return $line
}

proc clock_undo_split {head next} {
  foreach iterm [$next getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $head
    }
  }
  set inst [[fanout_driver $next] getInst]
  set ::clock_hand_cells [lsearch -all -inline -not $::clock_hand_cells $inst]
  odb::dbInst_destroy $inst
  set ::clock_hand_nets [lsearch -all -inline -not $::clock_hand_nets $next]
  odb::dbNet_destroy $next
}

# a group's tree is fed from the point of the delay line where its clocks, or the given pins behind them,
# land nearest to target
proc clock_tap {name line target {pins ""}} {
  set root [[ord::get_db_block] findInst ${name}_buffer]
  set input [$root findITerm A]
  if {$pins == ""} {
    set pins [lmap pin [dict get $::clock_groups $name] {get_pins $pin}]
  }
  set best_tap ""
  foreach candidate [concat [list [$input getNet]] $line] {
    $input disconnect
    $input connect $candidate
    estimate_parasitics -placement
    set error [expr {abs([clock_mean_arrival $pins] - $target)}]
    if {$best_tap == "" || $error < $best_error} {
      set best_error $error
      set best_tap $candidate
    }
  }
  $input disconnect
  $input connect $best_tap
  estimate_parasitics -placement
  lassign [clock_spread $pins] early late
  puts [format "clock: %s fed from %s, %d pins at %.3f to %.3f ns, target %.3f" $name [$best_tap getName] \
    [llength $pins] $early $late $target]
}

# functional clock gates: every sg13g2_slgcp_1 but the stop gates, which drive a partition's clock pin
proc clock_is_stop_gate {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc clock_functional_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1" && ![clock_is_stop_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# clock pins of the functional gates among a net's loads
proc clock_gate_pins {net} {
  set pins {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] == "CLK"
        && ![clock_is_stop_gate $inst]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# each gate's output net gets a tree of its own, so it joins the nets that the tree builder is given
proc clock_add_tree_nets {names} {
  set arguments $::env(CTS_ARGS)
  set index [lsearch -exact $arguments -clk_nets]
  if {$index < 0} {
    error "clock: CTS_ARGS has no -clk_nets"
  }
  incr index
  lset arguments $index [concat [lindex $arguments $index] $names]
  set ::env(CTS_ARGS) $arguments
}

# clock pins of the flops behind the given gates, through the tree below each
proc clock_gated_sinks {gates} {
  set pins {}
  foreach gate $gates {
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[fanout_is_repeater $inst]} {
          set output [[fanout_output $inst] getNet]
          if {$output != "NULL"} {
            lappend nets $output
          }
        } else {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $pins
}

# functional gates among a net's loads, grouped by the depth of the tree below each at eight loads a net,
# each group behind a root cell of its own
proc clock_gate_groups {net prefix} {
  set groups [dict create]
  foreach iterm [clock_gate_pins $net] {
    set loads [llength [clock_loads [[[$iterm getInst] findITerm GCLK] getNet]]]
    set depth 0
    for {set reach 8} {$reach < $loads} {set reach [expr {$reach * 8}]} {
      incr depth
    }
    dict lappend groups ${prefix}_gates_$depth $iterm
  }
  foreach name [lsort [dict keys $groups]] {
    clock_group $net $name [dict get $groups $name]
  }
}

# names of a clock's gate groups, and the instances of the gates in one
proc clock_gate_group_names {prefix} {
  return [lsort [lsearch -all -inline -glob [dict keys $::clock_groups] ${prefix}_gates_*]]
}

proc clock_group_gates {name} {
  set block [ord::get_db_block]
  return [lmap pin [dict get $::clock_groups $name] {$block findInst [string range $pin 0 end-4]}]
}

# the trees below a group's gates differ with the spread of their flops, and a FIFO word spans the whole FIFO, so
# each earlier bank is brought to the group's latest by buffers ahead of its gate's clock pin
proc clock_balance_gates {name cell} {
  set gates {}
  set target 0.0
  foreach gate [clock_group_gates $name] {
    set bank [clock_gated_sinks [list $gate]]
    if {[llength $bank] == 0} {
      continue
    }
    lappend gates $gate
    set banks($gate) $bank
    set target [expr {max($target, [clock_mean_arrival $bank])}]
  }
  set pins [concat {*}[lmap gate $gates {set banks($gate)}]]
  lassign [clock_spread $pins] early late
  set added 0
  set index 0
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    set mean [clock_mean_arrival $banks($gate)]
    lassign [clock_centre $gate] x y
    set step 0
    while {$mean < $target} {
      set head [$pin getNet]
      set next [clock_split $head "${name}_balance_${index}_$step" $cell $x $y [list $pin]]
      estimate_parasitics -placement
      set after [clock_mean_arrival $banks($gate)]
      if {$after - $target > $target - $mean} {
        clock_undo_split $head $next
        estimate_parasitics -placement
        break
      }
      set mean $after
      incr step
    }
    incr added $step
    incr index
  }
  lassign [clock_spread $pins] balanced_early balanced_late
  puts [format "clock: %s banks of %d gates from %.3f to %.3f ns, with %d buffers from %.3f to %.3f" $name \
    [llength $gates] $early $late $added $balanced_early $balanced_late]
}
