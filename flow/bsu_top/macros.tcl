# Top partitions in two columns around the spine, spine rows and placement regions

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_part(\d)$} [$inst getName] -> number]} {
    lappend partitions $number $inst
  }
}
if {[llength $partitions] != 8} {
  error "macros.tcl: expected four partitions u_part0 to u_part3, found [expr {[llength $partitions] / 2}]"
}
set master [[lindex $partitions 1] getMaster]
set part_width [ord::dbu_to_microns [$master getWidth]]
set part_height [ord::dbu_to_microns [$master getHeight]]

# Partitions
# P0 north-west, P1 north-east, P2 south-west, P3 south-east. The east column is MY, so every
# partition's east-edge pins face the spine. place_macro puts each on the M4 tracks of its pins,
# which can lift it by up to a track, so the north pair is asked for one track lower.
proc place_partition {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts "macros.tcl: [$inst getName] $orientation at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}

set east_left [expr {$core_right - $part_width}]
set north_bottom [expr {$core_top - $part_height - 0.048}]
foreach {number inst} $partitions {
  switch $number {
    0 { place_partition $inst $core_left $north_bottom R0 }
    1 { place_partition $inst $east_left $north_bottom MY }
    2 { place_partition $inst $core_left $core_bottom R0 }
    3 { place_partition $inst $east_left $core_bottom MY }
  }
}
array set part_box {}
foreach {number inst} $partitions {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros.tcl: [$inst getName] lies outside the core"
  }
  set part_box($number) $box
}

# Spine rows
# Cells go in the spine alone. The rows beside and between the partitions are removed, because
# the channel between the north and south partitions is a plain one and its rows would be too
# short for taps.
set halo [ord::microns_to_dbu 1.08]
set spine_left [expr {[$part_box(0) xMax] + $halo}]
set spine_right [expr {[$part_box(1) xMin] - $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_left [$box xMin]
  set row_bottom [$box yMin]
  odb::dbRow_destroy $row
  set start [expr {$row_left + (($spine_left - $row_left + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {($spine_right - $start) / $site_width}]
  odb::dbRow_create $block $name $site $start $row_bottom $orient HORIZONTAL $sites $site_width
}
puts "macros.tcl: spine rows from [ord::dbu_to_microns $spine_left] to [ord::dbu_to_microns $spine_right] um"

# Placement regions
# The registers of each unit are held where the data flow puts them. Along each partition's pin
# edge, one band takes the station's lane registers beside the lane pins, one its descriptor
# and slot-free registers beside those pins, and one its result registers and the merger queue
# beside the result pins. The north end, mid-height and south end of the middle strip take the
# units that serve all four partitions. Cells that belong to no region, the repair buffers of the
# long buses among them, take the rest of the middle strip. A region holds the named registers
# only, and the logic between them follows.
# The lane and descriptor bands are half as wide as the result bands, which hold the merger
# queues, so that the north region and the wires below it get more of the spine.
set band [ord::microns_to_dbu 16.0]
set narrow_band [ord::microns_to_dbu 8.0]
set core_top_dbu [$core yMax]
set core_bottom_dbu [$core yMin]
set middle_left [expr {$spine_left + $band}]
set middle_right [expr {$spine_right - $band}]
set mid_height [expr {($core_top_dbu + $core_bottom_dbu) / 2}]

# Each band follows the partition's pin groups: lane pins over the north 44% of its edge,
# descriptor and slot-free pins below them down to 31%, and result pins over the south 30%.
# Each merger queue stays beside its partition's result pins, so the long result wire runs from the
# queue head through the arbiter. With the queues at the south end instead, their 3,600 flops crowded
# the arbiter, and the worst queue-to-port slack fell from +89 to +58 ps at placement.
set regions {}
foreach {number inst} $partitions {
  set box $part_box($number)
  if {$number % 2 == 0} {
    set edge $spine_left
    set side 1
  } else {
    set edge $spine_right
    set side -1
  }
  set narrow_edge [expr {$edge + $side * $narrow_band}]
  set wide_edge [expr {$edge + $side * $band}]
  set lane_bottom [expr {[$box yMin] + int(0.55 * [$box dy])}]
  set result_top [expr {[$box yMin] + int(0.31 * [$box dy])}]
  set station [format {g_lane[%d].u_station.} $number]
  lappend regions lane_$number [list [list [expr {min($edge, $narrow_edge)}] $lane_bottom [expr {max($edge, $narrow_edge)}] [$box yMax]]] \
    [list ${station}l_ ${station}lane_credit]
  lappend regions descriptor_$number [list [list [expr {min($edge, $narrow_edge)}] $result_top [expr {max($edge, $narrow_edge)}] $lane_bottom]] \
    [list ${station}q_ ${station}free_]
  lappend regions result_$number [list [list [expr {min($edge, $wide_edge)}] [$box yMin] [expr {max($edge, $wide_edge)}] $result_top]] \
    [list $station [format {u_merge.g_partition[%d].u_queue.} $number]]
}
# The router has no region. Held at the north end, its lane registers piled up at the region's
# lower edge, pulled south by the lanes of P2 and P3, and global routing overflowed there.
set north_bottom [expr {$core_top_dbu - [ord::microns_to_dbu 100.0]}]
lappend regions north [list [list [expr {$spine_left + $narrow_band}] $north_bottom [expr {$spine_right - $narrow_band}] $core_top_dbu]] \
  {u_ingress. u_dispatch.}
lappend regions apb [list [list $middle_left [expr {$mid_height - [ord::microns_to_dbu 15.0]}] \
  $middle_right [expr {$mid_height + [ord::microns_to_dbu 15.0]}]]] {u_apb.}
lappend regions south [list [list [expr {$spine_left + $narrow_band}] $core_bottom_dbu [expr {$spine_right - $narrow_band}] \
  [expr {$core_bottom_dbu + [ord::microns_to_dbu 40.0]}]]] \
  {u_merge.}

# Names are matched by prefix in the order of the list, so a station's lane registers are taken
# before its result band takes the rest of it, and the merger queues before the south region
# takes the rest of the merger.
set taken {}
foreach {name boxes prefixes} $regions {
  # Inclusive, so that the logic of each unit can follow its registers in. Exclusive regions
  # pushed the north units' logic into the strip below them, which then overflowed by 160,000 tracks.
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $taken $inst_name] || [[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string first $prefix [string map {\\ {}} $inst_name]] == 0} {
        $group addInst $inst
        dict set taken $inst_name 1
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "macros.tcl: region $name matches no instance of $prefixes"
  }
  puts "macros.tcl: region $name holds $count instances"
}
