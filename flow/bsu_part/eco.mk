# bsu_part post-route ECO stage settings (scripts/eco.mk); the plan's section "Post-route ECO stage"
# derives them.

# Hold target: the flow's hold repair margin, HOLD_SLACK_MARGIN in config.mk (20 ps)
PART_ECO_HOLD_TARGET := 0.020
# Setup target and goal: release 1.0's partition margin of +37.8 ps, rounded up. Below the target
# the cells of an endpoint's worst path become SLVT; below the goal no hold buffer takes it.
PART_ECO_SETUP_TARGET := 0.040
PART_ECO_SETUP_GOAL := 0.040
# The 1.1 GHz grade keeps these targets: routed at 909 ps its partition had +43.8 ps of setup before
# the stage (run record grade_trial_1), so the same margins stand for its period.
# New cells and Vt swaps a pass, and passes
PART_ECO_MAX_CELLS := 250
PART_ECO_MAX_SWAPS := 100
PART_ECO_PASSES := 4
