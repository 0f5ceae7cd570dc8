# Timing view of a routed level at one corner, and its LEF abstract where BSU_LEF is set.
# Environment: BSU_LEVEL, BSU_CORNER, BSU_ODB, BSU_LIBS, BSU_SDC, BSU_SPEF, BSU_LIB_OUT, BSU_LEF.

# One corner is loaded per session, because with several the fast view takes the slow
# clock-to-output and hides hold misses at the top.
foreach lib $::env(BSU_LIBS) {
  read_liberty $lib
}
read_db $::env(BSU_ODB)

# Port budgets count from the tree's mean arrival, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc $::env(BSU_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BSU_SPEF)

write_timing_model -library_name $::env(BSU_LEVEL)_$::env(BSU_CORNER) -cell_name $::env(BSU_LEVEL) $::env(BSU_LIB_OUT)

if {[info exists ::env(BSU_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(BSU_LEF)
}
