# Fill of a level after its post-route ECO stage, as the flow's own fill step lays it
# Environment: BSU_ODB_IN (the stage's database), BSU_FILL_CELLS (the platform's fill cells),
# BSU_ODB_OUT.
read_db $::env(BSU_ODB_IN)
if {[llength $::env(BSU_FILL_CELLS)] == 0} {
  error "eco_fill.tcl: no fill cells given"
}
filler_placement $::env(BSU_FILL_CELLS)
check_placement
write_db $::env(BSU_ODB_OUT)
