# setup repair of the placed level
# Placement is timed with ideal clocks and the planned advances. The fanout buffers that the placement's design
# repair hangs on the top's widest pipeline registers left a few paths short, so a level that misses the margin is
# repaired here and the tree starts from a placement that meets setup. A level that meets it is left as placed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set before [worst_slack -max]
puts [format "place repair: setup wns %.3f ns as placed" $before]

if {$before < $::env(PLACE_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  puts [format "place repair: setup wns %.3f ns after repair" [worst_slack -max]]
  write_db $::env(RESULTS_DIR)/3_place.odb
}
