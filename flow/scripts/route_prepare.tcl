# capacity kept back on each layer: Metal2 crowds the pins and slows detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# margins of the repair that follows
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ROUTE_CAP_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)

# antenna diodes at hardened partitions
# The partition's abstract has no antenna values, so a net across its edge can break the rule unseen. Each of
# its inputs gets a diode beside the pin, and each gate that it drives one beside the gate.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round(8 * $units)}]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc route_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock] || [string match RM_IHPSG13_* [[$partition getMaster] getName]]} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$net getSigType] == "CLOCK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      # outside the partition, across the pin's edge
      if {abs($x - [$box xMin]) < $units} {
        set x [expr {$x - $reach - [$diode getWidth]}]
      } elseif {abs($x - [$box xMax]) < $units} {
        set x [expr {$x + $reach}]
      }
      if {abs($y - [$box yMin]) < $units} {
        set y [expr {$y - $reach - [$diode getHeight]}]
      } elseif {abs($y - [$box yMax]) < $units} {
        set y [expr {$y + $reach}]
      }
      route_diode $block $diode $net $x $y "antenna_[$partition getName]_[incr count]"
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          route_diode $block $diode $net $x $y "antenna_[$partition getName]_[incr count]"
        }
      }
    }
  }
}
if {$count} {
  puts "route: $count antenna diodes at the partitions' pins"
  global_connect
  detailed_placement
}
