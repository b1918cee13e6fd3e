# design review R6 undone: partition 1 takes its reset from the soft-reset flop, with no test-mode mux
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match {*g_branch*1*.u_seq/partition_reset_n*} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop == ""} {
  error "no soft-reset flop of branch 1"
}
set pin [[$block findInst u_branch1] findITerm rst_n]
$pin disconnect
$pin connect [[$flop findITerm Q] getNet]
