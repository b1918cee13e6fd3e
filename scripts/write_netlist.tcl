read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set folder $::env(NETLIST_DIR)
file mkdir $folder

# fill, decap and antenna cells drive nothing
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set drives 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
      set drives 1
    }
  }
  if {!$drives} {
    lappend physical $master
  }
}
puts "netlist: left out [join $physical {, }]"
write_verilog -remove_cells $physical $folder/$::env(STAGE).v

# the copy for the comparison with the RTL loses the chain outputs, whose RTL ties them low
set removed 0
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
    incr removed
  }
}
if {$removed == 0} {
  error "netlist: no scan outputs on [$block getName]"
}
write_verilog -remove_cells $physical $folder/$::env(STAGE).functional.v
puts "netlist: $folder/$::env(STAGE).v, and a copy without its $removed scan outputs"
