# Clock wire estimate
set_wire_rc -clock -layer M5

# Regions off
# The regions have done their work once the registers are placed. The tree builder keeps its
# buffers out of every region, which put the leaves of the station bands up to 55 um from their
# registers, and sign-off reads a region as a fence for every cell.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
