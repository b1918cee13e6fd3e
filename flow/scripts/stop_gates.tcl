# each stop gate stands beside the clk_br pin of the partition that it feeds, just clear of the halo, so the
# branch clock leaves the centre of the cross on a short wire
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo
set clearance [expr {round(($halo + 2) * $units)}]

proc stop_gate_row {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

set placed 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] != "sg13g2_slgcp_1"} {
    continue
  }
  set pin "NULL"
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin == "NULL"} {
    continue
  }
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]

  # out across the partition edge that holds the pin
  set edges [lsort -integer -index 0 [list [list [expr {abs($x - [$box xMin])}] west] \
    [list [expr {abs($x - [$box xMax])}] east] [list [expr {abs($y - [$box yMin])}] south] \
    [list [expr {abs($y - [$box yMax])}] north]]]
  switch [lindex $edges 0 1] {
    west {set x [expr {[$box xMin] - $clearance - $width}]}
    east {set x [expr {[$box xMax] + $clearance}]}
    south {set y [expr {[$box yMin] - $clearance - $height}]}
    north {set y [expr {[$box yMax] + $clearance}]}
  }
  set row [stop_gate_row $block $x $y]
  if {$row == "NULL"} {
    error "stop gates: no row at the clk_br pin of [[$pin getInst] getName]"
  }
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
  $gate setOrient [$row getOrient]
  $gate setLocation $x $row_y
  $gate setPlacementStatus FIRM
  incr placed
}
if {$placed} {
  puts "stop gates: $placed gates beside their partitions' clock pins"
}
