read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# fill, tap and decap cells drive nothing and go; antenna diodes stay, since their pin capacitance loads the
# nets that a chip's timer reads from this netlist and the SPEF
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set dbmaster [[ord::get_db] findMaster $master]
  if {[$dbmaster getType] == "CORE_ANTENNACELL"} {
    continue
  }
  set drives 0
  foreach mterm [$dbmaster getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
      set drives 1
    }
  }
  if {!$drives} {
    lappend physical $master
  }
}
puts "handoff netlist: left out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
