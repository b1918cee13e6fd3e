source [file join [file dirname [info script]] clock_tools.tcl]

set block [ord::get_db_block]
set ::clock_hand_cells {}
set ::clock_hand_nets {}

# reset release and scan enable
# Placement strung rebuffer chains on these nets, so each is taken back to its driver and rebuilt as an even
# tree, eight loads a buffer.
array set reached {}
foreach inst [$block getInsts] {
  foreach pin_name {RESET_B SCE} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    set root [fanout_root_of $iterm]
    if {$root != "NULL"} {
      incr reached([$root getName])
    }
  }
}
foreach name [lsort [array names reached]] {
  if {$reached($name) < 64} {
    continue
  }
  set prefix "tree_[string map {/ _ . _ [ _ ] _ \\ {} $ {}} $name]"
  fanout_tree $name $prefix sg13g2_buf_4 sg13g2_buf_8
}

# partition: root cells at the clk_br pin for the registers' tree, the memories' and the read registers'
set ::clock_groups [dict create]
set ::clock_port_roots {}
if {[$block findBTerm clk_br] != "NULL"} {
  set port [$block findBTerm clk_br]
  set port_net [$port getNet]
  lassign [clock_centre $port] x y
  clock_group $port_net clock_memories [clock_memory_pins $port_net]
  clock_group $port_net clock_read_registers [clock_read_register_pins $port_net]
  clock_gate_groups $port_net clock
  clock_split $port_net clock_registers $::clock_cell $x $y [clock_ungrouped $port_net]
}

# top: a trunk from the clk_core pin down the north arm to the stop gates at the centre, where the roots of
# the register, memory and read register trees stand
if {[$block findBTerm clk_core] != "NULL"} {
  set port [$block findBTerm clk_core]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "sg13g2_slgcp_1" && [clock_is_stop_gate $inst]} {
      lappend gates [$inst findITerm CLK]
    }
  }
  if {[llength $gates] == 0} {
    error "clock: no stop gates"
  }
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [clock_centre [$gate getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $gates]}]
  set centre_y [expr {$sum_y / [llength $gates]}]
  lassign [clock_centre $port] port_x port_y
  set centre [clock_trunk [$port getNet] clock_core_trunk $port_x $port_y $port_x $centre_y \
    $::env(CLOCK_TRUNK_STEP) $::clock_cell]

  clock_group $centre clock_core_memories [clock_memory_pins $centre]
  clock_group $centre clock_core_read_registers [clock_read_register_pins $centre]
  clock_gate_groups $centre clock_core
  set registers {}
  foreach iterm [clock_ungrouped $centre] {
    if {[lsearch $gates $iterm] < 0} {
      lappend registers $iterm
    }
  }
  clock_split $centre clock_core_registers $::clock_cell $centre_x $centre_y $registers
  puts "clock: trunk of [llength $::clock_hand_cells] cells to [llength $gates] stop gates, [llength $registers] registers behind the root"
}

# top: where clk_tx or clk_rx clocks gates, the ungated registers get a root of their own at the port, which
# the delay line feeds after the tree is built
foreach name {clk_tx clk_rx} {
  set port [$block findBTerm $name]
  if {$port == "NULL" || [llength [clock_gate_pins [$port getNet]]] == 0} {
    continue
  }
  set port_net [$port getNet]
  lassign [clock_centre $port] x y
  clock_gate_groups $port_net $name
  clock_split $port_net ${name}_registers $::clock_cell $x $y [clock_ungrouped $port_net]
  lappend ::clock_port_roots ${name}_registers
}

# the gate groups, the port roots and a tree below each functional gate join the tree builder's nets
set tree_nets [concat [lsearch -all -inline -glob [lsort [dict keys $::clock_groups]] *_gates_*] $::clock_port_roots]
set functional_gates [clock_functional_gates]
foreach gate $functional_gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
if {[llength $tree_nets]} {
  clock_add_tree_nets $tree_nets
}
puts "clock: [llength $functional_gates] functional clock gates in [llength [lsearch -all -glob [dict keys $::clock_groups] *_gates_*]] groups by depth"
