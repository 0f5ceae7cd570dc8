# Clock wire estimate
# The platform prices clock wires at M2's resistance, while the tree is routed on the upper layers.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# Given the macros, the tree builder makes them a branch of their own and clocks them well apart
# from the registers, so their clock pins leave core_clk here and join the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  $iterm disconnect
  lappend ::sram_clock_pins $iterm
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off core_clk"
if {[llength $::sram_clock_pins] != 8} {
  error "cts_pre: expected 8 SRAM clock pins"
}
