# bsu_part clock tree hook of the 1.1 GHz grade, ahead of the tree

source $::env(BSU_ROOT)/flow/bsu_part/cts_pre.tcl

# Tree period
# The tree builder takes its slew aim at the registers and the skew it spends on setup from the core
# period. At 909 ps it aimed at 33.1 ps in place of 37.5 ps and built eight levels in place of six or
# seven, which added 17 ps to the insertion in the partition's view, on which the top balances its
# registers. We build the tree against the 16-lane period, and cts_post.tcl reads the flow SDC again
# after the tree, so that the repair works at the grade's period.
create_clock -name core_clk -period $::env(BSU_TREE_PERIOD) [get_ports core_clk]
puts "cts_pre_grade: tree built against a core period of $::env(BSU_TREE_PERIOD) ps"
