# soft_active of each branch sequencer: cleared in RESUME, or when the wait for idle ends into HALT, where release
# 1.3 clears it whenever that wait ends (eco/branch_seq_soft_active.patch)
#
#   next = (old_next | (WAIT_IDLE & idle_seen & wait_count == 3 & run & soft_active)) & !RESUME
#
# old_next is the release's own next-state net, which stays as it was. run is branch_run && !sleep, and the
# branch_run flops hold the inverted value, so run = nor(branch_run flop, sleep flop).
set scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $scripts/corner_spef.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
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

proc eco_figures {when} {
  puts [format "eco: %s: setup %.3f ns at slow, hold %.3f ns at fast" $when \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# registers by their RTL name, the library's suffix and escapes taken off
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_branch_ctrl/.*|u_reg_file/branch_run\[\d\])\$_DFF} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register_q {registers name} {
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  set net [[[dict get $registers $name] findITerm Q] getNet]
  if {$net == "NULL"} {
    error "eco: $name drives nothing"
  }
  return $net
}

# places, wires and placement states of the start
set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    dict set start_wires [$net getName] [$wire getLength]
  }
}

eco_extract 6_functional_eco_before
eco_figures before

global_route -start_incremental

# the four flops, found by name
set flops {}
dict for {name inst} $registers {
  if {[regexp {^u_branch_ctrl/g_branch\[(\d)\]\.u_seq/soft_active$} $name -> branch]} {
    lappend flops $branch $inst
  }
}
if {[llength $flops] != 8} {
  error "eco: [expr {[llength $flops] / 2}] soft_active flops found, 4 expected"
}

# each cell: name, master, output net, input pins and their nets
proc eco_cell {block name master inputs output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst == "NULL"} {
    error "eco: $name ($master) not created"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] == "OUTPUT"} {
      [$inst getITerm $mterm] connect $output
    }
  }
  return $inst
}

# A source net that would pass the kit's fanout limit of 8 with the new loads feeds them through a buffer of
# their own. Where the net has 8 loads already, the buffer also takes the scan input that the net drives, whose
# shift path has nanoseconds to spare.
proc eco_tap {block net loads name cells_name} {
  upvar $cells_name cells
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "INPUT"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] + $loads <= 8} {
    return $net
  }
  set tapped [odb::dbNet_create $block ${name}_out]
  lappend cells [eco_cell $block $name sg13g2_buf_1 [list A $net] $tapped]
  if {[llength $inputs] >= 8} {
    set scan [lsearch -inline -glob [lmap iterm $inputs {list [[$iterm getMTerm] getName] $iterm}] {SCD *}]
    if {$scan == ""} {
      error "eco: [$net getName] has 8 loads and no scan input to move behind $name"
    }
    set iterm [lindex $scan 1]
    $iterm disconnect
    $iterm connect $tapped
    puts "eco: [[$iterm getInst] getName]/SCD moved behind $name"
  }
  return $tapped
}

set window 15000
set added {}
set removed {}
set touched {}
foreach {branch flop} $flops {
  set seq u_branch_ctrl/g_branch\[$branch\].u_seq
  set state0 [register_q $registers $seq/state\[0\]]
  set state1 [register_q $registers $seq/state\[1\]]
  set state2 [register_q $registers $seq/state\[2\]]
  set idle_seen [register_q $registers $seq/idle_seen]
  set wait0 [register_q $registers $seq/wait_count\[0\]]
  set wait1 [register_q $registers $seq/wait_count\[1\]]
  set soft_active [register_q $registers $seq/soft_active]
  set sleep [register_q $registers u_branch_ctrl/sleep\[$branch\]]
  set run_inverted [register_q $registers u_reg_file/branch_run\[$branch\]]
  set source_nets [list $state0 $state1 $state2 $idle_seen $wait0 $wait1 $soft_active $sleep $run_inverted]
  set d_pin [$flop findITerm D]
  set old_next [$d_pin getNet]

  # free sites around the flop
  set box [$flop getBBox]
  set x0 [expr {[$box xMin] - $window}]
  set y0 [expr {[$box yMin] - $window}]
  set x1 [expr {[$box xMax] + $window}]
  set y1 [expr {[$box yMax] + $window}]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set fill [$inst getBBox]
    if {[$fill xMin] >= $x0 && [$fill xMax] <= $x1 && [$fill yMin] >= $y0 && [$fill yMax] <= $y1} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }

  # new next state
  set prefix eco_soft_active$branch
  foreach role {ready run_idle state_low hold resume release next} {
    set nets($role) [odb::dbNet_create $block ${prefix}_${role}_out]
  }
  set cells {}
  foreach {source loads} {state0 1 state1 1 state2 2 idle_seen 1 wait0 1 wait1 1 soft_active 1 sleep 1 run_inverted 1} {
    set net [set $source]
    set $source [eco_tap $block $net $loads ${prefix}_${source}_buffer cells]
    if {[set $source] != $net} {
      lappend touched [set $source]
    }
  }
  lappend cells [eco_cell $block ${prefix}_ready sg13g2_and4_1 [list A $idle_seen B $wait0 C $wait1 D $soft_active] $nets(ready)]
  lappend cells [eco_cell $block ${prefix}_run_idle sg13g2_nor3_1 [list A $run_inverted B $sleep C $state2] $nets(run_idle)]
  lappend cells [eco_cell $block ${prefix}_state_low sg13g2_nor2_1 [list A $state0 B $state1] $nets(state_low)]
  lappend cells [eco_cell $block ${prefix}_hold sg13g2_and3_1 [list A $nets(ready) B $nets(run_idle) C $nets(state_low)] $nets(hold)]
  lappend cells [eco_cell $block ${prefix}_resume sg13g2_and2_1 [list A $nets(state_low) B $state2] $nets(resume)]
  lappend cells [eco_cell $block ${prefix}_release sg13g2_nor2_1 [list A $old_next B $nets(hold)] $nets(release)]
  lappend cells [eco_cell $block ${prefix}_next sg13g2_nor2_1 [list A $nets(release) B $nets(resume)] $nets(next)]
  $d_pin disconnect
  $d_pin connect $nets(next)

  set location [$flop getLocation]
  foreach cell $cells {
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setOrient R0
    $cell setPlacementStatus PLACED
    lappend added [$cell getName]
  }
  foreach role [array names nets] {
    lappend touched $nets($role)
  }
  lappend touched $old_next {*}$source_nets
  unset nets
  puts "eco: branch $branch: [llength $cells] cells beside [$flop getName] at $location"
}

# only the new cells move: every other cell is locked while they are legalized, and placed again after
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement

# reroute the touched nets
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set markers $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete $markers
detailed_route -output_drc $markers -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {[file exists $markers] && [regexp -all {violation type} [read [set file [open $markers]]][close $file]]} {
  error "eco: the reroute left violations, in $markers"
}

# fill the gaps again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# what changed against the start
set fill_added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    if {[lsearch -exact $added $name] < 0} {
      incr fill_added
    }
  } elseif {[dict get $start_places $name] != [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
}
set fill_removed 0
foreach name $removed {
  if {[$block findInst $name] != "NULL"} {
    continue
  }
  incr fill_removed
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  if {$wire == "NULL"} {
    continue
  }
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] != [$wire getLength]} {
    incr rerouted
  }
}
puts "eco: [llength $added] logic cells added, $fill_added fill cells added, $fill_removed fill cells removed,\
 $moved cells of the start moved, $rerouted nets routed anew or changed"

eco_extract 6_functional_eco_after
eco_figures after
foreach pin [get_pins {u_branch_ctrl/g_branch*.u_seq/soft_active*/D}] {
  puts [format "eco: %s: setup %.3f ns, hold %.3f ns, worst of both corners" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
