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
# straps on a 0.8 um pitch cross each of the partition's M5 supply pins with a via array.
# The grid analysis draws a partition's current at the middle of each supply pin, 87.48 um above
# the partition's lower edge, so the M6 pattern puts a VSS and a VDD strap 0.2 um either side of
# that line. With one pair every 2.7 um, 5.6 mV of the drop lay along the 0.12 um pins.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells bsu_part -halo {0 0 0 0}
add_pdn_stripe -grid partition_grid -layer M6 -width 0.288 -spacing 0.112 -pitch 0.8 -offset 0.88 \
  -starts_with GROUND
add_pdn_stripe -grid partition_grid -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 0.7
add_pdn_connect -grid partition_grid -layers {M5 M6}
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition_grid -layers {M7 M8}
