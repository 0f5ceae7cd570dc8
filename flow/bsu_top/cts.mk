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
export CTS_ARGS = $(strip -buf_list "$(cts_buffers)" -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L -max_sink_slew 60 -max_skew 30 $(cts_root_$(BSU_LEVEL)))
# Root cell at 8 lanes
# Each partition's clock pin carries the partition's insertion delay (about 310 ps at SS), so the
# top's registers are balanced on the quickest way from the root to those pins: the top's mean
# arrival is that way's delay plus the insertion. In release 1.4 the builder's own root cell (BUFx8)
# reached the pins through four buffers; on the 8-lane netlist of release 1.5 it reached them
# through six, 22 ps later, and every register followed. With BUFx12f at the root the pins are
# again four buffers from core_clk, and the tree's latency after its stage is 246.8 to 554.6 ps
# against 243.2 to 554.5 ps in 1.4 (Wadena-BSU plan, Power recovery at 8 lanes). The 16-lane
# levels keep the builder's choice.
cts_root_bsu_top := -root_buf BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl

# Repair after the tree
# As in the partition, the stock repair is skipped and the hook repairs once the port budgets
# count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export BSU_FLOW_SDC = $(BSU_ROOT)/constraints/bsu_top.flow.sdc

# Root delay
# cts_post.tcl can put BSU_ROOT_DELAY buffers between core_clk and the tree's root, moving every sink by
# the same time. At 8 lanes the tree above reaches the registers about 58 ps before release 1.4's after
# its stage, since its root cell is stronger than 1.4's and the way from it to the partitions' clock pins
# follows the top's placement. Two BUFx2, about 56 ps at SS, bring the mean within 2.3 ps of 1.4's after
# the stage, inside the 10 ps that make clock-arrivals allows.
ifeq ($(BSU_LEVEL),bsu_top)
export BSU_ROOT_DELAY = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
endif
