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

proc connected_pins {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Drivers without parasitics
# Each is listed with what drives it and how many loads its net has, for the script to sort by kind.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
regexp {Found (\d+) unannotated drivers} $annotation -> count
puts $report "unannotated count [expr {[info exists count] ? $count : {none}}]"
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    puts $report "unannotated $name unknown - -"
    continue
  }
  set loads 0
  foreach other [connected_pins $pin] {
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  if {[$pin is_top_level_port]} {
    puts $report "unannotated $name port - $loads"
  } else {
    set power [expr {[$pin is_pwr_gnd] ? "power" : "pin"}]
    puts $report "unannotated $name $power [get_property [$pin instance] ref_name] $loads"
  }
}

# Worst paths across the partition edges
# Setup or hold, as asked, through any pin of any copy of the block. Each path names the block pins it
# crosses, and its full report goes to a file of its own.
if {[info exists ::env(FLAT_EDGE_DELAY)] && [llength $::env(FLAT_INSTANCES)]} {
  set delay $::env(FLAT_EDGE_DELAY)
  set edge_pins [get_pins -of_objects [get_cells $::env(FLAT_INSTANCES)]]
  puts $report "edge pins [llength $edge_pins] $delay"
  set ends [find_timing_paths -through $edge_pins -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends { list [sta::time_sta_ui [$end slack]] $end }]]

  # A later search frees the paths found here, so their names are taken before any report.
  set chosen {}
  foreach entry [lrange $ranked 0 9] {
    lassign $entry slack end
    set path [$end path]
    set start [[$path start_path] pin]
    set crossed {}
    # The pins run from the endpoint back to the launching clock's source; those past the startpoint
    # are the clock tree's.
    set pins [$path pins]
    set pins [lrange $pins 0 [lsearch -exact $pins $start]]
    foreach pin $pins {
      if {![regexp {^([^/]+)/} [get_full_name $pin] -> owner] || $owner ni $::env(FLAT_INSTANCES)} continue
      foreach other [connected_pins $pin] {
        set name [get_full_name $other]
        if {[$other is_hierarchical] && [string match $owner/* $name] && [regexp {^[^/]+/[^/]+$} $name]
            && $name ni $crossed} {
          lappend crossed $name
        }
      }
    }
    lappend chosen [list $slack [get_full_name $start] [get_full_name [$end pin]] $crossed]
  }

  set paths [open $::env(FLAT_EDGE_REPORT) w]
  set rank 0
  foreach entry $chosen {
    lassign $entry slack start finish crossed
    incr rank
    puts $report "edge $rank slack [format %.1f $slack] start $start end $finish through [join $crossed ,]"
    set from [get_pins -quiet $start]
    if {$from eq ""} {
      set from [get_ports $start]
    }
    set to [get_pins -quiet $finish]
    if {$to eq ""} {
      set to [get_ports $finish]
    }
    with_output_to_variable text [list report_checks -path_delay $delay -from $from \
      -through [get_pins [lindex $crossed 0]] -to $to -fields {slew cap input_pins} -digits 1]
    puts $paths "edge $rank\n$text"
  }
  close $paths
}

# Latency taps and bus groups
# Each names the register inputs and end pins of its path, and gets their worst setup and hold slack.
if {[info exists ::env(FLAT_TAPS)] && $::env(FLAT_TAPS) ne ""} {
  set tap_paths {}
  source $::env(FLAT_TAPS)
  foreach {tap pins ports} $tap_paths {
    set setup 1e30
    set hold 1e30
    foreach object [concat [get_pins $pins] [get_ports $ports]] {
      set setup [expr {min($setup, [get_property $object slack_max])}]
      set hold [expr {min($hold, [get_property $object slack_min])}]
    }
    if {$setup < 1e29} {
      puts $report "tap $tap slack $setup hold $hold"
    }
  }
}

# Further reports of the same session
if {[info exists ::env(FLAT_EXTRA)]} {
  foreach script $::env(FLAT_EXTRA) {
    source $script
  }
}
close $report

report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
check_setup -no_clock -unconstrained_endpoints
