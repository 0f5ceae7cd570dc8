# Flat timing of a level and its hardened blocks at one corner in one mode

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Parasitics of the level, then each copy of the block under its instance
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(FLAT_REPORT) w]
puts $report "corner $::env(FLAT_CORNER) mode $::env(FLAT_MODE)"
puts $report "cells [llength [get_cells -hierarchical *]]"
puts $report "setup wns [worst_slack -max] tns [total_negative_slack -max]"
puts $report "hold wns [worst_slack -min] tns [total_negative_slack -min]"

# Latency taps
# Each tap names the register inputs and end pins of its path, and gets their worst setup slack.
if {[info exists ::env(FLAT_TAPS)] && $::env(FLAT_TAPS) ne ""} {
  set tap_paths {}
  source $::env(FLAT_TAPS)
  foreach {tap pins ports} $tap_paths {
    set worst 1e30
    foreach object [concat [get_pins $pins] [get_ports $ports]] {
      set worst [expr {min($worst, [get_property $object slack_max])}]
    }
    if {$worst < 1e29} {
      puts $report "tap $tap slack $worst"
    }
  }
}
close $report

report_parasitic_annotation
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
check_setup -no_clock -unconstrained_endpoints
