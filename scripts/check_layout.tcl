# Set-up checks on a placed level, for CI: every SDC object found, every endpoint constrained,
# macros legal and every supply pin connected. Environment: BSU_LEVEL, BSU_ODB, BSU_LIBS, BSU_SDCS.

set failures {}
proc fail {text} {
  global failures
  puts "FAIL: $text"
  lappend failures $text
}

foreach lib $::env(BSU_LIBS) {
  read_liberty $lib
}
read_db $::env(BSU_ODB)
set block [ord::get_db_block]

# Object queries
# Each query of an SDC is wrapped so that one matching nothing fails the check, because the
# timer would only warn and then time the design without that constraint.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::query_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::query_COMMAND {*}$args]
    if {![llength $found]} { fail "COMMAND $args matches nothing" }
    return $found
  }]
}
read_sdc $::env(BSU_SDC)

# Constrained endpoints
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock \
  -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
# The timer's notes on how far a hardened block's timing model can be trusted come in the same
# report, and are shown without failing the check.
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {[regexp {^\[WARNING STA-379[23]\]} $line]} {
    puts "note: $line"
  } elseif {$line ne ""} {
    fail "check_setup: $line"
  }
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is turned [$inst getOrient], across its M4 pins"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros] && $::env(BSU_LEVEL) eq "bsu_part"} {
  fail "no macros in bsu_part"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$unconnected > 10} { fail "[expr {$unconnected - 10}] more supply pins are unconnected" }
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no $net net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "check_layout $::env(BSU_LEVEL) [file tail $::env(BSU_SDC)]: [llength $failures] failures"
  exit 1
}
puts "check_layout $::env(BSU_LEVEL) [file tail $::env(BSU_SDC)]: passed"
