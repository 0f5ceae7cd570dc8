# Hand-off views of both levels for the chip
# Included by the Makefile after the layout rules, whose results it copies or reads.

HANDOFF := $(BUILD)/handoff
HANDOFF_PART := $(HANDOFF)/bsu_part
HANDOFF_TOP := $(HANDOFF)/bsu_top
HANDOFF_LOGS := $(HANDOFF)/logs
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
	@$(STAMP) $@ constraints/bsu_part.sdc $(foreach mode,$(HANDOFF_MODES),constraints/bsu_part.$(mode).sdc)

$(HANDOFF)/bsu_top.sdc.stamp: FORCE
	@$(STAMP) $@ constraints/bsu_top.sdc $(foreach mode,$(HANDOFF_MODES),constraints/bsu_top.$(mode).sdc)

WRITE_HANDOFF = $(LAYOUT_SHELL) scripts/write_handoff.tcl > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 \
  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/$(notdir $@).log; exit 1; }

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

$(HANDOFF_PART)/bsu_part.%.spef: $(PART_RESULTS)/6_final.odb $(HANDOFF)/script.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=spef BSU_CORNER=$* BSU_ODB=$< BSU_RULES=$(RCX_RULES) BSU_OUT=$@ $(WRITE_HANDOFF)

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

$(HANDOFF_TOP)/bsu_top.%.spef: $(TOP_RESULTS)/6_final.odb $(HANDOFF)/script.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=spef BSU_CORNER=$* BSU_ODB=$< BSU_RULES=$(RCX_RULES) BSU_OUT=$@ $(WRITE_HANDOFF)

$(HANDOFF_TOP)/bsu_top.%.sdc: $(TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/bsu_top.SS.spef $(PART_OUT)/bsu_part_slow.lib \
  $(HANDOFF)/script.stamp $(HANDOFF)/bsu_top.sdc.stamp
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BSU_VIEW=sdc BSU_ODB=$< BSU_LIBS="$(TOP_SLOW_LIBS)" BSU_SPEF=$(HANDOFF_TOP)/bsu_top.SS.spef \
	  BSU_SDC=constraints/bsu_top.$*.sdc BSU_OUT=$@ $(WRITE_HANDOFF)

# Manifests
# They are written on every call, so that a view emptied or added by hand since is caught too.
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py --folder $(@D)

$(HANDOFF_PART)/MANIFEST: $(PART_HANDOFF) FORCE
	$(HANDOFF_MANIFEST) --level bsu_part $(notdir $(PART_HANDOFF))

$(HANDOFF_TOP)/MANIFEST: $(TOP_HANDOFF) FORCE
	$(HANDOFF_MANIFEST) --level bsu_top --gds-cell bsu_part $(notdir $(TOP_HANDOFF))

handoff: $(HANDOFF_PART)/MANIFEST $(HANDOFF_TOP)/MANIFEST

gds: $(filter %.gds,$(PART_HANDOFF) $(TOP_HANDOFF))
lef: $(filter %.lef,$(PART_HANDOFF) $(TOP_HANDOFF))
liberty: $(filter %.lib,$(PART_HANDOFF) $(TOP_HANDOFF))
netlist: $(filter %.v,$(PART_HANDOFF) $(TOP_HANDOFF))
spef: $(filter %.spef,$(PART_HANDOFF) $(TOP_HANDOFF))
sdc: $(filter %.sdc,$(PART_HANDOFF) $(TOP_HANDOFF))
