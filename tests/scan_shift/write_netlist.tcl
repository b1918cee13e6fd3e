# netlist of one level, from a DEF that the layout flow writes
foreach lef [split $::env(SCAN_LEFS)] {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# a deliberate fault, to see the check fail
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) != ""} {
  source $::env(SCAN_EDIT)
}
write_verilog $::env(SCAN_NETLIST)
