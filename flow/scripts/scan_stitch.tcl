set block [ord::get_db_block]

# with every pin fixed the flow has placed no cell yet, and the chains are ordered by place
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -density [place_density_with_lb_addon] -overflow 0.3 \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_is_flop {inst} {
  return [expr {[$inst findITerm SCD] != "NULL"}]
}

# the port behind buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock != "NULL" && ![scan_is_flop $inst]} {
      set net [$clock getNet]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return "[$inst getName]/[[$driver getMTerm] getName]"
  }
  return ""
}

# first stage of a synchronizer: data from another clock, a constant (reset release) or the wrapper's own name
proc scan_first_stage {inst} {
  if {[string match *stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    return 0
  }
  set driver [scan_driver $net]
  if {$driver == "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[scan_is_flop $source]} {
    return [expr {$::scan_domain([$source getName]) != $::scan_domain([$inst getName])}]
  }
  return 0
}

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_output_net {block flop} {
  set output [$flop findITerm Q]
  set net [$output getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# the port leaves its tie cell for the chain's last flop
proc scan_drive_port {block name net} {
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old == "NULL" || [llength [$old getBTerms]]} {
    return
  }
  set terms [$old getITerms]
  if {[llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]} {
    set tie [[lindex $terms 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a snake through bands of the domain's bounding box
proc scan_order {flops} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set count [llength $flops]
  set band [expr {max(sqrt(2.0 * max($x1 - $x0, 1) * max($y1 - $y0, 1) / $count), 5000.0)}]
  set keys {}
  foreach flop $flops x $xs y $ys {
    set row [expr {int(($y - $y0) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keys [list $row $along $flop]
  }
  set keys [lsort -integer -index 0 [lsort -real -index 1 $keys]]
  return [lmap key $keys {lindex $key 2}]
}

proc scan_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# flops by clock domain
set scan_masters [lmap pair $::env(SCAN_CELLS) {lindex [split $pair :] 1}]
array unset ::scan_domain
array set flops_of {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set domain [scan_clock_root [$inst findITerm CLK]]
  set ::scan_domain([$inst getName]) $domain
  lappend flops_of($domain) $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %s" chain domain flops "first .. last"]
set stitched 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain chains
  set chains [split $chains ,]
  set members [expr {[info exists flops_of($domain)] ? $flops_of($domain) : {}}]
  unset -nocomplain flops_of($domain)
  set order [scan_order $members]
  set size [expr {([llength $order] + [llength $chains] - 1) / [llength $chains]}]
  foreach chain $chains {
    set part [lrange $order 0 [expr {$size - 1}]]
    set order [lrange $order $size end]
    set input [scan_port_net $block "scan_in\[$chain\]"]
    set port_in [scan_centre [$block findBTerm "scan_in\[$chain\]"]]
    if {[llength $part] == 0} {
      utl::warn FLW 901 "scan: chain $chain of $domain has no flops"
      scan_drive_port $block "scan_out\[$chain\]" $input
      continue
    }
    if {[scan_distance $port_in [scan_centre [lindex $part end]]] < [scan_distance $port_in [scan_centre [lindex $part 0]]]} {
      set part [lreverse $part]
    }

    # the chain ends on no synchronizer's first stage: the nearest flop that is none moves to the end
    if {[scan_first_stage [lindex $part end]]} {
      set keep -1
      for {set index [expr {[llength $part] - 2}]} {$index >= 0} {incr index -1} {
        if {![scan_first_stage [lindex $part $index]]} {
          set keep $index
          break
        }
      }
      if {$keep < 0} {
        error "scan: chain $chain of $domain holds only first synchronizer stages"
      }
      set part [concat [lreplace $part $keep $keep] [list [lindex $part $keep]]]
    }

    set net $input
    foreach flop $part {
      [$flop findITerm SCD] connect $net
      set net [scan_output_net $block $flop]
    }
    scan_drive_port $block "scan_out\[$chain\]" $net
    incr stitched [llength $part]
    puts $report [format "%-6s %-10s %7d  %s .. %s" $chain $domain [llength $part] \
      [[lindex $part 0] getName] [[lindex $part end] getName]]
  }
}
close $report

set left [array names flops_of]
if {[llength $left]} {
  error "scan: flops on clocks without chains: $left"
}
puts "scan: $stitched flops in [llength [concat {*}[lmap entry $::env(SCAN_CHAINS) {split [lindex [split $entry :] 1] ,}]]] chains"
