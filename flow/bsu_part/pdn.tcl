# Partition power grid, M1 to M5, with its supply pins on M5 for the top to join from above

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The rails on M1 and M2 reach the M5 straps by stacked vias. M4 straps were tried and left out,
# because they cost rails their vias. The outer macro column is joined to the rest by the rails of
# the rows that cross the pin channel between the banks and the beam arrays.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M5
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}

# SRAM grid
# The macros bring VDD and VSS out as M4 bars across their width. The core grid's M5 straps run
# on over them, and this grid only drops the vias, so that straps over a macro stay one grid
# with the rest.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} \
  -halo {0 0 0 0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
