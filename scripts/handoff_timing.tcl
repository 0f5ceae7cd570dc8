# Endpoint slacks and named paths of a hand-off session, sourced at the end of flat_timing.tcl

proc handoff_ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# A name as the sign-off writes it, found as a pin or a port of this session
proc handoff_object {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach kind {pin port} {
    foreach pattern [list $name $escaped] {
      set found [get_${kind}s -quiet $pattern]
      if {[llength $found] == 1} {
        return [list $kind $found]
      }
    }
  }
  return {}
}

# Worst path of every endpoint
foreach delay {max min} {
  puts $report "handoff worst $delay [handoff_ps [sta::worst_slack_cmd $delay]]"
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    puts $report [join [list end $delay [$end check_role] [[$end pin] is_top_level_port] [handoff_ps [$end slack]] \
      [get_full_name [$end pin]] [get_full_name $start]] \t]
  }
}

# Named paths
# Each line gives a key, the delay, a startpoint, a pin passed through and an endpoint, any of the last
# three empty. A register output is passed through, because the path starts at the register's clock pin.
# A key that begins with CORNER_MODE/ belongs to that session of the flat run alone.
if {[info exists ::env(HANDOFF_PAIRS)] && $::env(HANDOFF_PAIRS) ne ""} {
  set pairs [open $::env(HANDOFF_PAIRS)]
  set lines [split [read -nonewline $pairs] \n]
  close $pairs
  foreach line $lines {
    lassign [split $line \t] key delay start through finish
    if {[string first / $key] >= 0 && ![string match "$::env(FLAT_CORNER)_$::env(FLAT_MODE)/*" $key]} continue
    set options {}
    set unknown {}
    foreach {name role} [list $start start $through through $finish end] {
      if {$name eq ""} continue
      set object [handoff_object $name]
      if {$object eq ""} {
        lappend unknown $name
        continue
      }
      lassign $object kind found
      if {$role eq "start"} {
        lappend options [expr {$kind eq "port" ? "-from" : "-through"}] $found
      } elseif {$role eq "through"} {
        lappend options -through $found
      } else {
        lappend options -to $found
      }
    }
    if {[llength $unknown]} {
      puts $report [join [list pair $key unknown [join $unknown ,]] \t]
      continue
    }
    set worst {}
    foreach end [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1] {
      set slack [$end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
      }
    }
    if {$worst eq ""} {
      puts $report [join [list pair $key none] \t]
    } else {
      lassign $worst slack from to
      puts $report [join [list pair $key [handoff_ps $slack] $from $to] \t]
    }
  }
}
