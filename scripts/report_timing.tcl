# Placed timing of a level at the slow and fast corners, with wires estimated from the placement.
# Environment: BSU_ODB, BSU_SDC, BSU_SLOW_LIBS, BSU_FAST_LIBS, BSU_RC.

define_corners slow fast
foreach lib $::env(BSU_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(BSU_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BSU_ODB)
read_sdc $::env(BSU_SDC)
source $::env(BSU_RC)
estimate_parasitics -placement

puts "setup WNS slow [format %.1f [worst_slack -max -corner slow]]"
puts "setup TNS slow [format %.1f [total_negative_slack -max -corner slow]]"
puts "hold WNS slow [format %.1f [worst_slack -min -corner slow]]"
puts "hold WNS fast [format %.1f [worst_slack -min -corner fast]]"
puts "cells [llength [[ord::get_db_block] getInsts]]"
report_design_area

report_checks -corner slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -slack_max 50
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1
