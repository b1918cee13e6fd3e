# balanced buffer trees for static high-fanout nets (reset release, scan enable)

proc fanout_is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc fanout_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc fanout_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# loads behind buffers and inverter pairs, with the repeaters that lead to them
proc fanout_collect {net parity leaves_name repeaters_name} {
  upvar 1 $leaves_name leaves
  upvar 1 $repeaters_name repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[fanout_is_repeater $inst] && ![$inst isFixed]} {
      set output [fanout_output $inst]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend repeaters $inst
        fanout_collect [$output getNet] [expr {$parity ^ $inverting}] leaves repeaters
        continue
      }
    }
    lappend leaves [list $iterm $parity]
  }
}

proc fanout_centre {objects} {
  set x 0
  set y 0
  foreach object $objects {
    lassign $object item cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $objects]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# halves along the longer side until every group has at most size members
proc fanout_split {objects size} {
  if {[llength $objects] <= $size} {
    return [list $objects]
  }
  set xs [lmap object $objects {lindex $object 1}]
  set ys [lmap object $objects {lindex $object 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $objects]
  # groups fill up in whole multiples of the size, so the tree stays even
  set groups [expr {([llength $objects] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * $size}]
  if {$half >= [llength $objects]} {
    set half [expr {[llength $objects] / 2}]
  }
  return [concat [fanout_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [fanout_split [lrange $sorted $half end] $size]]
}

proc fanout_place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# rebuilds the tree below net: leaves of the net's own polarity are clustered by place, eight a buffer, and
# the levels above are clustered alike until the driver sees at most eight buffers
proc fanout_tree {net_name prefix leaf_cell upper_cell} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    error "fanout tree: no net $net_name"
  }
  set leaves {}
  set repeaters {}
  fanout_collect $net 0 leaves repeaters

  # leaves of the other polarity keep their inverters
  set objects {}
  foreach leaf $leaves {
    lassign $leaf iterm parity
    if {$parity} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend objects [list $iterm $x $y]
  }
  foreach object $objects {
    set iterm [lindex $object 0]
    $iterm disconnect
  }

  # repeaters left without loads go
  set removed 0
  foreach inst [lreverse $repeaters] {
    set output [fanout_output $inst]
    set out_net [$output getNet]
    if {$out_net != "NULL" && [llength [$out_net getITerms]] > 1} {
      continue
    }
    if {$out_net != "NULL" && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  set db [ord::get_db]
  set level 0
  set count 0
  while {1} {
    set cell [expr {$level == 0 ? $leaf_cell : $upper_cell}]
    set master [$db findMaster $cell]
    set next {}
    set groups [fanout_split $objects 8]
    if {[llength $groups] == 1 && $level > 0} {
      break
    }
    foreach group $groups {
      lassign [fanout_centre $group] x y
      set name "${prefix}_${level}_[llength $next]"
      set inst [odb::dbInst_create $block $master ${name}_buffer]
      set out_net [odb::dbNet_create $block $name]
      [$inst findITerm X] connect $out_net
      foreach object $group {
        set load [lindex $object 0]
        $load connect $out_net
      }
      fanout_place $inst $x $y
      lappend next [list [$inst findITerm A] $x $y]
      incr count
    }
    set objects $next
    incr level
  }

  # the root stands at the driver
  set driver [fanout_driver $net]
  if {$driver != "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set master [$db findMaster $upper_cell]
  set root [odb::dbInst_create $block $master "${prefix}_root_buffer"]
  set root_net [odb::dbNet_create $block "${prefix}_root"]
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  foreach object $objects {
    [lindex $object 0] connect $root_net
  }
  fanout_place $root $x $y
  incr count
  puts "fanout tree: $net_name drives [llength $leaves] loads through $count buffers in [expr {$level + 1}] levels, $removed repeaters removed"
  return $count
}

# the net that the most loads of a pin reach through repeaters
proc fanout_root_of {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [fanout_driver $net]
    if {$driver == "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![fanout_is_repeater $inst] || [$inst isFixed]} {
      return $net
    }
    set input [$inst findITerm A]
    set net [$input getNet]
  }
  return "NULL"
}
