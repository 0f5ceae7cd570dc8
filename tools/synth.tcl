# gatesyn script for one level: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR

lassign $argv top file_list sdc out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner
# LVT comes first because the first threshold gives the flops and clock buffers. The macros' Liberty
# is in ns, so it is read last to leave the time unit in ps.
set lib_dir $::env(ASAP7_LIB_DIR)
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Hardened blocks
# A level above a hardened block reads the block's slow timing view and keeps its module as a
# black box. SYNTH_BLOCKS holds pairs of module name and Liberty file.
set box_options {}
if {[info exists ::env(SYNTH_BLOCKS)]} {
  foreach {block lib} $::env(SYNTH_BLOCKS) {
    read_liberty $lib
    lappend box_options -blackbox $block
  }
}

# Cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the later swap to SDFH.
if {$::env(SYNTH_CLOCK_GATE) eq ""} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}
}

# Clock gates
# Registers that load through an enable get a library gate in place of the multiplexer. Its test
# enable comes out tied low and the scan swap joins it to scan_en, so shift still clocks them.
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# Vt mix
# SLVT must stay under 35% of the cells, so its leakage is priced above the stock figure.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Register policy
# Registers keep their names and polarity, and constant or equal ones stay, so the RTL and
# equivalence checks can pair every register with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
# The lane count and other build settings come as defines (SYNTH_DEFINES, NAME=VALUE words).
set define_options {}
foreach define $::env(SYNTH_DEFINES) {
  lappend define_options -define $define
}
read_rtl -top $top {*}$box_options {*}$define_options {*}$sources

# Sizing runs keep the named units as modules of their own (SYNTH_KEEP), for a count by unit.
if {[info exists ::env(SYNTH_KEEP)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# The constraints read the core period from the level's design description (constraints/bsu_period.tcl).
read_sdc -read_dir /opt/signoff -read_dir constraints -read_dir designs -read_dir [file dirname $::env(BSU_DESIGN)] $sdc

# A speed grade may set the effort (SYNTH_EFFORT); the 1.0 GHz levels take the default.
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  synthesize -effort $::env(SYNTH_EFFORT)
} else {
  synthesize
}
report_results

file mkdir $out_dir
write_netlist -flat $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_stat.txt
report_cell_usage > $out_dir/synth_units.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
