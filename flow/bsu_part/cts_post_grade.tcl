# bsu_part clock tree hook of the 1.1 GHz grade, after the tree

# SRAM clock pins onto the register tree
# As in cts_post.tcl, each macro gets a buffer of its own beside its clock pins, but fed one level
# higher, from the net that feeds the nearest ungated leaf's driver. Built at the 16-lane period the
# grade's tree has a level more above the leaves near the macros, and fed as in cts_post.tcl the
# macros' clock pins came 24.5 ps after the latest register (8.9 ps at bsu_part16), which set the
# clock insertion of the partition's view. The shared hook then finds no SRAM pin left and goes on
# with the timing repair.
set block [ord::get_db_block]
set root_net [[$block findBTerm core_clk] getNet]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc plain_path {net root_net} {
  while {$net ne $root_net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_buffers $net] || $net eq $root_net} continue
  if {![plain_path $net $root_net]} continue
  dict set leaf_buffers $net [net_driver $net]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_pins {}
foreach pin $::sram_clock_pins {
  dict lappend macro_pins [$pin getInst] $pin
}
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
  if {$feed ne $root_net} {
    set feed [[[net_driver $feed] findITerm A] getNet]
  }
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
  puts "cts_post_grade: [$macro getName] on [$net getName], fed from [$feed getName] above [$best getName]"
  incr count
}
set ::sram_clock_pins {}

source $::env(BSU_ROOT)/flow/bsu_part/cts_post.tcl
