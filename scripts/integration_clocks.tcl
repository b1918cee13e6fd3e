source [file join [file dirname [info script]] clock_insertion.tcl]

# least, mean and greatest insertion of each domain and level, as the insertion check measured them
set table [flat_setting CLOCK_TABLE]
set output [open $table w]
puts $output "scene,domain,level,flops,least,mean,greatest"
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] root level
  set delays [lmap entry $arrivals($key) {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts $output [format "%s,%s,%s,%d,%.3f,%.3f,%.3f" $scene $root $level [llength $delays] \
    [tcl::mathfunc::min {*}$delays] $mean [tcl::mathfunc::max {*}$delays]]
}
close $output
puts "clocks: wrote $table"
