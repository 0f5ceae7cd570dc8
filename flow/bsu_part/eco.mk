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

# Power recovery pass: the 8-lane build only, so that the 16-lane levels and the grade keep their
# release 1.4 layouts (Wadena-BSU plan, Power recovery at 8 lanes). The margins come from the trials
# in run record eco_recovery_1. Each drive or Vt step asks for 130 ps of setup slack above the
# target, because the steps on one path add up: at 30 ps a step the setup fell to -229.7 ps, and more
# than half of the edited cells with 100 to 300 ps of slack lost the target. A cell and its drivers
# need 40 ps of hold slack, 20 ps above the target: edited cells with less lost up to 15 ps of hold,
# none with more.
PART_ECO_RECOVER := $(if $(VARIANT),,1)
PART_ECO_RECOVER_SETUP_MARGIN := 0.130
PART_ECO_RECOVER_HOLD_MARGIN := 0.020
PART_ECO_RECOVER_MAX_CELLS := 6000
PART_ECO_RECOVER_ROUNDS := 4
