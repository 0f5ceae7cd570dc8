# Inserted clock gates at their registers
# Synthesis adds gates named clockgate$_N, each for a few registers that share an enable. The
# placer pulls a gate towards its enable logic as much as towards its registers, so each one goes
# to the centroid of its gated clock's loads, and detailed placement legalizes it there.

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {clockgate$_*} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "gate_place: [$inst getName] drives no register"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
puts "gate_place: $moved inserted clock gates placed at their registers"
