set scripts [file dirname [info script]]
source $scripts/clock_tools.tcl
set block [ord::get_db_block]

# the constraints again, now on the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
source $scripts/flow_constraints.tcl
estimate_parasitics -placement

# register latency: the partition's from its plan, the top's from the partitions' flops
if {[$block findBTerm clk_br] != "NULL"} {
  set clock clk_br
  set prefix clock
  set target $::env(CLOCK_PARTITION_LATENCY)
} else {
  set clock clk_core
  set prefix clock_core
  source $scripts/clock_partitions.tcl
  set target [clock_partition_flops]
}
set root_net [$block findNet ${prefix}_registers]
set grouped {}
foreach name [concat {*}[dict values $::clock_groups]] {
  lappend grouped [get_full_name [get_pins $name]]
}
# the delay line sets the ungated registers, and the gates' group is then fed where the registers behind
# the gates meet them
set gated [clock_gated_sinks [clock_functional_gates]]
foreach pin $gated {
  lappend grouped [get_full_name $pin]
}
set registers {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $grouped} {
    lappend registers $pin
  }
}
set line [clock_delay_line $root_net $registers $target $clock]
set mean [clock_mean_arrival $registers]
foreach name [clock_gate_group_names $prefix] {
  if {$::env(CLOCK_BALANCE_GATES)} {
    clock_balance_gates $name $::env(CLOCK_BALANCE_CELL)
  }
  clock_tap $name $line $mean [clock_gated_sinks [clock_group_gates $name]]
}

# memories run ahead of the registers that write them, for their input hold, and the registers behind the
# memories' read data run ahead too, for the long way from the memory channels into the logic
if {[dict exists $::clock_groups ${prefix}_memories]} {
  clock_tap ${prefix}_memories $line [expr {$mean - $::env(CLOCK_MEMORY_ADVANCE)}]
}
if {[dict exists $::clock_groups ${prefix}_read_registers]} {
  clock_tap ${prefix}_read_registers $line [expr {$mean - $::env(CLOCK_READ_ADVANCE)}]
}

# clk_tx and clk_rx with gates: the ungated registers wait behind a delay line for the deepest group's flops,
# and each group is then fed where its flops meet them
foreach name {clk_tx clk_rx} {
  set root_net [$block findNet ${name}_registers]
  if {$root_net == "NULL"} {
    continue
  }
  set target 0.0
  foreach group [clock_gate_group_names $name] {
    if {$::env(CLOCK_BALANCE_GATES)} {
      clock_balance_gates $group $::env(CLOCK_BALANCE_CELL)
    }
    set target [expr {max($target, [clock_mean_arrival [clock_gated_sinks [clock_group_gates $group]]])}]
  }
  set registers {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $grouped} {
      lappend registers $pin
    }
  }
  set port_line [clock_delay_line $root_net $registers $target $name]
  set port_mean [clock_mean_arrival $registers]
  foreach group [clock_gate_group_names $name] {
    clock_tap $group [concat [list [[$block findBTerm $name] getNet]] $port_line] $port_mean \
      [clock_gated_sinks [clock_group_gates $group]]
  }
}

# hand-built cells and nets stay as built
foreach inst $::clock_hand_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $::clock_hand_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "clock: [llength $::clock_hand_cells] hand-built clock cells"

global_connect
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect

estimate_parasitics -placement
foreach name [list $clock clk_tx clk_rx clk_reg] {
  if {[llength [get_clocks -quiet $name]] == 0} {
    continue
  }
  set pins [all_registers -clock $name -edge_triggered -clock_pins]
  lassign [clock_spread $pins] early late
  puts [format "clock: %s %d registers, latency %.3f to %.3f ns at slow, mean %.3f" $name [llength $pins] \
    $early $late [clock_mean_arrival $pins]]
}
