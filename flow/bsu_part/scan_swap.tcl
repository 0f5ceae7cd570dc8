# Scan flop swap, after the floorplan so that the outline counts scan area
# DFFHQN and SDFH share CLK, D and QN, so each flop is rebuilt under its own name on the scan
# master of the same drive and threshold. Synchronizer stages (DFFASRHQN) are left unscanned.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    lappend unscanned "[$inst getName] ([$master getName])"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Test enables of inserted clock gates
# Synthesis ties the test enable of the gates that it inserts low. On scan_en, shift clocks their
# registers like every other flop.
set joined 0
set idle_ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined

  # The flow gives each gate a tie cell of its own, which drives nothing now.
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      lappend idle_ties $tie $tie_net
    }
  }
}
foreach {tie tie_net} $idle_ties {
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

puts "scan_swap: $swapped flops swapped, [llength $unscanned] left unscanned, $joined clock gates joined to scan_en"
foreach entry $unscanned {
  puts "scan_swap: unscanned $entry"
}
