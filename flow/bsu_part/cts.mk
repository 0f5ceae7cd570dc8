# bsu_part clock tree settings

# Tree
# The tree is built of LVT BUFx12 only, the drive that kept insertion delay near 300 ps at this size.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Leaves at 8 lanes
# Synthesis gates about 1,400 registers in small groups at 8 lanes, which took that many sinks off
# the register tree. The builder then reached part of the free registers one BUFx12 stage early,
# 30 ps before their 1.4 arrival, and the registers behind the new gates one stage late. Leaves of
# at most 16 registers within 20 um, as at the top, give it loads fine enough to balance the two.
ifeq ($(BSU_LEVEL),bsu_part)
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) -sink_clustering_size 16 -sink_clustering_max_diameter 20
endif
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl

# Repair after the tree
# The stock repair in the tree step would run on port budgets still counted from an ideal clock, so
# it is skipped, and the hook repairs after sourcing the SDC again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export BSU_FLOW_SDC = $(BSU_ROOT)/constraints/bsu_part.flow.sdc
