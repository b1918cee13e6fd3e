# per-corner copies of a level's extracted SPEF, named after the level
source [file join [file dirname [file normalize [info script]]] corner_spef.tcl]
lassign $argv spef name folder
file mkdir $folder
foreach corner {slow typ fast} {
  file rename -force [corner_spef $spef $corner $folder] [file join $folder ${name}_$corner.spef]
}
