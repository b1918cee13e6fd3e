# a routed layout broken three ways: the wires of three signal nets taken off, and a clock
# uncertainty that no layout can meet, for setup at the slow corner and hold at the fast one
set taken 0
foreach net [[ord::get_db_block] getNets] {
  if {$taken < 3 && [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
set_clock_uncertainty -setup 7.0 [all_clocks]
set_clock_uncertainty -hold 2.0 [all_clocks]
