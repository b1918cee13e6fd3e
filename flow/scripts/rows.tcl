# the halo around every macro is left without rows, so no cell can stand in it
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# the stop gates are fixed once the rows are cut, since a row with a fixed cell in it is never cut
source [file join [file dirname [info script]] stop_gates.tcl]
