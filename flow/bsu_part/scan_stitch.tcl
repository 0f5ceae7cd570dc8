# Scan chains, stitched by location after global placement
# The flops are split into eight bands of equal count from south to north, and each band is
# walked in columns from the east edge, so a chain starts and ends near the scan pins.

source [file join [file dirname [info script]] ../bsu_part/gate_place.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set column_width [ord::microns_to_dbu 8.0]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: only [llength $flops] scan flops"
}
set flops [lsort -integer -index 2 $flops]
set band_size [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set right [[$block getCoreArea] xMax]

set out_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set ordered {}
  foreach entry $band {
    lassign $entry inst x y
    set column [expr {($right - $x) / $column_width}]
    set rise [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $inst $column $rise]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low through a port buffer. That buffer now takes the chain's end,
  # and the tie cell that fed it goes.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    if {$driver ne "NULL"} { odb::dbInst_destroy $driver }
    set driver [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
    [$driver findITerm Y] connect $out_net
    lassign [[lindex $ordered end 0] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  set longest [expr {max($longest, [llength $ordered])}]
}

global_connect

puts "scan_stitch: [llength $flops] flops in $chain_count chains, the longest of $longest"
