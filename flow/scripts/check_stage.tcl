# judged by flow/checks/check_stage.py from the lines that start with "check:"
set stage $::env(CHECK_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

proc verdict {name ok detail} {
  puts [format "check: %s %s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

# legal placement
set illegal [catch {check_placement -verbose} message]
verdict placement [expr {!$illegal}] [string map {"\n" " "} $message]

# macros inside the core, on the manufacturing grid, placed and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set misplaced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set ongrid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set status [$inst getPlacementStatus]
  if {!$inside || !$ongrid || $status != "FIRM" && $status != "LOCKED" && $status != "COVER"} {
    lappend misplaced "[$inst getName]:$status"
  }
}
verdict macros [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced $misplaced"

# every supply pin on its net
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  verdict supply_$net [expr {!$failed && $message == 1}] [string map {"\n" " "} $message]
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr floating
    }
  }
}
verdict supply_pins [expr {$floating == 0}] "$floating supply pins on no net"

# setup at the slow corner and hold at the fast one
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
verdict setup [expr {$setup >= 0}] [format "%.3f" $setup]
puts [format "figure: setup_wns_ns %.3f" $setup]
puts [format "figure: setup_tns_ns %.3f" [total_negative_slack -max -corner slow]]
puts [format "figure: hold_wns_ns %.3f" $hold]
