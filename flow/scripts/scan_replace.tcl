set block [ord::get_db_block]
set db [ord::get_db]

foreach pair $::env(SCAN_CELLS) {
  lassign [split $pair :] plain scan
  set scan_master($plain) [$db findMaster $scan]
}

set enable_port [$block findBTerm scan_en]
if {$enable_port == "NULL"} {
  error "scan: no port scan_en"
}
set enable [$enable_port getNet]
if {$enable == "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# odb swaps only masters with the same pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_master($plain)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master($plain) $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable
  incr swapped
}
puts "scan: $swapped flops take their scan twins"

# deleting an instance drops the constraints that named its pins, so the stage's constraints are read again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
