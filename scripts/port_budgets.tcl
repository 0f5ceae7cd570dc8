# Partition pins in the flat session: clock arrival of each copy, and arrival and required time where
# each pin meets the partition's own cells. Sourced by flat_timing.tcl, which holds the open report.

# Mean clock arrival at the registers of each copy
# Midway between early and late at each register, as the sign-off's port budgets count it. The SRAMs
# are no sinks of the tree and are left out.
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set latencies [dict get [::clock_arrival::latencies $macros] core_clk]
foreach instance $::env(FLAT_INSTANCES) {
  set latency_sum($instance) 0.0
  set register_count($instance) 0
}
dict for {pin corners} $latencies {
  if {![regexp {^([^/]+)/} [get_full_name $pin] -> owner] || ![info exists register_count($owner)]} continue
  dict for {corner time} $corners {
    set latency_sum($owner) [expr {$latency_sum($owner) + $time}]
    incr register_count($owner)
  }
}
puts $report "period [get_property [get_clocks core_clk] period]"
foreach instance $::env(FLAT_INSTANCES) {
  if {$register_count($instance) == 0} {
    puts $report "mean $instance - registers 0"
    continue
  }
  puts $report "mean $instance [ps [expr {$latency_sum($instance) / $register_count($instance)}]] registers $register_count($instance)"
}

# Arrival and required time at the partition's own cells
# An input meets its loads inside the copy and an output leaves its driver there, so the wire on both
# sides of the pin counts as the top's. The worst arrival path gives the arrival, and the pin's worst
# slack gives the required time, because OpenSTA keeps no required time on a path it hands out.
proc boundary {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      # An untimed pin has a slack of about 1e30.
      set slack [get_property $pin slack_$side]
      set latest [sta::vertex_worst_arrival_path $vertex $side]
      if {![string is double -strict $slack] || abs($slack) > 1e6 || $latest eq "NULL" || $latest eq ""} continue
      set arrival [sta::time_sta_ui [$latest arrival]]
      set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      if {![dict exists $found $side]} {
        dict set found $side [list $arrival $required]
        continue
      }
      lassign [dict get $found $side] old_arrival old_required
      if {$side eq "max"} {
        dict set found $side [list [expr {max($arrival, $old_arrival)}] [expr {min($required, $old_required)}]]
      } else {
        dict set found $side [list [expr {min($arrival, $old_arrival)}] [expr {max($required, $old_required)}]]
      }
    }
  }
  return $found
}

foreach instance $::env(FLAT_INSTANCES) {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    set inner {}
    foreach other [connected_pins $pin] {
      if {![$other is_leaf] || ![string match $instance/* [get_full_name $other]]} continue
      if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
        lappend inner $other
      }
    }
    set line "port $instance $port $direction cells [llength $inner]"
    set found [boundary $inner]
    foreach side {max min} {
      if {[dict exists $found $side]} {
        lassign [dict get $found $side] arrival required
        append line " $side [format %.1f $arrival] [format %.1f $required]"
      } else {
        append line " $side - -"
      }
    }
    puts $report $line
  }
}
