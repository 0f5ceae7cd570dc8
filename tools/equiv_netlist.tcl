# laypnr script: the partition's netlist from a placed database, and a copy with one gate changed
# for the negative test of the equivalence check

read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# Physical-only cells
# Cells without signal pins (taps, fill) carry no logic, and are left out so that the checker
# drops nothing of its own accord.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

if {![info exists ::env(EQUIV_MUTANT)]} return

# Mutant
# The first AND2 that feeds a D pin of a distance-pipeline flop becomes the OR2 of the same drive
# and threshold. The database in memory changes only.
set mutated NULL
foreach inst [$block getInsts] {
  if {![regexp {^AND2(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} continue
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    set flop [$sink getInst]
    if {[string match {u_dist.*} [$flop getName]] && [[$sink getMTerm] getName] eq "D"} {
      set mutated $inst
      break
    }
  }
  if {$mutated ne "NULL"} break
}
if {$mutated eq "NULL"} {
  error "equiv_netlist: no AND2 feeds a u_dist flop"
}
set or_master [[ord::get_db] findMaster OR2$suffix]
puts "equiv_netlist: mutant [$mutated getName] [[$mutated getMaster] getName] -> [$or_master getName]"
$mutated swapMaster $or_master
write_verilog -remove_cells $physical $::env(EQUIV_MUTANT)
