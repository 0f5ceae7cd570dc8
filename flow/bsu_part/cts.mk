# bsu_part clock tree settings

# Tree
# The tree is built of LVT BUFx12 only, the drive that kept insertion delay near 300 ps at this size.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl

# Repair after the tree
# The stock repair in the tree step would run on port budgets still counted from an ideal clock, so
# it is skipped, and the hook repairs after sourcing the SDC again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export BSU_FLOW_SDC = $(BSU_ROOT)/constraints/bsu_part.flow.sdc
