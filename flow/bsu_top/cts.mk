# bsu_top clock tree settings

# Tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl

# Repair after the tree
# As in the partition, the stock repair is skipped and the hook repairs once the port budgets
# count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export BSU_FLOW_SDC = $(BSU_ROOT)/constraints/bsu_top.flow.sdc
