# Leakage of a routed level at one corner, from its final DEF. Environment: BSU_LEFS, BSU_LIBS,
# BSU_DEF, BSU_CORNER.

foreach lef $::env(BSU_LEFS) {
  read_lef $lef
}
foreach lib $::env(BSU_LIBS) {
  read_liberty $lib
}
read_def $::env(BSU_DEF)

# Sum by kind
# Power figures are leakage alone, so no activity is needed. A cell without a view fails the run
# rather than counting as zero.
set cells 0.0
set macros 0.0
set slvt 0.0
set count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match {FILLER*} [get_full_name $inst]] || [string match TAPCELL* $master]} continue
  if {[$inst liberty_cell] eq "NULL"} {
    error "leakage: no Liberty view for $master"
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {[string match fake* $master] || [string match bsu_part* $master]} {
    set macros [expr {$macros + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
    incr count
    if {[string match *_SL $master]} {
      set slvt [expr {$slvt + $leakage}]
    }
  }
}
puts [format "leakage %s: cells %.4f mW (%d cells, SLVT %.4f mW), macros and blocks %.4f mW" \
  $::env(BSU_CORNER) [expr {$cells * 1e3}] $count [expr {$slvt * 1e3}] [expr {$macros * 1e3}]]
