# Top scan chains, stitched by location after global placement
# The RTL chains the partitions from scan_in through u_part0 to u_part3 and on to scan_out. The
# top's own flops go between u_part3 and the scan_out pins, so that every partition pin keeps the
# connection that the RTL gives it. Each chain takes its share of the spine's core-domain flops,
# and the APB-domain flops end the last chain, behind a lockup latch.

source [file join [file dirname [info script]] ../bsu_part/gate_place.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

# Clock domains
# A flop's clock is followed back through clock gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  switch [clock_port $inst] {
    core_clk { lappend core_flops [list $inst $x $y] }
    apb_clk { lappend apb_flops [list $inst $x $y] }
    default { error "scan_stitch: [$inst getName] is clocked by neither core_clk nor apb_clk" }
  }
}
if {[llength $core_flops] < $chain_count || ![llength $apb_flops]} {
  error "scan_stitch: [llength $core_flops] core and [llength $apb_flops] APB scan flops"
}

# Chain order
# The spine is split into eight columns of equal flop count. Each chain climbs its column on every
# second flop and comes back down on the others, so it ends near the scan pins on the south edge.
set core_flops [lsort -integer -index 1 $core_flops]
set column_size [expr {([llength $core_flops] + $chain_count - 1) / $chain_count}]
set apb_flops [lsort -integer -index 2 $apb_flops]

set partitions {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_stitch: no $name"
  }
  lappend partitions $inst
}
set last_partition [lindex $partitions end]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tail [[$last_partition findITerm "scan_out\[$chain\]"] getNet]

  set column [lsort -integer -index 2 [lrange $core_flops [expr {$chain * $column_size}] [expr {($chain + 1) * $column_size - 1}]]]
  set ordered {}
  set down {}
  set index 0
  foreach entry $column {
    if {$index % 2 == 0} {
      lappend ordered [lindex $entry 0]
    } else {
      set down [linsert $down 0 [lindex $entry 0]]
    }
    incr index
  }
  set ordered [concat $ordered $down]
  set core_count [llength $ordered]
  if {$chain == $chain_count - 1} {
    foreach entry $apb_flops { lappend ordered [lindex $entry 0] }
  }

  # The scan_out pin leaves the last partition and is driven by the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] ne $tail} {
    error "scan_stitch: scan_out\[$chain\] does not follow [$last_partition getName]"
  }
  # The tail net keeps the port's name, which the written netlist would read as the port.
  $port disconnect
  $tail rename "scan_tail_$chain"
  set previous $tail
  set index 0
  foreach inst $ordered {
    if {$index == $core_count && $index > 0} {
      # The lockup latch is open while core_clk is low, so the APB flop after it gets half a
      # cycle of hold margin across the two clocks.
      set last_core [lindex $ordered [expr {$index - 1}]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$last_core getLocation]
      $latch setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    incr index
  }
  $port connect $previous
  lappend lengths [llength $ordered]
}

global_connect

puts "scan_stitch: [llength $core_flops] core and [llength $apb_flops] APB flops in $chain_count chains of $lengths, after u_part3"
