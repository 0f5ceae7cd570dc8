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
# Root cell at 8 and 16 lanes
# Each partition's clock pin carries the partition's insertion delay (about 310 ps at SS), so the
# top's registers are balanced on the quickest way from the root to those pins: the top's mean
# arrival is that way's delay plus the insertion. The builder's own root cell follows the netlist:
# on the 16-lane top placed from the current RTL it chose BUFx4, two of which took 127 ps to the
# trunk, and the mean came out 74 ps after release 1.4's. With BUFx12f at the root of both builds
# the way to the pins is short again, and the root delay below sets the mean. The grade keeps the
# builder's choice.
cts_root_bsu_top := -root_buf BUFx12f_ASAP7_75t_L
cts_root_bsu_top16 := -root_buf BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl

# Repair after the tree
# As in the partition, the stock repair is skipped and the hook repairs once the port budgets
# count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export BSU_FLOW_SDC = $(BSU_ROOT)/constraints/bsu_top.flow.sdc

# Root delay
# cts_post.tcl can put BSU_ROOT_DELAY buffers between core_clk and the tree's root, moving every sink by
# the same time. With the root cell above, the 8-lane tree reaches the registers about 58 ps before
# release 1.4's after its stage and the 16-lane tree 40 ps before. Two BUFx2 at 8 lanes (about 56 ps at
# SS) and one at 16 (23 ps) bring each routed mean within the 10 ps that make clock-arrivals allows.
ifeq ($(BSU_LEVEL),bsu_top)
export BSU_ROOT_DELAY = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
endif
ifeq ($(BSU_LEVEL),bsu_top16)
export BSU_ROOT_DELAY = BUFx2_ASAP7_75t_R
endif
