# Hold of the north inputs at FF, func mode, one corner loaded, at the tree stage or on the routed
# level, for the run record of the north input registers' hold margin.
# Environment: BSU_ODB, BSU_LIBS (the FF libraries with the partition's fast view), BSU_SDC, BSU_RC,
# BSU_PARASITICS (placement, as the flow's repair after the tree sees them, or a SPEF file), and
# BSU_HOLD_BAR (ps, optional): the report fails when the north inputs' worst hold is below it.

foreach lib $::env(BSU_LIBS) {
  read_liberty $lib
}
read_db $::env(BSU_ODB)
set ::clock_tree_built 1
read_sdc $::env(BSU_SDC)
set_propagated_clock [all_clocks]
if {$::env(BSU_PARASITICS) eq "placement"} {
  source $::env(BSU_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(BSU_PARASITICS)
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
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} continue
  set start [get_full_name [get_property $path startpoint]]
  set bterm [$block findBTerm $start]
  if {$bterm eq "NULL"} continue
  set distance [ord::dbu_to_microns [expr {abs([lindex [$inst getLocation] 1] - [[$bterm getBBox] yMin])}]]
  set far [expr {max($far, $distance)}]
  incr count
}
puts "north input registers: $count, farthest [format %.1f $far] um below its pin"
if {[info exists ::env(BSU_HOLD_BAR)] && $::env(BSU_HOLD_BAR) ne ""} {
  if {$wns < $::env(BSU_HOLD_BAR)} {
    error "port_hold.tcl: north input hold [format %.1f $wns] ps is below the bar of $::env(BSU_HOLD_BAR) ps"
  }
  puts "north input hold [format %.1f $wns] ps meets the bar of $::env(BSU_HOLD_BAR) ps"
}
