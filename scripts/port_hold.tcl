# Hold of the north inputs at FF, func mode, one corner loaded, at the tree stage or on the routed
# level, for the run record of the north input registers' hold margin.
# Environment: BSU_ODB (a database of the router, at the tree stage) or BSU_DEF with BSU_LEFS (the
# routed level's DEF, read as the sign-off reads it), BSU_LIBS (the FF libraries with the partition's
# fast view), BSU_SDC, BSU_RC, BSU_PARASITICS (placement, as the flow's repair after the tree sees
# them, or a SPEF file), and BSU_HOLD_BAR (ps, optional): the report fails when the north inputs'
# worst hold is below it.
#
# The routed level is timed in OpenROAD from its DEF, as the sign-off times it.

foreach lib $::env(BSU_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(BSU_DEF)] && $::env(BSU_DEF) ne ""} {
  foreach lef $::env(BSU_LEFS) {
    read_lef $lef
  }
  read_def $::env(BSU_DEF)
} else {
  read_db $::env(BSU_ODB)
}
# The port budgets count from the registers' mean clock arrival, which the constraints turn into a
# reference pin when they are read. On the routed level the parasitics therefore go in first, as at
# sign-off; read after the constraints, the 16-lane top's north inputs read 5 ps below the sign-off.
# At the tree stage the constraints go first, as in the flow's repair.
set ::clock_tree_built 1
if {$::env(BSU_PARASITICS) eq "placement"} {
  read_sdc $::env(BSU_SDC)
  set_propagated_clock [all_clocks]
  source $::env(BSU_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(BSU_PARASITICS)
  read_sdc $::env(BSU_SDC)
  set_propagated_clock [all_clocks]
}

set north [get_ports {n_valid[*] n_head[*] n_data[*]}]
set worst [lindex [find_timing_paths -path_delay min -from $north] 0]
if {$worst eq ""} {
  error "port_hold.tcl: no hold path from the north inputs"
}
set wns [sta::time_sta_ui [$worst slack]]
puts "hold WNS north inputs [format %.1f $wns] ps"
report_checks -path_delay min -from $north -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -from $north -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1

# Distance of each north input register from its pin
set block [ord::get_db_block]
set far 0
set count 0
foreach path [find_timing_paths -path_delay min -from $north -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_full_name [$path pin]]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # A database read from DEF keeps the DEF's escapes in its names.
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  if {$inst eq "NULL"} continue
  set start [get_full_name [get_property $path startpoint]]
  set bterm [$block findBTerm $start]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [regsub -all {([][])} $start {\\\1}]]
  }
  if {$bterm eq "NULL"} continue
  set distance [ord::dbu_to_microns [expr {abs([lindex [$inst getLocation] 1] - [[$bterm getBBox] yMin])}]]
  set far [expr {max($far, $distance)}]
  incr count
}
if {$count == 0} {
  error "port_hold.tcl: no north input register found in the layout"
}
puts "north input registers: $count, farthest [format %.1f $far] um below its pin"
if {[info exists ::env(BSU_HOLD_BAR)] && $::env(BSU_HOLD_BAR) ne ""} {
  if {$wns < $::env(BSU_HOLD_BAR)} {
    error "port_hold.tcl: north input hold [format %.1f $wns] ps is below the bar of $::env(BSU_HOLD_BAR) ps"
  }
  puts "north input hold [format %.1f $wns] ps meets the bar of $::env(BSU_HOLD_BAR) ps"
}
