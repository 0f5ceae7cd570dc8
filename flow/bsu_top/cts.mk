# bsu_top clock tree settings

# Tree
# core_clk enters at the north edge of the spine, and the tree runs down the spine to its leaves:
# the north port registers, each partition's station bands and clock pin, the APB block at
# mid-height, and the merger and south port registers. Each partition's clock pin is a sink
# with the insertion delay of its timing view, so the top's registers are balanced on it.
# Buffers of four sizes, LVT, so that each leaf and trunk cell is sized for its load.
cts_buffers = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# At most 16 registers under a leaf buffer, within 20 um, about a third of the spine's width: the
# stock clusters of up to 64 pins over the whole width left 429 clock pins over the 60 ps slew limit.
# Leaves are BUFx4, which drives 16 registers and 20 um of wire with about 30 ps of slew.
# The slew aim of 60 ps at SS, of which the builder aims at four fifths, leaves the 60 ps limit at TT
# about 20 ps in hand.
# The skew bound of 30 ps, routing included, keeps the port registers within the 50 ps allowed.
# Without it the builder spent 354 ps of skew on setup.
export CTS_ARGS = -buf_list "$(cts_buffers)" -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L -max_sink_slew 60 -max_skew 30
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl

# Repair after the tree
# As in the partition, the stock repair is skipped and the hook repairs once the port budgets
# count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export BSU_FLOW_SDC = $(BSU_ROOT)/constraints/bsu_top.flow.sdc

# Root delay
# cts_post.tcl can put BSU_ROOT_DELAY buffers between core_clk and the tree's root, moving every sink by
# the same time. No level sets it: the 8-lane top built from a clean build folder lands within 10 ps of
# release 1.4's mean clock arrival without one (Wadena-BSU plan, Power recovery at 8 lanes).
