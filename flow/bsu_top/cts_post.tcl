# Root delay
# A level may hold its mean clock arrival to its release 1.4 figure with buffers between core_clk
# and the tree's root (BSU_ROOT_DELAY, from cts.mk), which move every sink by the same time.
if {[info exists ::env(BSU_ROOT_DELAY)] && $::env(BSU_ROOT_DELAY) ne ""} {
  set root_net [get_nets -of_objects [get_ports core_clk]]
  set stage 0
  foreach cell $::env(BSU_ROOT_DELAY) {
    insert_buffer -buffer_cell [get_lib_cells */$cell] -net $root_net -buffer_name clkroot_delay_$stage \
      -net_name clkroot_delay_net_$stage
    incr stage
  }
  puts "cts_post: $stage root delay buffers ($::env(BSU_ROOT_DELAY))"
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(BSU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew, setup and hold repair
# The partitions' outputs reached 0.40 ns of slew on their extracted wires where placement
# parasitics showed them within the limit, so slew is repaired with a third of the limit in hand.
repair_design -slew_margin 30 -cap_margin 20
repair_timing_helper
detailed_placement

# Port buffers
# The repair moves some loads of an input port onto the port's own net, as it did to a lane
# clock gate on n_valid[3]. Such loads go back behind the port's buffer.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffer_out ""
  set others {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && $buffer_out eq ""} {
      set buffer_out [[[$iterm getInst] findITerm Y] getNet]
    } else {
      lappend others $iterm
    }
  }
  if {$buffer_out eq "" || ![llength $others]} continue
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $buffer_out
  }
  puts "cts_post: [llength $others] loads of [$bterm getName] moved behind its buffer"
}

check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
