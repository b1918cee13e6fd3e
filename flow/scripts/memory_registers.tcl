# each memory read lands in a register at the macro's pin edge: with the clock to A_DOUT at 5.3 ns the
# read path has no room for a wire, so the read registers are set in the channel under their pins and held there
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign $::env(MACRO_PLACE_HALO) halo
set halo [expr {round($halo * [$block getDbUnitsPerMicron])}]

proc memory_row_order {rows pin_y macro_box halo} {
  set found {}
  foreach row $rows {
    set box [$row getBBox]
    if {$pin_y <= [$macro_box yMin]} {
      if {[$box yMax] <= [$macro_box yMin] - $halo} {
        lappend found [list [expr {[$macro_box yMin] - [$box yMax]}] $row]
      }
    } elseif {[$box yMin] >= [$macro_box yMax] + $halo} {
      lappend found [list [expr {[$box yMin] - [$macro_box yMax]}] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set held 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set macro_box [$macro getBBox]

  # the register behind each data output, in the order of the pins along the edge
  set registers {}
  set pin_y 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_y [$pin yMin]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] == "D" && [[$load getInst] findITerm SCD] != "NULL"} {
        lappend registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst]]
      }
    }
  }
  set registers [lsort -integer -index 0 $registers]

  # rows nearest the pin edge first, filled from the pins' side of the macro
  set rows [memory_row_order [$block getRows] $pin_y $macro_box $halo]
  set row_index 0
  set next_x [$macro_box xMin]
  foreach entry $registers {
    lassign $entry pin_x flop
    set width [[$flop getMaster] getWidth]
    set x [expr {max($next_x, ($pin_x - $width / 2) / $site_width * $site_width)}]
    if {$x + $width > [$macro_box xMax]} {
      incr row_index
      set next_x [$macro_box xMin]
      set x [expr {max($next_x, ($pin_x - $width / 2) / $site_width * $site_width)}]
    }
    if {$row_index >= [llength $rows]} {
      error "memory registers: no room in the channel of [$macro getName]"
    }
    set row [lindex $rows $row_index]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + ($x - $origin + $site_width - 1) / $site_width * $site_width}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [lindex [$row getOrigin] 1]
    $flop setPlacementStatus FIRM
    set next_x [expr {$x + $width}]
    incr held
  }
}
puts "memory registers: $held read registers held at their memories' pins"
