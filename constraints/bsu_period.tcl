# The core period of the level, in ps: the one setting that selects the speed grade
# It is the core_clk period of the level's design description, which BSU_DESIGN names: the build
# exports it, and every sign-off mode sets it. The 1.0 GHz levels give 1000 and the 1.1 GHz grade
# 909. Each mode SDC sources this file and sets its own period from core_cycle (shift runs at 10 ns).
# The level's name (the description's file name) keys the partition's port budget table.

if {![info exists ::env(BSU_DESIGN)]} {
  error "bsu_period.tcl: BSU_DESIGN names no design description, so the core period is unknown"
}
set bsu_design_stream [open $::env(BSU_DESIGN)]
set bsu_design_text [read $bsu_design_stream]
close $bsu_design_stream
if {![regexp {"port": *"core_clk",\s*"period_ns": *([0-9.]+)} $bsu_design_text -> bsu_core_ns]} {
  error "bsu_period.tcl: $::env(BSU_DESIGN) gives no core_clk period"
}
set core_cycle [expr {round($bsu_core_ns * 1000)}]
set bsu_level [file rootname [file tail $::env(BSU_DESIGN)]]
