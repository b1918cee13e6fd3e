# judged by flow/checks/check_stage.py from the lines that start with "check:"
set stage $::env(CHECK_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set routed [string equal $stage 6_final]
if {$routed} {
  # the extracted wires, with each corner's capacitance as sign-off reads it
  source [file join [file dirname [info script]] corner_spef.tcl]
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $::env(RESULTS_DIR)/6_final.spef $corner $::env(OBJECTS_DIR)]
  }
} else {
  estimate_parasitics -placement
}
# a deliberate fault, to see the check fail
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) != ""} {
  source $::env(CHECK_EDIT)
}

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

# routed layout: the markers of the last detailed route, nets without wires, and hold at the fast corner
if {$routed} {
  verdict hold [expr {$hold >= 0}] [format "%.3f" $hold]
  set markers [expr {[info exists ::env(CHECK_MARKERS)] ? $::env(CHECK_MARKERS) : ""}]
  foreach report {6_eco_drc.rpt 5_route_drc.rpt} {
    if {$markers == "" && [file exists $::env(REPORTS_DIR)/$report]} {
      set markers $::env(REPORTS_DIR)/$report
    }
  }
  if {$markers == ""} {
    verdict route_drc 0 "no report of the router's checker"
  } else {
    set file [open $markers]
    set count [regexp -all {violation type} [read $file]]
    close $file
    verdict route_drc [expr {$count == 0}] "$count violations in [file tail $markers]"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] == "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  verdict unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets without wires [lrange $unrouted 0 9]"
}
