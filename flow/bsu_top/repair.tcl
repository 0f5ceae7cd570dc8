# Setup repair of the placed top
# The placement stage repairs only slew and load, and the long spine wires leave setup to chance,
# so setup is repaired here on placement parasitics with ideal clocks. Hold waits for the tree.

# The detailed placement step sets no dont-use list of its own, and without one the repair takes
# the barred cells.
set_dont_use $::env(DONT_USE_CELLS)

# Scan output buffers
# A partition's scan output drives a chain net across the spine, and global placement took away
# the buffers that the stitching put beside the pins. A buffer at each pin, held from the repairs,
# now takes over the net.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer_count 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  foreach pin [$partition getITerms] {
    if {![string match {scan_out*} [[$pin getMTerm] getName]]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set name "scan_out_buffer_[$partition getName]_[regsub -all {\D} [[$pin getMTerm] getName] {}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block "${name}_y"]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $partition} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr buffer_count
  }
}
global_connect
detailed_placement
puts "repair.tcl: $buffer_count scan output buffers"

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
