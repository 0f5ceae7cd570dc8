# Top scan chains, stitched by location after global placement
# Each chain takes its share of the spine's core-domain flops from its scan_in pin on the south
# edge, walking north, and then enters the same-numbered chain of u_part0, as the RTL already
# chains the partitions. The APB-domain flops go first on the last chain, behind a lockup latch.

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
# The spine is split into eight columns of equal flop count, and each chain climbs its column.
set core_flops [lsort -integer -index 1 $core_flops]
set column_size [expr {([llength $core_flops] + $chain_count - 1) / $chain_count}]
set apb_flops [lsort -integer -index 2 $apb_flops]

set partition [$block findInst u_part0]
if {$partition eq "NULL"} {
  error "scan_stitch: no u_part0 to end the chains in"
}
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [lrange $core_flops [expr {$chain * $column_size}] [expr {($chain + 1) * $column_size - 1}]]
  set ordered {}
  if {$chain == $chain_count - 1} {
    foreach entry $apb_flops { lappend ordered [lindex $entry 0] }
  }
  set apb_count [llength $ordered]
  foreach entry [lsort -integer -index 2 $column] { lappend ordered [lindex $entry 0] }

  # The net from scan_in now feeds the first flop, and the partition's input takes the last.
  set partition_input [$partition findITerm "scan_in\[$chain\]"]
  set previous [$partition_input getNet]
  $partition_input disconnect
  set index 0
  foreach inst $ordered {
    if {$index == $apb_count && $apb_count > 0} {
      # The lockup latch is open while apb_clk is low, so the core flop after it gets half a
      # cycle of hold margin across the two clocks.
      set last_apb [lindex $ordered [expr {$index - 1}]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$last_apb findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$last_apb getLocation]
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
  $partition_input connect $previous
  lappend lengths [llength $ordered]
}

global_connect

puts "scan_stitch: [llength $core_flops] core and [llength $apb_flops] APB flops in $chain_count chains of $lengths, ahead of u_part0"
