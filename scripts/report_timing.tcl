# Timing of a saved level at the slow and fast corners.
# Environment: BSU_ODB, BSU_SDC, BSU_SLOW_LIBS, BSU_FAST_LIBS, BSU_RC, BSU_PARASITICS (placement, the
# default, global_routing or a SPEF file) and BSU_CLOCK_TREE (1 once the tree is built).

define_corners slow fast
foreach lib $::env(BSU_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(BSU_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BSU_ODB)

set parasitics placement
if {[info exists ::env(BSU_PARASITICS)]} {
  set parasitics $::env(BSU_PARASITICS)
}
set ::clock_tree_built [expr {[info exists ::env(BSU_CLOCK_TREE)] && $::env(BSU_CLOCK_TREE)}]
read_sdc $::env(BSU_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(BSU_RC)
if {$parasitics eq "placement"} {
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $parasitics
  read_spef -corner fast $parasitics
}

puts "setup WNS slow [format %.1f [worst_slack -max -corner slow]]"
puts "setup TNS slow [format %.1f [total_negative_slack -max -corner slow]]"
puts "hold WNS slow [format %.1f [worst_slack -min -corner slow]]"
puts "hold WNS fast [format %.1f [worst_slack -min -corner fast]]"
puts "cells [llength [[ord::get_db_block] getInsts]]"
report_design_area
if {$::clock_tree_built} {
  report_clock_skew -setup -corner slow
  report_clock_skew -hold -corner fast
  report_clock_latency -clock core_clk
}

report_checks -corner slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -slack_max 50
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1
