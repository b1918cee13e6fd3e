# sign-off extracts once and reads the capacitance 12% higher at the slow corner and 12% lower at the fast one,
# so each corner's view and report reads the flow's SPEF with its capacitance unit scaled alike
proc corner_spef {spef corner folder} {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set input [open $spef]
  set path [file join $folder [file rootname [file tail $spef]]_$corner.spef]
  set output [open $path w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
      set line "*C_UNIT [expr {$unit * $scale}] $name"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "corner spef: no C_UNIT in $spef"
  }
  return $path
}
