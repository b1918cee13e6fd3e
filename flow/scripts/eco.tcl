# last repair on the routed layout: slew, load, setup and hold as sign-off reads them, from the extracted wires
# with each corner's capacitance, then an incremental route of the nets that changed
set scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $scripts/corner_spef.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner $::env(OBJECTS_DIR)]
  }
}

# test_mode is held by case analysis in every mode, and the repair leaves a held net as it is, while sign-off
# judges its slew all the same: the hold is lifted while slew, load and fanout are counted and repaired
proc eco_hold_test_mode {held} {
  set port [get_ports -quiet test_mode]
  if {[llength $port] == 0} {
    return
  }
  if {$held} {
    set_case_analysis 0 $port
  } else {
    unset_case_analysis $port
  }
}

proc eco_violators {} {
  eco_hold_test_mode 0
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  eco_hold_test_mode 1
  return $count
}

proc eco_figures {when} {
  puts [format "eco: %s: setup %.3f ns at slow, hold %.3f ns at fast, %d slew, load or fanout violators" $when \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [eco_violators]]
}

# each net's pins with their places, to find the nets that the repair touched
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

remove_fillers
eco_extract 6_eco_before
eco_figures before
eco_hold_test_mode 0
report_check_types -max_slew -max_capacitance -max_fanout -violators
eco_hold_test_mode 1

# A rerouted net can run longer than its estimate, round a memory where the channel is full, so the round is
# repeated on the new wires until nothing is left to repair.
set round 0
while {[eco_violators] > 0 || [worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
  incr round
  if {$round > $::env(ECO_ROUNDS)} {
    puts "eco: violations left after $::env(ECO_ROUNDS) rounds"
    break
  }
  set before [eco_net_pins $block]
  global_route -start_incremental
  eco_hold_test_mode 0
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  eco_hold_test_mode 1
  if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {[worst_slack -min -corner fast] < 0} {
    repair_timing -hold -hold_margin 0
  }
  detailed_placement
  set after [eco_net_pins $block]
  set touched 0
  dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] != $entry} {
      set wire [[$block findNet $name] getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: round $round, $touched nets touched"
  global_route -end_incremental
  set markers $::env(REPORTS_DIR)/6_eco_drc.rpt
  file delete $markers
  detailed_route -output_drc $markers -verbose 1
  if {[file exists $markers] && [regexp -all {violation type} [read [set file [open $markers]]][close $file]]} {
    error "eco: the reroute left violations, in $markers"
  }
  eco_extract 6_eco_after
  eco_figures "after round $round"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
