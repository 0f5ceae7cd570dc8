# bsu_top post-route ECO stage settings (scripts/eco.mk); the plan's section "Post-route ECO stage"
# derives them.

# Hold target: the flow's hold repair margin, HOLD_SLACK_MARGIN in config.mk (20 ps); the north
# inputs are held to it here, since layout times them at the budget's least input delay.
TOP_ECO_HOLD_TARGET := 0.020
# Setup target: the partition's 40 ps, or at 16 lanes 80 ps, so that the top keeps at least
# release 1.2's margin at each lane count (+33.9 ps at 8 lanes, +77.1 ps at 16). The 1.1 GHz grade
# takes the partition's 40 ps: its cycle is 91 ps shorter than the 16-lane top's, whose 80 ps held a
# margin that the grade does not have (Wadena-BSU plan, Faster speed grade).
TOP_ECO_SETUP_TARGET := $(if $(GRADE),0.040,$(if $(VARIANT),0.080,0.040))
# Setup goal, below which no hold buffer takes an endpoint: the partition's 40 ps
TOP_ECO_SETUP_GOAL := 0.040
# New cells and Vt swaps a pass, and passes
TOP_ECO_MAX_CELLS := 250
TOP_ECO_MAX_SWAPS := 100
TOP_ECO_PASSES := 4

# No power recovery pass at any top. The top's paths into the partitions' pins are bounded by the port
# budgets, which the ECO stage's timing does not see: at 8 lanes the pass downsized 2,076 cells for
# 29 um2, among them the drivers of the configuration pins, whose top side then took 633 ps of its
# 560 ps share (make port-budgets), for no power that the sign-off's figure shows.
TOP_ECO_RECOVER :=
