# gatesyn script for a mutant's netlist: gatesyn tools/mutant_synth.tcl TOP FILE_LIST NETLIST

lassign $argv top file_list netlist

set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner, macros last for the time unit
foreach lib $::env(MUTANT_LIBS) {
  read_liberty $lib
}
set_dont_use {ICG*}

# Register policy
# Registers keep their names, polarity and reset, and none is folded into a constant, so that a
# register without a reset keeps its free power-up value in the proof.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne ""} { lappend sources $line }
}
set define_options {}
foreach define $::env(SYNTH_DEFINES) {
  lappend define_options -define $define
}
read_rtl -top $top {*}$define_options {*}$sources

synthesize
write_netlist -flat $netlist
