# Timing view of a placed level at one corner, with ideal clocks and placement parasitics, and its
# LEF abstract where BSU_LEF is set. CI times the top's synthesis with these, so that it never
# routes the partition.
# Environment: BSU_LEVEL, BSU_CORNER, BSU_ODB, BSU_LIBS, BSU_SDC, BSU_RC, BSU_LIB_OUT, BSU_LEF.

foreach lib $::env(BSU_LIBS) {
  read_liberty $lib
}
read_db $::env(BSU_ODB)

set ::clock_tree_built 0
read_sdc $::env(BSU_SDC)
source $::env(BSU_RC)
estimate_parasitics -placement

write_timing_model -library_name $::env(BSU_LEVEL)_$::env(BSU_CORNER) -cell_name $::env(BSU_LEVEL) $::env(BSU_LIB_OUT)

if {[info exists ::env(BSU_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(BSU_LEF)
}
