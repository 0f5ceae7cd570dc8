# Reference pins of a level's port budgets, timed with its hardened blocks as their Liberty views

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach lib $::env(FLAT_BLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
link_design $::env(FLAT_TOP)
read_spef $::env(FLAT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set output [open $::env(FLAT_REFERENCE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "flat_reference.tcl: $name has no reference pin, so its clock tree was not seen"
  }
  puts $output "$name [get_full_name [lindex $words [expr {$at + 1}]]]"
}
close $output
