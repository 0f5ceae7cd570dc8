# Clock arrivals at a top's registers at one corner, func mode, from which the port budgets count
# Environment: BSU_LIBS (the corner's libraries with the partition's view), BSU_SDC, BSU_CLOCK,
# BSU_BLOCK_PINS (the hardened blocks' clock pins), BSU_ARRIVALS_OUT, and the layout: a routed level
# from BSU_DEF and BSU_LEFS with the sign-off's parasitics in BSU_SPEF, or a level after its tree
# stage from BSU_ODB with placement parasitics from BSU_RC.
#
# Written, one line each: "register PIN EARLY LATE" for every register clock pin of the clock's
# rising edge (all_registers counts a hardened block's clock pin among them, as the sign-off's mean
# arrival does), "block PIN EARLY LATE" for each hardened block's clock pin, and the clock path to the
# register nearest the mean, as the trunk's stages. Arrivals in ps, rising edge.

foreach lib $::env(BSU_LIBS) {
  read_liberty $lib
}

# Routed level
# As at sign-off: parasitics first, then the constraints, so the reference pins are those it picks.
if {[info exists ::env(BSU_DEF)]} {
  foreach lef $::env(BSU_LEFS) {
    read_lef $lef
  }
  read_def $::env(BSU_DEF)
  read_spef $::env(BSU_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(BSU_SDC)
  set_propagated_clock [all_clocks]
}

# Level after its tree stage
# Clock wires are priced on M5, as the flow's tree stage prices them.
if {[info exists ::env(BSU_ODB)]} {
  read_db $::env(BSU_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(BSU_SDC)
  set_propagated_clock [all_clocks]
  source $::env(BSU_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set clock $::env(BSU_CLOCK)
# One rising-edge arrival of a pin, early and late, from report_arrival's text
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.]+):(\[0-9.]+)" $text -> early late]} {
    error "clock_arrivals.tcl: no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  list $early $late
}

set output [open $::env(BSU_ARRIVALS_OUT) w]
set count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  puts $output "register [get_full_name $pin] [join [rise_arrival $pin $clock]]"
  incr count
}
if {$count == 0} {
  error "clock_arrivals.tcl: no register of $clock"
}
foreach name $::env(BSU_BLOCK_PINS) {
  set pin [get_pins $name]
  puts $output "block $name [join [rise_arrival $pin $clock]]"
}
close $output
puts "clock_arrivals: $count registers of $clock"

# The launch clock path of the register nearest the mean, stage by stage
set means {}
set file [open $::env(BSU_ARRIVALS_OUT)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "register"} {
    lappend means [list [lindex $line 1] [expr {([lindex $line 2] + [lindex $line 3]) / 2.0}]]
  }
}
close $file
set mean [expr {[tcl::mathop::+ {*}[lmap item $means {lindex $item 1}]] / [llength $means]}]
set nearest [lindex [lsort -real -index 1 [lmap item $means {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] 0 0]
puts "clock_arrivals: mean [format %.1f $mean] ps, nearest register $nearest"
report_checks -from [get_pins $nearest] -format full_clock_expanded -fields {fanout cap slew} -digits 1
