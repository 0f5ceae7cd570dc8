# Post-route ECO stage of both levels, between detailed routing and fill
# Included at the end of the Makefile, after the library lists and the own checks' libraries.
#
# Each pass extracts the routed level and times it as the sign-off does (SS setup and FF hold, func
# and shift, the sign-off's libraries and mode constraints), repairs the endpoints that this timing
# names, and routes only the touched nets (scripts/eco.py). The plan's section "Post-route ECO
# stage" derives the figures below.

ifndef FLAT_SLOW_LIBS
$(error scripts/eco.mk needs the sign-off library lists of scripts/own_checks.mk, so include it after that)
endif

# Each level's targets, caps and passes
include flow/bsu_part/eco.mk flow/bsu_top/eco.mk

# Hold buffer: the slowest plain buffer that the flow may use (the HB delay cells are barred). At FF it
# adds 13 to 15 ps at a light load; at SS it costs up to 30 ps, which a buffered endpoint's setup
# must have to spare above the goal.
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_HOLD_BUFFER_SETUP ?= 0.030
ECO_SHELL ?= openroad -no_splash -exit
ECO_FLAT_LIBS = $(filter $(FLAT_LIBS_DIR)/%,$(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS))

# The scripts, constraints and routing settings that a level's stage reads
ECO_INPUTS := scripts/eco.py scripts/eco_timing.tcl scripts/eco_edit.tcl tools/router_edits.tcl scripts/write_def.tcl scripts/eco.mk

ECO = python3 scripts/eco.py --router "$(LAYOUT_SHELL)" --timer "$(ECO_SHELL)" --threads $(THREADS) \
  --rc $(RC_TCL) --rules $(RCX_RULES) --hold-buffer $(ECO_HOLD_BUFFER) --hold-buffer-setup $(ECO_HOLD_BUFFER_SETUP) \
  --slvt-share 0.35
PART_ECO_LIMITS = --setup-target $(PART_ECO_SETUP_TARGET) --setup-goal $(PART_ECO_SETUP_GOAL) --hold-target $(PART_ECO_HOLD_TARGET) \
  --max-cells $(PART_ECO_MAX_CELLS) --max-swaps $(PART_ECO_MAX_SWAPS) --passes $(PART_ECO_PASSES)$(call eco_recover,PART)
TOP_ECO_LIMITS = --setup-target $(TOP_ECO_SETUP_TARGET) --setup-goal $(TOP_ECO_SETUP_GOAL) --hold-target $(TOP_ECO_HOLD_TARGET) \
  --max-cells $(TOP_ECO_MAX_CELLS) --max-swaps $(TOP_ECO_MAX_SWAPS) --passes $(TOP_ECO_PASSES)$(call eco_recover,TOP)

# Power recovery pass of a level whose eco.mk turns it on. The call adds nothing otherwise, not even
# a space, so that the other levels' command lines stay as they were.
eco_recover = $(if $($(1)_ECO_RECOVER), --recover --recover-setup-margin $($(1)_ECO_RECOVER_SETUP_MARGIN) \
  --recover-hold-margin $($(1)_ECO_RECOVER_HOLD_MARGIN) --recover-max-cells $($(1)_ECO_RECOVER_MAX_CELLS) \
  --recover-rounds $($(1)_ECO_RECOVER_ROUNDS) --dont-use "$(DONT_USE)")

.PHONY: eco-part eco-top

# Partition
$(PART)/eco.stamp: FORCE
	@$(STAMP) $@ $(ECO_INPUTS) constraints/bsu_part.func.sdc constraints/bsu_part.shift.sdc \
	  constraints/bsu_part.sdc $(PART_BUDGETS) $(PERIOD_INPUTS) constraints/bsu_part.flow.sdc flow/bsu_part/grt_pre.tcl flow/bsu_part/eco.mk

$(PART_RESULTS)/5_2_eco.odb: $(PART_RESULTS)/5_2_route.odb $(PART)/eco.stamp | $(ECO_FLAT_LIBS)
	$(ECO) $(PART_ECO_LIMITS) --level $(PART_LEVEL) --odb-in $< --odb-out $@ --work $(PART)/eco \
	  --lefs "$(EXTRACT_LEFS)" --slow-libs "$(FLAT_SLOW_LIBS)" --fast-libs "$(FLAT_FAST_LIBS)" \
	  --router-libs "$(SLOW_LIBS)" --sdc func=constraints/bsu_part.func.sdc --sdc shift=constraints/bsu_part.shift.sdc \
	  --flow-sdc constraints/bsu_part.flow.sdc --grt-tcl flow/bsu_part/grt_pre.tcl > $(PART)/eco.log 2>&1 \
	  || { tail -20 $(PART)/eco.log; exit 1; }
	grep -E '^(routed|pass|result|stopped|recovery)' $(PART)/eco/eco.rpt

eco-part: $(PART_RESULTS)/5_2_eco.odb

# Top: its stage reads the partition's latest views, so a partition change reruns it.
TOP_ECO_PART_VIEWS := $(PART_OUT)/bsu_part.lef $(PART_OUT)/bsu_part_slow.lib $(PART_OUT)/bsu_part_fast.lib

$(TOP)/eco.stamp: FORCE $(TOP_ECO_PART_VIEWS)
	@$(STAMP) $@ $(ECO_INPUTS) constraints/bsu_top.func.sdc constraints/bsu_top.shift.sdc \
	  constraints/bsu_top.sdc constraints/bsu_top.flow.sdc $(PERIOD_INPUTS) flow/bsu_top/grt_pre.tcl flow/bsu_top/eco.mk $(TOP_ECO_PART_VIEWS)

$(TOP_RESULTS)/5_2_eco.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP)/eco.stamp | $(ECO_FLAT_LIBS)
	$(ECO) $(TOP_ECO_LIMITS) --level $(TOP_LEVEL) --odb-in $< --odb-out $@ --work $(TOP)/eco \
	  --lefs "$(EXTRACT_LEFS) $(PART_OUT)/bsu_part.lef" \
	  --slow-libs "$(FLAT_SLOW_LIBS) $(PART_OUT)/bsu_part_slow.lib" \
	  --fast-libs "$(FLAT_FAST_LIBS) $(PART_OUT)/bsu_part_fast.lib" \
	  --router-libs "$(SLOW_LIBS) $(PART_OUT)/bsu_part_slow.lib" \
	  --sdc func=constraints/bsu_top.func.sdc --sdc shift=constraints/bsu_top.shift.sdc \
	  --flow-sdc constraints/bsu_top.flow.sdc --grt-tcl flow/bsu_top/grt_pre.tcl > $(TOP)/eco.log 2>&1 \
	  || { tail -20 $(TOP)/eco.log; exit 1; }
	grep -E '^(routed|pass|result|stopped|recovery)' $(TOP)/eco/eco.rpt

eco-top: $(TOP_RESULTS)/5_2_eco.odb
