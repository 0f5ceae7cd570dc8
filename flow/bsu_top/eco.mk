# bsu_top post-route ECO stage settings (scripts/eco.mk); the plan's section "Post-route ECO stage"
# derives them.

# Hold target: the flow's hold repair margin, HOLD_SLACK_MARGIN in config.mk (20 ps); the north
# inputs are held to it here, since layout times them at the budget's least input delay.
TOP_ECO_HOLD_TARGET := 0.020
# Setup target: the partition's, which also keeps the top at or above release 1.2's margins
TOP_ECO_SETUP_TARGET := 0.040
# New cells and Vt swaps a pass, and passes
TOP_ECO_MAX_CELLS := 250
TOP_ECO_MAX_SWAPS := 100
TOP_ECO_PASSES := 4
