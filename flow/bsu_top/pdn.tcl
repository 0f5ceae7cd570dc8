# Top power grid: rails and M5 to M7 straps in the spine, a dense M6 and M7 grid over each
# partition joined to its M5 supply pins, and wide M8 and M9 straps fed from the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bump columns
# The chip's bumps stand on a 50 um grid for each rail, VDD over x = 9.76 um and VSS over
# x = 32.16 um in die coordinates. The M9 straps alternate every 2.5 um, the widest pitch that
# puts a strap of the right rail under both columns, and sit 0.05 um west of the VDD column.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set vdd_m9_offset [expr {9.71 - $core_left}]

# Core grid
# M8 and M9 carry power only. Their straps of 1.4 and 1.5 um, near the layers' 2 um limit and at
# the wide-metal spacing, spread the current of the four partitions from the bumps, and M8
# feeds the layers below every 5 um. The spine keeps its M6 and M7 straps at the pitch that its
# buses were routed with.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $vdd_m9_offset -starts_with POWER
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The stock via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules, so
# both connections get a wider cut pitch.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition grid
# The partitions route up to M5 only and all their pins face the spine, so the top has no wire
# over a partition. There M7 takes the widest straps on a 1.35 um pitch for each rail, and M6
# straps cross each of the partition's M5 supply pins with a via array. The M6 straps are 0.288 um
# wide with 0.096 um between them, as in the spine, so that a VSS and a VDD strap repeat every
# 0.768 um, twelve M6 tracks. Each partition gets a grid of its own, because the straps are centred
# on the die's M6 tracks (every 0.064 um from 0.016 um), and the first VSS strap is the lowest one
# that lies wholly above the lower end of the partition's supply pins. The partitions need not sit
# at the same offset from the tracks. The offset of a stripe counts to its centre line.
set track_pitch 0.064
set track_offset 0.016
set strap_width 0.288
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "bsu_part"} continue
  set name [$inst getName]
  set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set pin_bottom ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [ord::dbu_to_microns [$box yMin]]
        if {$pin_bottom eq "" || $low < $pin_bottom} { set pin_bottom $low }
      }
    }
  }
  set lowest_centre [expr {$bottom + $pin_bottom + $strap_width / 2}]
  set first_strap [expr {$track_offset + ceil(($lowest_centre - $track_offset) / $track_pitch - 1e-6) * $track_pitch}]
  set m6_offset [format %.3f [expr {$first_strap - $bottom}]]
  puts "pdn.tcl: $name M6 straps from [format %.3f $first_strap] um, offset $m6_offset um"

  define_pdn_grid -name partition_grid_$name -voltage_domains CORE -macro -instances $name -halo {0 0 0 0}
  add_pdn_stripe -grid partition_grid_$name -layer M6 -width $strap_width -spacing 0.096 -pitch 0.768 \
    -offset $m6_offset -starts_with GROUND
  add_pdn_stripe -grid partition_grid_$name -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 0.7
  add_pdn_connect -grid partition_grid_$name -layers {M5 M6}
  add_pdn_connect -grid partition_grid_$name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid partition_grid_$name -layers {M7 M8}
}
