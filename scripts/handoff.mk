# Hand-off views of both levels for the chip
# Included by the Makefile after the layout rules, whose results it copies or reads.

HANDOFF := $(BUILD)/handoff
HANDOFF_PART := $(HANDOFF)/$(PART_LEVEL)
HANDOFF_TOP := $(HANDOFF)/$(TOP_LEVEL)
HANDOFF_LOGS := $(HANDOFF)/logs$(SUFFIX)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

PART_HANDOFF := $(addprefix $(HANDOFF_PART)/bsu_part,.lef .gds .v \
  $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib .$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
TOP_HANDOFF := $(addprefix $(HANDOFF_TOP)/bsu_top,.lef .gds .v \
  $(foreach corner,$(HANDOFF_CORNERS),.$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

$(HANDOFF)/script.stamp: FORCE
	@$(STAMP) $@ scripts/write_handoff.tcl

$(HANDOFF)/bsu_part.sdc.stamp: FORCE
	@$(STAMP) $@ constraints/bsu_part.sdc $(PART_BUDGETS) $(PERIOD_INPUTS) $(foreach mode,$(HANDOFF_MODES),constraints/bsu_part.$(mode).sdc)

$(HANDOFF)/bsu_top.sdc.stamp: FORCE
	@$(STAMP) $@ constraints/bsu_top.sdc $(PERIOD_INPUTS) $(foreach mode,$(HANDOFF_MODES),constraints/bsu_top.$(mode).sdc)

write_handoff = $(1) scripts/write_handoff.tcl > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 \
  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/$(notdir $@).log; exit 1; }
WRITE_HANDOFF = $(call write_handoff,$(LAYOUT_SHELL))

# The parasitics are extracted by OpenROAD from the final DEF, as at sign-off, because the router's own
# extraction did not agree with the sign-off's (see write_handoff.tcl).
EXTRACT_SHELL ?= openroad -no_splash -exit
EXTRACT_HANDOFF = $(call write_handoff,$(EXTRACT_SHELL))
EXTRACT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

# Copies of the layout and timing views
$(HANDOFF_PART)/bsu_part.gds: $(PART_OUT)/bsu_part.gds
$(HANDOFF_PART)/bsu_part.lef: $(PART_OUT)/bsu_part.lef
$(HANDOFF_PART)/bsu_part.SS.lib: $(PART_OUT)/bsu_part_slow.lib
$(HANDOFF_PART)/bsu_part.TT.lib: $(PART_OUT)/bsu_part_typical.lib
$(HANDOFF_PART)/bsu_part.FF.lib: $(PART_OUT)/bsu_part_fast.lib
$(HANDOFF_TOP)/bsu_top.gds: $(TOP_OUT)/final.gds

HANDOFF_COPIES := $(filter %.gds %.lib,$(PART_HANDOFF) $(TOP_HANDOFF)) $(HANDOFF_PART)/bsu_part.lef

$(HANDOFF_COPIES):
	mkdir -p $(@D)
	cp $< $@

# Partition netlist, parasitics and constraints
# Each is written from the final database in a session of its own, one a corner or mode.
$(HANDOFF_PART)/bsu_part.v: $(PART_RESULTS)/6_final.odb $(HANDOFF)/script.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=netlist BSU_ODB=$< BSU_OUT=$@ $(WRITE_HANDOFF)

$(HANDOFF_PART)/bsu_part.%.spef: $(PART_OUT)/final.def $(HANDOFF)/script.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=spef BSU_CORNER=$* BSU_LEFS="$(EXTRACT_LEFS)" BSU_DEF=$< BSU_RC=$(RC_TCL) BSU_RULES=$(RCX_RULES) \
	  BSU_OUT=$@ $(EXTRACT_HANDOFF)

$(HANDOFF_PART)/bsu_part.%.sdc: $(PART_RESULTS)/6_final.odb $(HANDOFF_PART)/bsu_part.SS.spef $(HANDOFF)/script.stamp \
  $(HANDOFF)/bsu_part.sdc.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=sdc BSU_ODB=$< BSU_LIBS="$(SLOW_LIBS)" BSU_SPEF=$(HANDOFF_PART)/bsu_part.SS.spef \
	  BSU_SDC=constraints/bsu_part.$*.sdc BSU_OUT=$@ $(WRITE_HANDOFF)

# Top netlist, abstract, parasitics and constraints
# The top's parasitics stop at the partitions' pins. Each partition copy takes the partition's own
# SPEF under its instance name.
$(HANDOFF_TOP)/bsu_top.v: $(TOP_RESULTS)/6_final.odb $(HANDOFF)/script.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=netlist BSU_ODB=$< BSU_OUT=$@ $(WRITE_HANDOFF)

$(HANDOFF_TOP)/bsu_top.lef: $(TOP_RESULTS)/6_final.odb $(HANDOFF)/script.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=lef BSU_ODB=$< BSU_OUT=$@ $(WRITE_HANDOFF)

$(HANDOFF_TOP)/bsu_top.%.spef: $(TOP_OUT)/final.def $(PART_OUT)/bsu_part.lef $(HANDOFF)/script.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=spef BSU_CORNER=$* BSU_LEFS="$(EXTRACT_LEFS) $(PART_OUT)/bsu_part.lef" BSU_DEF=$< BSU_RC=$(RC_TCL) \
	  BSU_RULES=$(RCX_RULES) BSU_OUT=$@ $(EXTRACT_HANDOFF)

$(HANDOFF_TOP)/bsu_top.%.sdc: $(TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/bsu_top.SS.spef $(PART_OUT)/bsu_part_slow.lib \
  $(HANDOFF)/script.stamp $(HANDOFF)/bsu_top.sdc.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=sdc BSU_ODB=$< BSU_LIBS="$(TOP_SLOW_LIBS)" BSU_SPEF=$(HANDOFF_TOP)/bsu_top.SS.spef \
	  BSU_SDC=constraints/bsu_top.$*.sdc BSU_OUT=$@ $(WRITE_HANDOFF)

# Manifests
# They are written on every call, so that a view emptied or added by hand since is caught too.
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py --folder $(@D) --period-ps $(CORE_PERIOD_PS)

$(HANDOFF_PART)/MANIFEST: $(PART_HANDOFF) FORCE
	$(HANDOFF_MANIFEST) --level bsu_part --lanes $(LANES) $(notdir $(PART_HANDOFF))

$(HANDOFF_TOP)/MANIFEST: $(TOP_HANDOFF) FORCE
	$(HANDOFF_MANIFEST) --level bsu_top --lanes $(LANES) --gds-cell bsu_part $(notdir $(TOP_HANDOFF))

handoff: $(HANDOFF_PART)/MANIFEST $(HANDOFF_TOP)/MANIFEST

gds: $(filter %.gds,$(PART_HANDOFF) $(TOP_HANDOFF))
lef: $(filter %.lef,$(PART_HANDOFF) $(TOP_HANDOFF))
liberty: $(filter %.lib,$(PART_HANDOFF) $(TOP_HANDOFF))
netlist: $(filter %.v,$(PART_HANDOFF) $(TOP_HANDOFF))
spef: $(filter %.spef,$(PART_HANDOFF) $(TOP_HANDOFF))
sdc: $(filter %.sdc,$(PART_HANDOFF) $(TOP_HANDOFF))

# Hand-off views timed alone, as the chip reads them, against the sign-off runs of the same layouts
# The top reads the partition's Liberty for its four copies, with the cell libraries of the flat run, which
# are the sign-off's. The paths across a partition edge are also compared between the top's sign-off and
# the flat run. The folders can be pointed at another build.
HANDOFF_TIMING_VIEWS ?= $(HANDOFF)
HANDOFF_TIMING_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_TIMING_FLAT ?= $(OWN_CHECKS)/flat_timing
HANDOFF_TIMING_WORK ?= $(OWN_CHECKS)/handoff_timing
HANDOFF_TIMING_RUN ?= handoff_timing
HANDOFF_TIMING_FLAGS ?=

# Sessions side by side, one thread each
HANDOFF_TIMING_JOBS ?= 4
HANDOFF_TIMING = python3 scripts/handoff_timing.py --shell "sta -no_splash -threads 1 -exit" \
  --part-folder $(PART_LEVEL) --top-folder $(TOP_LEVEL) \
  --handoff $(HANDOFF_TIMING_VIEWS) --signoff $(HANDOFF_TIMING_SIGNOFF) \
  --libs "SS=$(FLAT_SLOW_LIBS)" --libs "FF=$(FLAT_FAST_LIBS)" $(foreach instance,$(PARTITIONS),--instance $(instance)) \
  --jobs $(HANDOFF_TIMING_JOBS)

.PHONY: handoff-timing handoff-timing-flat
handoff-timing: flat-libs
	$(HANDOFF_TIMING) --flat $(HANDOFF_TIMING_FLAT) --run "$(HANDOFF_TIMING_RUN)" --work $(HANDOFF_TIMING_WORK) \
	  $(HANDOFF_TIMING_FLAGS)

# The same with a flat run of its own, which also times the Liberty's worst edge paths flat, two sessions
# of two threads at a time
handoff-timing-flat: FLAT_SHELL = sta -no_splash -threads 2 -exit
handoff-timing-flat: FLAT_JOBS = 2
handoff-timing-flat: flat-libs
	$(HANDOFF_TIMING) --flat $(HANDOFF_TIMING_WORK)/flat \
	  --flat-command 'python3 scripts/flat_timing.py $(FLAT_DESIGN) --work $(HANDOFF_TIMING_WORK)/flat' \
	  --run "$(HANDOFF_TIMING_RUN)" --work $(HANDOFF_TIMING_WORK) $(HANDOFF_TIMING_FLAGS)
