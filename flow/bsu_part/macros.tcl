# Partition macros: chunk-store banks and the visited and spill arrays along the west edge,
# query store beside the distance engine

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_height [expr {$core_top - $core_bottom}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  if {[llength $found] != 2} {
    error "macros.tcl: expected two $master, found [llength $found]"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "macros.tcl: [$inst getName] at [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]] $orientation"
}

set bank_width 16.72
set bank_height 84.0
set pin_channel 12.0
set halo 1.08

# place_macro snaps each macro to the M4 tracks, which can lift a macro set flush with the core's
# top edge past it, so the top row of macros is set one track lower.
set top_edge [expr {$core_top - 0.048}]

# Chunk-store banks
# Each bank's pins are on its west side, so MY turns them toward the logic. The banks stand side
# by side at the north end, beside the lane pins, with a pin channel between them. Stacked in a
# taller core, one bank would sit in the south half, below every lane pin.
set banks [macros_of fakeram_256x128]
set inner_left [expr {$core_left + $bank_width + $pin_channel}]
place_at [lindex $banks 0] $core_left [expr {$top_edge - $bank_height}] MY
place_at [lindex $banks 1] $inner_left [expr {$top_edge - $bank_height}] MY
puts "macros.tcl: chunk-store banks side by side at the north end of a core $core_height um tall"

# Visited and spill arrays at the south end of the west columns, beside the beam logic
set beam_arrays [macros_of fakeram_256x64]
place_at [lindex $beam_arrays 0] $core_left $core_bottom MY
place_at [lindex $beam_arrays 1] $inner_left $core_bottom MY

# Query store
# The two arrays stand at the north edge facing the inner bank across the distance engine, so
# both operands of a chunk read arrive from the same channel. At least 12 um stay free to their
# east, or the rails there would get no strap.
set query_arrays [macros_of fakeregfile_128x64]
set query_width 8.36
set query_height 33.6
set query_left [expr {min($inner_left + $bank_width + 24.0, $core_right - $query_width - 12.0)}]

# The pins are 24 nm wide on the west edge. With an M5 track over them, the router stacked V4 cuts
# at the pin pitch and left hundreds of spacing faults there, so the edge is set 4 nm east of a
# track, where the banks' pin edge falls too.
set query_left [expr {floor(($query_left - 0.012) / 0.048) * 0.048 + 0.016}]

# The arrays block M1 to M4, so the wires between the logic on either side cross above, between
# and below them. Flush with the core's top edge and 2 um apart, they left global routing with
# overflow in both gaps, so they stand 3.24 um below the edge and 6.48 um apart.
set query_top [expr {$top_edge - 3.24}]
set query_gap 6.48
place_at [lindex $query_arrays 0] $query_left [expr {$query_top - $query_height}] R0
place_at [lindex $query_arrays 1] $query_left [expr {$query_top - 2 * $query_height - $query_gap}] R0

# Pin channel keep-out
# Logic in the channel between the west columns would block the outer macros' pins, so the rows
# are cut there beside the macros and the channel is left to their wiring. A soft blockage did not
# hold the placer back, and a hard one conflicted with the end caps under it. The rows between the
# banks and the beam arrays stay whole, because their rails join the outer column's supply.
set channel_left [ord::microns_to_dbu [expr {$core_left + $bank_width + $halo}]]
set channel_right [ord::microns_to_dbu [expr {$inner_left - $halo}]]
set bank_bottom [[[lindex $banks 0] getBBox] yMin]
set array_top [[[lindex $beam_arrays 0] getBBox] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $channel_left || [$box xMin] >= $channel_right} continue
  if {[$box yMin] >= $array_top && [$box yMax] <= $bank_bottom} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_bottom [$box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($channel_left - $row_left) / $site_width}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left $row_bottom $orient HORIZONTAL $left_sites $site_width
  }
  set right_start [expr {$row_left + (($channel_right - $row_left + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {($row_right - $right_start) / $site_width}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $row_bottom $orient HORIZONTAL $right_sites $site_width
  }
}
