# SRAM clock pins onto the register tree
# Each macro gets a tree buffer of its own beside its clock pins, fed from the net that feeds the
# nearest leaf buffer that reaches core_clk through plain buffers only. The macro is then clocked
# at the registers' level, behind no clock gate. Hung on the leaf net itself, the extra wire took
# that leaf's slew at its registers past the limit.
set block [ord::get_db_block]
set root_net [[$block findBTerm core_clk] getNet]

proc ungated_leaf {net root_net} {
  while {$net ne $root_net} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_buffers $net]} continue
  if {![ungated_leaf $net $root_net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaf_buffers $net [$iterm getInst] }
  }
}
puts "cts_post: [dict size $leaf_buffers] ungated leaf nets"

set macro_pins {}
foreach pin $::sram_clock_pins {
  dict lappend macro_pins [$pin getInst] $pin
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {net leaf} $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts_post: [$macro getName] on [$net getName], fed from [$feed getName] beside [$best getName]"
  incr count
}
global_connect
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(BSU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
