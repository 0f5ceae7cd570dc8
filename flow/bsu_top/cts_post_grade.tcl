# bsu_top clock tree hook of the 1.1 GHz grade, after the tree

# Trunk stages
# The trunk runs from core_clk through single-load buffers to the split that feeds the partitions'
# leaves and the rest of the tree. Every sink lies behind it, so its cells set the whole tree's
# arrival. It must have bsu_top16's cells (release 1.4), which the root cell of cts_pre_grade.tcl
# leads the builder to. Where it chose others, they are sized to these here, which moves the whole
# tree by the same amount and keeps its skew.
set trunk_cells {BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set block [ord::get_db_block]
set net [[$block findBTerm core_clk] getNet]
set trunk {}
foreach cell $trunk_cells {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  set stage [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match BUF* [[$stage getMaster] getName]]} {
    error "cts_post_grade: [$net getName] drives [llength $loads] loads, where the trunk has one buffer"
  }
  lappend trunk $stage
  set net [[$stage findITerm Y] getNet]
}
foreach stage $trunk cell $trunk_cells {
  puts "cts_post_grade: [$stage getName] [[$stage getMaster] getName] -> $cell"
  replace_cell [get_cells [$stage getName]] [get_lib_cells */$cell]
}
detailed_placement

source $::env(BSU_ROOT)/flow/bsu_top/cts_post.tcl
