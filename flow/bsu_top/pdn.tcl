# Top power grid: rails and M5 straps in the spine, M6 to M9 over the whole core, joined to the
# partitions' M5 supply pins and fed from bumps on M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry the current of all four partitions from the bumps, so they are wide straps on a
# 25 um pitch, which puts a strap of each rail under every bump of a 50 um bump grid. The drop from
# those bumps is 6%, three times the top's share. A mesh of 2 um straps on a 5 um pitch, which
# should cut it, left 249 router violations, so it was taken back.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The stock via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules, so
# both connections get a wider cut pitch.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition grid
# The partitions bring their supplies up on M5, and the M6 straps that cross them drop the vias.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells bsu_part -halo {0 0 0 0}
add_pdn_connect -grid partition_grid -layers {M5 M6}
