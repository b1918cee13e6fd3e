source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices a via at 2 ohm, a tenth of what the technology LEF and sign-off's extraction give, so a
# long net with many layer changes read 2.7 times too little resistance. Every cut takes the LEF's value, read
# from the file, since the database keeps the last value set.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    if {[[ord::get_db_tech] findLayer $layer] != "NULL" && $layer != "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}
close $lef
