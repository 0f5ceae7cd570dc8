# Wadena-BSU build: synthesis, layout, checks and hand-off views

FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

BUILD := $(CURDIR)/build

# Build
# The released build has 8 distance lanes (levels bsu_part and bsu_top). VARIANT=16 builds the
# derivative at 16 lanes (bsu_part16 and bsu_top16) from the same sources, and each target X of the
# released build has a twin X16 for it. The lane count is the define BSU_DIST_LANES of the levels'
# design descriptions. The modules keep their names, and the build, hand-off and sign-off folders
# take the level's.
VARIANT ?=

# Speed grade
# GRADE=1100 builds the 16-lane design at a core period of 0.909 ns (levels bsu_part16_1100 and
# bsu_top16_1100), a drop-in for the 16-lane tile, and each target X16 has a twin X16-1100 for it.
# The core period is the grade's one setting: the grade's design descriptions are the 16-lane ones
# with that period (make grade-designs writes them, CI checks them), and the build, the constraints
# (constraints/bsu_period.tcl, through BSU_DESIGN) and the sign-off read it from there.
GRADE ?=
GRADE_PERIOD_NS_1100 := 0.909
ifneq ($(GRADE),)
ifneq ($(VARIANT)_$(GRADE),16_1100)
$(error GRADE=$(GRADE) is a grade of the 16-lane build only: use VARIANT=16 GRADE=1100)
endif
endif
# SUFFIX names a level's folders: 16 for the 16-lane build, 16_1100 for its grade.
SUFFIX := $(VARIANT)$(if $(GRADE),_$(GRADE))
PART_LEVEL := bsu_part$(SUFFIX)
TOP_LEVEL := bsu_top$(SUFFIX)
PART_DESIGN := designs/$(PART_LEVEL).json
TOP_DESIGN := $(if $(VARIANT),designs/$(TOP_LEVEL).json,design.json)
LANES := $(shell python3 scripts/lanes.py $(PART_DESIGN) $(TOP_DESIGN))
ifeq ($(LANES),)
$(error no lane count from $(PART_DESIGN) and $(TOP_DESIGN))
endif
DEFINES := BSU_DIST_LANES=$(LANES)
# Every tool that reads the constraints finds the core period in the level's design description.
CORE_PERIOD_PS := $(shell python3 scripts/lanes.py --period $(PART_DESIGN) $(TOP_DESIGN))
ifeq ($(CORE_PERIOD_PS),)
$(error no core period from $(PART_DESIGN) and $(TOP_DESIGN))
endif
export BSU_DESIGN := $(CURDIR)/$(PART_DESIGN)
PERIOD_INPUTS := constraints/bsu_period.tcl $(PART_DESIGN) $(TOP_DESIGN)
# The partition's port budget table is keyed by level: constraints/LEVEL.budgets.tsv where the level
# has one (the grade), else the 1.0 GHz levels' table, as the partition's constraints choose it.
PART_BUDGETS := $(firstword $(wildcard constraints/$(PART_LEVEL).budgets.tsv) constraints/bsu_part.budgets.tsv)

# Dates of the results
# build/ is a cache that can come back from elsewhere with new dates. After such a copy, results
# whose content is unchanged take back their dates before make compares them.
$(shell python3 scripts/keep_dates.py $(BUILD) $(PART_LEVEL) $(TOP_LEVEL) >&2)

RTL := $(sort $(wildcard rtl/*.sv))
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7_LEF)/$(name).lef)
TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef

# Cell and SRAM libraries of each corner; the SRAMs have one view only
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7_LIB)/$(name).lib)
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) $(SRAM_LIBS)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
RC_TCL := $(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform overwrites DONT_USE_CELLS, so the flow gets it on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all ci ci-flow synth-part floorplan-part place-part check-part timing-part picture-part early-part \
        cts-part grt-part route-part eco-part fill-part final-part gds-part handoff-part abstract-part synth-top floorplan-top place-top \
        cts-top grt-top route-top eco-top fill-top final-top gds-top check-top timing-top picture-top early-top early-top-synth handoff gds lef liberty netlist spef sdc \
        clean-part clean-top

all: place-top

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates, because build/ is a cache
# kept across checkouts. Each stamp is rewritten only when the hash of its files changes.
STAMP = python3 scripts/stamp.py
.PHONY: FORCE
FORCE:

# Synthesis takes an SDC line that it can't run as a warning, which would leave the clock
# or a budget out of the netlist's timing, so a synthesis log with one fails.
SDC_READ_CHECK = python3 scripts/sdc_read_check.py

# Partition synthesis
PART := $(BUILD)/$(PART_LEVEL)
PART_OUT := $(PART)/out

# The defines go into a file of their own, rewritten only when they change, for the stamps.
%/defines: FORCE
	@mkdir -p $(@D)
	@echo '$(DEFINES)' | cmp -s - $@ || echo '$(DEFINES)' > $@

$(PART)/synth.stamp: $(PART)/defines FORCE
	@$(STAMP) $@ $(PART)/defines $(RTL) constraints/bsu_part.sdc $(PART_BUDGETS) $(PERIOD_INPUTS) constraints/bsu_part.flow.sdc tools/synth.tcl tools/tools.mk

$(PART_OUT)/synth.v: $(PART)/synth.stamp
	mkdir -p $(PART_OUT)
	printf '%s\n' $(RTL) > $(PART)/rtl.f
	$(SYNTHESIS) bsu_part $(PART)/rtl.f constraints/bsu_part.flow.sdc $(PART_OUT) > $(PART)/synth.log 2>&1 \
	  || { tail -20 $(PART)/synth.log; exit 1; }
	$(SDC_READ_CHECK) $(PART)/synth.log
	grep -E '^(cells|registers|area|worst slack)' $(PART)/synth.log

synth-part: $(PART_OUT)/synth.v

# Cells by unit, from a sizing synthesis that keeps each unit whole; the flow's netlist is flat
PART_UNITS := bsu_beam bsu_cand_ids bsu_chunk_store bsu_dist bsu_hop_queue bsu_lane_in bsu_query_store \
  bsu_read_seq bsu_result bsu_slot_table bsu_spill bsu_visited
.PHONY: unit-sizes
unit-sizes: $(PART_OUT)/synth.v
	mkdir -p $(PART)/units
	SYNTH_KEEP="$(PART_UNITS)" $(SYNTHESIS) bsu_part $(PART)/rtl.f constraints/bsu_part.flow.sdc $(PART)/units \
	  > $(PART)/units/synth.log 2>&1 || { tail -20 $(PART)/units/synth.log; exit 1; }
	grep -E '^(=== |\s+[0-9]+\s+[0-9.]+ cells)' $(PART)/units/synth_units.txt

# Partition outline
# A speed grade takes its lane build's tile (flow/bsu_part/tile16.mk) as it is, and fails when its
# netlist fills that core above 54%. So does the 8-lane build since release 1.5, whose gated netlist
# is smaller than release 1.4's and keeps that release's tile (flow/bsu_part/tile8.mk).
# The tile counts by its content, in the outline's stamp, so that a new checkout keeps the floorplan.
PART_TILE := $(if $(GRADE),flow/bsu_part/tile$(VARIANT).mk,$(if $(VARIANT),,flow/bsu_part/tile8.mk))
$(PART)/outline.stamp: FORCE
	@$(STAMP) $@ flow/bsu_part/floorplan.py $(PART_TILE)

$(PART)/floorplan.mk: $(PART_OUT)/synth.v $(PART)/outline.stamp
	python3 flow/bsu_part/floorplan.py --netlist $< $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
	  --utilization 0.54 --aspect 1.6 $(if $(PART_TILE),--tile $(PART_TILE)) --output $@

floorplan-part: $(PART)/floorplan.mk

# Partition layout through detailed placement
# The flow runs in three steps, each redone from its own stamp: netlist import, floorplan
# (macros, pins, grid and scan swap) and placement (with the scan stitch).
PART_ORFS := $(PART)/orfs
PART_RESULTS := $(PART_ORFS)/results/asap7/bsu_part/base
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/bsu_part/config.mk WORK_HOME=$(PART_ORFS) \
  BSU_ROOT=$(CURDIR) BSU_PART_BUILD=$(PART) BSU_TOP_BUILD=$(TOP) $(LAYOUT_FLOW_VARS) DONT_USE_CELLS='$(DONT_USE)' \
  BSU_PINS=$(PART_PINS) BSU_LEVEL=$(PART_LEVEL)

# A speed grade places its pins as its lane build placed them (flow/bsu_part/pins16.tcl), in place of
# the flow's I/O placement, so that its abstract has the tile's pins; the 8-lane build keeps release
# 1.4's (flow/bsu_part/pins8.tcl).
PART_PINS := $(if $(GRADE),$(CURDIR)/flow/bsu_part/pins$(VARIANT).tcl,$(if $(VARIANT),,$(CURDIR)/flow/bsu_part/pins8.tcl))

$(PART)/config.stamp: FORCE
	@$(STAMP) $@ flow/bsu_part/config.mk

$(PART)/floorplan.stamp: FORCE
	@$(STAMP) $@ flow/bsu_part/macros.tcl flow/bsu_part/pins.tcl flow/bsu_part/pdn.tcl flow/bsu_part/scan_swap.tcl $(PART_PINS)

$(PART)/place.stamp: FORCE
	@$(STAMP) $@ flow/bsu_part/scan_stitch.tcl flow/bsu_part/gate_place.tcl

$(PART_RESULTS)/1_synth.odb: $(PART_OUT)/synth.v $(PART)/floorplan.mk $(PART)/config.stamp
	rm -rf $(PART_ORFS)
	$(PART_FLOW) synth > $(PART)/import.log 2>&1 || { tail -20 $(PART)/import.log; exit 1; }

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(PART)/floorplan.stamp
	$(PART_FLOW) clean_floorplan > /dev/null
	$(PART_FLOW) do-floorplan > $(PART)/floorplan.log 2>&1 || { tail -20 $(PART)/floorplan.log; exit 1; }

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/2_floorplan.odb $(PART)/place.stamp
	$(PART_FLOW) clean_place > /dev/null
	$(PART_FLOW) do-place > $(PART)/place.log 2>&1 || { tail -20 $(PART)/place.log; exit 1; }

$(PART_OUT)/placed.def: $(PART_RESULTS)/3_place.odb
	BSU_ODB=$< BSU_DEF=$@ $(LAYOUT_SHELL) scripts/write_def.tcl > $(PART)/write_def.log 2>&1 \
	  || { tail -20 $(PART)/write_def.log; exit 1; }

place-part: $(PART_OUT)/placed.def

# Partition clock tree, routing and finish
# Each step is redone from its own stamp: the tree with its repair, global routing, detailed routing
# with antenna repair, the post-route ECO stage, fill, and the final database with its GDS.
$(PART)/cts.stamp: FORCE
	@$(STAMP) $@ flow/bsu_part/cts.mk flow/bsu_part/cts_pre.tcl flow/bsu_part/cts_post.tcl \
	  constraints/bsu_part.flow.sdc constraints/bsu_part.sdc $(PART_BUDGETS) $(PERIOD_INPUTS)

$(PART)/route.stamp: FORCE
	@$(STAMP) $@ flow/bsu_part/route.mk flow/bsu_part/grt_pre.tcl

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART)/cts.stamp
	$(PART_FLOW) clean_cts > /dev/null
	$(PART_FLOW) do-cts > $(PART)/cts.log 2>&1 || { tail -20 $(PART)/cts.log; exit 1; }

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb $(PART)/route.stamp
	$(PART_FLOW) clean_route > /dev/null
	$(PART_FLOW) do-5_1_grt > $(PART)/grt.log 2>&1 || { tail -20 $(PART)/grt.log; exit 1; }

$(PART_RESULTS)/5_2_route.odb: $(PART_RESULTS)/5_1_grt.odb
	$(PART_FLOW) do-5_2_route > $(PART)/route.log 2>&1 || { tail -20 $(PART)/route.log; exit 1; }

# The post-route ECO stage (scripts/eco.mk) writes 5_2_eco.odb; fill follows it, as the flow lays it.
$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_2_eco.odb
	BSU_ODB_IN=$< BSU_ODB_OUT=$(PART_RESULTS)/5_3_fillcell.odb BSU_FILL_CELLS="$$($(PART_FLOW) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	  $(LAYOUT_SHELL) scripts/eco_fill.tcl > $(PART)/fill.log 2>&1 || { tail -20 $(PART)/fill.log; exit 1; }
	$(PART_FLOW) do-5_route do-5_route.sdc > $(PART)/route_copy.log 2>&1 || { tail -20 $(PART)/route_copy.log; exit 1; }

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb
	$(PART_FLOW) clean_finish > /dev/null
	$(PART_FLOW) do-finish > $(PART)/finish.log 2>&1 || { tail -20 $(PART)/finish.log; exit 1; }

$(PART_OUT)/final.def: $(PART_RESULTS)/6_final.odb
	cp $(PART_RESULTS)/6_final.def $@

# The SRAMs have no layout in the kit, so the merge leaves their cells empty (GDS_ALLOW_EMPTY).
$(PART_OUT)/bsu_part.gds: $(PART_RESULTS)/6_final.odb
	$(PART_FLOW) do-gds > $(PART)/gds.log 2>&1 || { tail -20 $(PART)/gds.log; exit 1; }
	cp $(PART_RESULTS)/6_final.gds $@

cts-part: $(PART_RESULTS)/4_cts.odb
grt-part: $(PART_RESULTS)/5_1_grt.odb
route-part: $(PART_RESULTS)/5_2_route.odb
fill-part: $(PART_RESULTS)/5_route.odb
final-part: $(PART_OUT)/final.def
gds-part: $(PART_OUT)/bsu_part.gds

# Partition abstract for the top
# Each corner's timing view is written in a session of its own, from the routed partition and the
# parasitics of its hand-off, which are extracted as at sign-off. The slow session also writes the LEF.
PART_SPEF := $(BUILD)/handoff/$(PART_LEVEL)/bsu_part.SS.spef
$(PART)/views.stamp: FORCE
	@$(STAMP) $@ scripts/write_views.tcl constraints/bsu_part.view.sdc constraints/bsu_part.sdc $(PART_BUDGETS) $(PERIOD_INPUTS)

$(PART_OUT)/bsu_part_%.lib: $(PART_RESULTS)/6_final.odb $(PART_SPEF) $(PART)/views.stamp
	BSU_LEVEL=bsu_part BSU_CORNER=$* BSU_ODB=$< BSU_LIBS="$(call corner_libs,$(corner_$*))" \
	  BSU_SDC=constraints/bsu_part.view.sdc BSU_SPEF=$(PART_SPEF) BSU_LIB_OUT=$@ \
	  $(if $(filter slow,$*),BSU_LEF=$(PART_OUT)/bsu_part.lef) \
	  $(LAYOUT_SHELL) scripts/write_views.tcl > $(PART)/views_$*.log 2>&1 || { tail -20 $(PART)/views_$*.log; exit 1; }

corner_slow := SS
corner_fast := FF
corner_typical := TT
$(PART_OUT)/bsu_part.lef: $(PART_OUT)/bsu_part_slow.lib
	test -f $@

PART_VIEWS := $(PART_OUT)/bsu_part.lef $(foreach corner,slow fast typical,$(PART_OUT)/bsu_part_$(corner).lib)
abstract-part: $(PART_VIEWS)
handoff-part: $(PART_VIEWS) $(PART_OUT)/bsu_part.gds $(PART_OUT)/final.def $(PART_OUT)/synth.v

# Placed partition views for CI
# CI times the top's synthesis with these views of the placed partition, so that it never routes
# the partition. They have ideal clocks and placement parasitics.
PART_PLACED := $(PART)/placed

$(PART)/placed_views.stamp: FORCE
	@$(STAMP) $@ scripts/write_placed_views.tcl constraints/bsu_part.view.sdc constraints/bsu_part.sdc $(PART_BUDGETS) $(PERIOD_INPUTS)

$(PART_PLACED)/bsu_part_%.lib: $(PART_RESULTS)/3_place.odb $(PART)/placed_views.stamp
	mkdir -p $(PART_PLACED)
	BSU_LEVEL=bsu_part BSU_CORNER=$* BSU_ODB=$< BSU_LIBS="$(call corner_libs,$(corner_$*))" \
	  BSU_SDC=constraints/bsu_part.view.sdc BSU_RC=$(RC_TCL) BSU_LIB_OUT=$@ \
	  $(if $(filter slow,$*),BSU_LEF=$(PART_PLACED)/bsu_part.lef) \
	  $(LAYOUT_SHELL) scripts/write_placed_views.tcl > $(PART)/placed_views_$*.log 2>&1 \
	  || { tail -20 $(PART)/placed_views_$*.log; exit 1; }

$(PART_PLACED)/bsu_part.lef: $(PART_PLACED)/bsu_part_slow.lib
	test -f $@

PART_PLACED_VIEWS := $(PART_PLACED)/bsu_part.lef $(foreach corner,slow fast typical,$(PART_PLACED)/bsu_part_$(corner).lib)

# Partition checks: timing set-up, macros and supplies, then floorplan and scan targets
check-part: $(PART_OUT)/placed.def
	for mode in flow func shift; do \
	  BSU_LEVEL=bsu_part BSU_ODB=$(PART_RESULTS)/3_place.odb BSU_LIBS="$(SLOW_LIBS)" \
	    BSU_SDC=constraints/bsu_part.$$mode.sdc $(LAYOUT_SHELL) scripts/check_layout.tcl \
	    > $(PART)/check_layout.$$mode.log 2>&1 || { grep FAIL $(PART)/check_layout.$$mode.log | head -30; exit 1; }; \
	  tail -1 $(PART)/check_layout.$$mode.log; \
	done
	python3 scripts/check_floorplan.py --def $< --config flow/bsu_part/config.mk \
	  --floorplan $(PART)/floorplan.mk $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef))

# Timing of one stage of the partition: make timing-part PART_STAGE=place, cts, grt or route
PART_STAGE ?= place
part_odb_place := 3_place.odb
part_odb_cts := 4_cts.odb
part_odb_grt := 5_1_grt.odb
part_odb_route := 6_final.odb
part_parasitics_grt := global_routing
part_parasitics_route := $(PART_RESULTS)/6_final.spef

timing-part: $(PART_RESULTS)/$(part_odb_$(PART_STAGE))
	BSU_ODB=$< BSU_SDC=constraints/bsu_part.flow.sdc BSU_SLOW_LIBS="$(SLOW_LIBS)" \
	  BSU_FAST_LIBS="$(FAST_LIBS)" BSU_RC=$(RC_TCL) BSU_PARASITICS=$(or $(part_parasitics_$(PART_STAGE)),placement) \
	  BSU_CLOCK_TREE=$(if $(filter place,$(PART_STAGE)),0,1) \
	  $(LAYOUT_SHELL) scripts/report_timing.tcl > $(PART)/$(PART_STAGE)_timing.rpt 2>&1 \
	  || { tail -20 $(PART)/$(PART_STAGE)_timing.rpt; exit 1; }
	grep -E '^(setup|hold|cells|Design area)' $(PART)/$(PART_STAGE)_timing.rpt

PART_SIGNOFF ?= signoff/$(PART_LEVEL).toml

early-part: $(PART_OUT)/placed.def
	signoff run $(PART_SIGNOFF) --early $<

# Partition picture with the open tools
picture-part: $(PART_OUT)/final.def
	BSU_DEF=$< BSU_PNG=$(PART)/bsu_part_routed.png BSU_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl \
	  > $(PART)/picture.log 2>&1 || { tail -20 $(PART)/picture.log; exit 1; }
	@echo "picture: $(PART)/bsu_part_routed.png"

# Top synthesis, with the partition as a black box timed by its slow view
# The view is the placed partition's (TOP_BLOCK_VIEW), which the partition's post-route ECO stage
# does not change, so that a partition ECO does not redo the top's netlist; CI synthesizes the top
# with the same view. The stamp holds the view, so a change of view redoes the synthesis.
TOP := $(BUILD)/$(TOP_LEVEL)
TOP_OUT := $(TOP)/out
TOP_BLOCK_VIEW ?= $(PART_PLACED)/bsu_part_slow.lib

$(TOP)/synth.stamp: $(TOP)/defines FORCE $(TOP_BLOCK_VIEW)
	@$(STAMP) $@ $(TOP)/defines $(RTL) constraints/bsu_top.sdc constraints/bsu_top.flow.sdc $(PERIOD_INPUTS) tools/synth.tcl tools/tools.mk $(TOP_BLOCK_VIEW)

$(TOP_OUT)/synth.v: $(TOP)/synth.stamp $(TOP_BLOCK_VIEW)
	mkdir -p $(TOP_OUT)
	printf '%s\n' $(RTL) > $(TOP)/rtl.f
	SYNTH_BLOCKS="bsu_part $(TOP_BLOCK_VIEW)" \
	  $(SYNTHESIS) bsu_top $(TOP)/rtl.f constraints/bsu_top.flow.sdc $(TOP_OUT) > $(TOP)/synth.log 2>&1 \
	  || { tail -20 $(TOP)/synth.log; exit 1; }
	$(SDC_READ_CHECK) $(TOP)/synth.log
	grep -E '^(cells|registers|area|worst slack)' $(TOP)/synth.log

synth-top: $(TOP_OUT)/synth.v

# Top outline, with its tile by content as in the partition
TOP_TILE := $(if $(GRADE),flow/bsu_top/tile$(VARIANT).mk,$(if $(VARIANT),,flow/bsu_top/tile8.mk))
$(TOP)/outline.stamp: FORCE
	@$(STAMP) $@ flow/bsu_top/floorplan.py $(TOP_TILE)

# The partition's abstract and the timing views that the top's layout reads count by their content:
# the top's floorplan and layout are redone when any of them changes, so that a build made step by
# step gives the layout of a clean one (a timing view changed by the partition's ECO stage moves the
# top's timing-driven placement and tree).
TOP_PART_VIEWS := $(PART_OUT)/bsu_part.lef $(PART_OUT)/bsu_part_slow.lib $(PART_OUT)/bsu_part_fast.lib
$(TOP)/part_views.stamp: FORCE $(TOP_PART_VIEWS)
	@$(STAMP) $@ $(TOP_PART_VIEWS)

$(TOP)/floorplan.mk: $(TOP_OUT)/synth.v $(TOP)/part_views.stamp $(TOP)/outline.stamp
	python3 flow/bsu_top/floorplan.py --netlist $< $(foreach lef,$(CELL_LEFS) $(PART_OUT)/bsu_part.lef,--lef $(lef)) \
	  --aspect 1.3 --channel 8.64 $(if $(TOP_TILE),--tile $(TOP_TILE)) --output $@

floorplan-top: $(TOP)/floorplan.mk

# Top layout through detailed placement, in the same three steps as the partition's
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/bsu_top/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/bsu_top/config.mk WORK_HOME=$(TOP_ORFS) \
  BSU_ROOT=$(CURDIR) BSU_PART_BUILD=$(PART) BSU_TOP_BUILD=$(TOP) $(LAYOUT_FLOW_VARS) DONT_USE_CELLS='$(DONT_USE)' \
  BSU_PINS=$(TOP_PINS) BSU_LEVEL=$(TOP_LEVEL)
TOP_PINS := $(if $(GRADE),$(CURDIR)/flow/bsu_top/pins$(VARIANT).tcl,$(if $(VARIANT),,$(CURDIR)/flow/bsu_top/pins8.tcl))

$(TOP)/config.stamp: FORCE
	@$(STAMP) $@ flow/bsu_top/config.mk

$(TOP)/floorplan.stamp: FORCE
	@$(STAMP) $@ flow/bsu_top/macros.tcl flow/bsu_top/pins.tcl flow/bsu_top/pdn.tcl flow/bsu_part/scan_swap.tcl $(TOP_PINS)

# The flow reads the partition's timing views from the import on; their content counts only from the
# ECO stage (scripts/eco.mk), so here they need only exist.
$(TOP_RESULTS)/1_synth.odb: $(TOP_OUT)/synth.v $(TOP)/floorplan.mk $(TOP)/part_views.stamp $(TOP)/config.stamp | $(PART_VIEWS)
	rm -rf $(TOP_ORFS)
	$(TOP_FLOW) synth > $(TOP)/import.log 2>&1 || { tail -20 $(TOP)/import.log; exit 1; }

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP)/floorplan.stamp
	$(TOP_FLOW) clean_floorplan > /dev/null
	$(TOP_FLOW) do-floorplan > $(TOP)/floorplan.log 2>&1 || { tail -20 $(TOP)/floorplan.log; exit 1; }

$(TOP)/place.stamp: FORCE
	@$(STAMP) $@ flow/bsu_top/scan_stitch.tcl flow/bsu_part/gate_place.tcl flow/bsu_top/repair.tcl

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP)/place.stamp
	$(TOP_FLOW) clean_place > /dev/null
	$(TOP_FLOW) do-place > $(TOP)/place.log 2>&1 || { tail -20 $(TOP)/place.log; exit 1; }

$(TOP_OUT)/placed.def: $(TOP_RESULTS)/3_place.odb
	BSU_ODB=$< BSU_DEF=$@ $(LAYOUT_SHELL) scripts/write_def.tcl > $(TOP)/write_def.log 2>&1 \
	  || { tail -20 $(TOP)/write_def.log; exit 1; }

place-top: $(TOP_OUT)/placed.def

# Top clock tree, routing and finish, each redone from its own stamp as in the partition
$(TOP)/cts.stamp: FORCE
	@$(STAMP) $@ flow/bsu_top/cts.mk flow/bsu_top/cts_pre.tcl flow/bsu_top/cts_post.tcl \
	  constraints/bsu_top.flow.sdc constraints/bsu_top.sdc $(PERIOD_INPUTS)

$(TOP)/route.stamp: FORCE
	@$(STAMP) $@ flow/bsu_top/route.mk flow/bsu_top/grt_pre.tcl flow/bsu_top/final_pre.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP)/cts.stamp
	$(TOP_FLOW) clean_cts > /dev/null
	$(TOP_FLOW) do-cts > $(TOP)/cts.log 2>&1 || { tail -20 $(TOP)/cts.log; exit 1; }

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP)/route.stamp
	$(TOP_FLOW) clean_route > /dev/null
	$(TOP_FLOW) do-5_1_grt > $(TOP)/grt.log 2>&1 || { tail -20 $(TOP)/grt.log; exit 1; }

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route > $(TOP)/route.log 2>&1 || { tail -20 $(TOP)/route.log; exit 1; }

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_eco.odb
	BSU_ODB_IN=$< BSU_ODB_OUT=$(TOP_RESULTS)/5_3_fillcell.odb BSU_FILL_CELLS="$$($(TOP_FLOW) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	  $(LAYOUT_SHELL) scripts/eco_fill.tcl > $(TOP)/fill.log 2>&1 || { tail -20 $(TOP)/fill.log; exit 1; }
	$(TOP_FLOW) do-5_route do-5_route.sdc > $(TOP)/route_copy.log 2>&1 || { tail -20 $(TOP)/route_copy.log; exit 1; }

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) clean_finish > /dev/null
	$(TOP_FLOW) do-finish > $(TOP)/finish.log 2>&1 || { tail -20 $(TOP)/finish.log; exit 1; }

$(TOP_OUT)/final.def: $(TOP_RESULTS)/6_final.odb
	cp $(TOP_RESULTS)/6_final.def $@

# The four partitions come from the partition's GDS, whose SRAM cells stay empty (GDS_ALLOW_EMPTY).
$(TOP_OUT)/final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/final.def $(PART_OUT)/bsu_part.gds
	$(TOP_FLOW) do-gds > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $@

cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_2_route.odb
fill-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_OUT)/final.def
gds-top: $(TOP_OUT)/final.gds

# Top checks, placed timing and picture, with the partition timed by its views
TOP_SLOW_LIBS = $(SLOW_LIBS) $(PART_OUT)/bsu_part_slow.lib
TOP_FAST_LIBS = $(FAST_LIBS) $(PART_OUT)/bsu_part_fast.lib

check-top: $(TOP_OUT)/placed.def
	for mode in flow func shift; do \
	  BSU_LEVEL=bsu_top BSU_ODB=$(TOP_RESULTS)/3_place.odb BSU_LIBS="$(TOP_SLOW_LIBS)" \
	    BSU_SDC=constraints/bsu_top.$$mode.sdc $(LAYOUT_SHELL) scripts/check_layout.tcl \
	    > $(TOP)/check_layout.$$mode.log 2>&1 || { grep FAIL $(TOP)/check_layout.$$mode.log | head -30; exit 1; }; \
	  tail -1 $(TOP)/check_layout.$$mode.log; \
	done
	python3 scripts/check_floorplan.py --level bsu_top --def $< --config flow/bsu_top/config.mk \
	  --floorplan $(TOP)/floorplan.mk $(foreach lef,$(CELL_LEFS) $(PART_OUT)/bsu_part.lef,--lef $(lef))

# Timing of one stage of the top: make timing-top TOP_STAGE=place, cts, grt or route
TOP_STAGE ?= place
top_parasitics_route := $(TOP_RESULTS)/6_final.spef

timing-top: $(TOP_RESULTS)/$(part_odb_$(TOP_STAGE))
	BSU_ODB=$< BSU_SDC=constraints/bsu_top.flow.sdc BSU_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
	  BSU_FAST_LIBS="$(TOP_FAST_LIBS)" BSU_RC=$(RC_TCL) \
	  BSU_PARASITICS=$(or $(top_parasitics_$(TOP_STAGE)),$(part_parasitics_$(TOP_STAGE)),placement) \
	  BSU_CLOCK_TREE=$(if $(filter place,$(TOP_STAGE)),0,1) \
	  $(LAYOUT_SHELL) scripts/report_timing.tcl > $(TOP)/$(TOP_STAGE)_timing.rpt 2>&1 \
	  || { tail -20 $(TOP)/$(TOP_STAGE)_timing.rpt; exit 1; }
	grep -E '^(setup|hold|cells|Design area)' $(TOP)/$(TOP_STAGE)_timing.rpt

# Hold of the north inputs at FF in func mode: as the flow's repair after the tree sees it
# (placement parasitics, in the router) and on the routed level with the FF parasitics of its sign-off,
# timed from the final DEF in OpenROAD as the sign-off times it, with the distance
# of each input register from its pin. Reports in $(TOP)/port_hold_cts.rpt and port_hold_final.rpt.
# The routed hold must meet the flow's hold repair margin (HOLD_SLACK_MARGIN, 20 ps), which the
# post-route ECO stage repairs to; below it the target fails.
PORT_HOLD_BAR ?= 20
# The libraries are the sign-off's, and the routed level is read from its final DEF with the
# parasitics that the sign-off extracted from it.
PORT_HOLD_SIGNOFF ?= $(BUILD)/signoff/$(TOP_LEVEL)
PORT_HOLD_LIBS = $(FLAT_FAST_LIBS) $(PART_OUT)/bsu_part_fast.lib
.PHONY: port-hold
port-hold: $(TOP_RESULTS)/4_cts.odb flat-libs
	BSU_ODB=$< BSU_LIBS="$(PORT_HOLD_LIBS)" BSU_SDC=constraints/bsu_top.func.sdc BSU_RC=$(RC_TCL) \
	  BSU_PARASITICS=placement $(LAYOUT_SHELL) scripts/port_hold.tcl > $(TOP)/port_hold_cts.rpt 2>&1 \
	  || { tail -20 $(TOP)/port_hold_cts.rpt; exit 1; }
	BSU_DEF=$(TOP_OUT)/final.def BSU_LEFS="$(EXTRACT_LEFS) $(PART_OUT)/bsu_part.lef" BSU_LIBS="$(PORT_HOLD_LIBS)" \
	  BSU_SDC=constraints/bsu_top.func.sdc BSU_RC=$(RC_TCL) BSU_PARASITICS=$(PORT_HOLD_SIGNOFF)/parasitics/FF.spef \
	  BSU_HOLD_BAR=$(PORT_HOLD_BAR) \
	  $(EXTRACT_SHELL) scripts/port_hold.tcl > $(TOP)/port_hold_final.rpt 2>&1 \
	  || { tail -20 $(TOP)/port_hold_final.rpt; exit 1; }
	grep -hE '^(hold WNS|north input)' $(TOP)/port_hold_cts.rpt $(TOP)/port_hold_final.rpt
	@echo "north input hold bar: $(PORT_HOLD_BAR) ps, met on the routed level"

# The 8-lane partition's tree against release 1.4's (Wadena-BSU plan, Power recovery at 8 lanes):
# insertion within 5 ps and skew no larger, from the tree stage's summary before routing. The
# reference is the tree stage of release 1.4's build (CTS-0901: latency 252.6 to 270.4 ps, skew 17.8 ps).
TREE_REFERENCE_bsu_part := --insertion 270.4 --skew 17.8
.PHONY: check-part-tree
check-part-tree:
	@test -n "$(TREE_REFERENCE_$(PART_LEVEL))" || { echo "no tree reference for $(PART_LEVEL)"; exit 1; }
	python3 scripts/tree_check.py $(PART)/cts.log $(TREE_REFERENCE_$(PART_LEVEL))

# Power by cell class and by unit, from each level's sign-off power check (scripts/power_breakdown.py)
# The partition's table adds the macros' fixed powers, the top's its partitions' own runs.
POWER_PART_SIGNOFF ?= $(BUILD)/signoff/$(PART_LEVEL)
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP_LEVEL)
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(POWER_PART_SIGNOFF) --def $(PART_OUT)/final.def \
	  --eco $(PART)/eco/changes.tsv --clock core_clk --limits signoff/$(PART_LEVEL).limits.toml --title "$(PART_LEVEL)"
	python3 scripts/power_breakdown.py --signoff $(POWER_TOP_SIGNOFF) --def $(TOP_OUT)/final.def \
	  --eco $(TOP)/eco/changes.tsv --clock core_clk --clock apb_clk \
	  --block-report $(POWER_PART_SIGNOFF)/report.json \
	  --title "$(TOP_LEVEL)"

# Faults for the power record's checks: a sign-off figure that the classes do not add up to, a
# skewed tree and a tree log without its summary
POWER_FAULTS = $(BUILD)/power_faults
.PHONY: power-checks-faults
power-checks-faults:
	mkdir -p $(POWER_FAULTS)
	python3 scripts/power_breakdown.py --signoff tests/cases/power_breakdown/good --def tests/cases/power_breakdown/final.def \
	  --limits tests/cases/power_breakdown/limits.toml --clock core_clk --title good > $(POWER_FAULTS)/good.log
	$(call expect_failure,python3 scripts/power_breakdown.py --signoff tests/cases/power_breakdown/off_sum \
	  --def tests/cases/power_breakdown/final.def --limits tests/cases/power_breakdown/limits.toml --clock core_clk --title off_sum,\
	  $(POWER_FAULTS)/off_sum.log,classes sum to)
	$(call expect_failure,python3 scripts/tree_check.py tests/cases/tree_skewed.log $(TREE_REFERENCE_bsu_part),\
	  $(POWER_FAULTS)/tree_skewed.log,skew .* above)
	$(call expect_failure,python3 scripts/tree_check.py tests/cases/tree_cut.log $(TREE_REFERENCE_bsu_part),\
	  $(POWER_FAULTS)/tree_cut.log,not one)

# Leakage of the routed partition and top at TT and at SS (100 C), from the final DEFs
leakage_views_TT := typical
leakage_views_SS := slow
define leakage_run
	BSU_DEF=$(2)/out/final.def BSU_LEFS="$(EXTRACT_LEFS) $(PART_OUT)/bsu_part.lef" BSU_CORNER=$(1) \
	  BSU_LIBS="$(call corner_libs,$(1)) $(PART_OUT)/bsu_part_$(leakage_views_$(1)).lib" \
	  $(EXTRACT_SHELL) scripts/leakage.tcl > $(2)/leakage_$(1).log 2>&1 || { tail -5 $(2)/leakage_$(1).log; exit 1; }
	grep '^leakage' $(2)/leakage_$(1).log | sed 's|^|$(notdir $(2)) |'

endef
.PHONY: leakage
leakage:
	$(foreach corner,TT SS,$(call leakage_run,$(corner),$(PART))$(call leakage_run,$(corner),$(TOP)))

picture-top: $(TOP_OUT)/final.def
	BSU_DEF=$< BSU_PNG=$(TOP)/bsu_top_routed.png BSU_LEFS="$(TECH_LEF) $(CELL_LEFS) $(PART_OUT)/bsu_part.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl \
	  > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }
	@echo "picture: $(TOP)/bsu_top_routed.png"

# The small pictures in doc/layout are made from the routed layouts by this target
.PHONY: doc-pictures
doc-pictures: picture-part picture-top
	convert $(PART)/bsu_part_routed.png -resize 420x doc/layout/$(PART_LEVEL)_routed.png
	convert $(TOP)/bsu_top_routed.png -resize 420x doc/layout/$(TOP_LEVEL)_routed.png

TOP_SIGNOFF ?= signoff/$(TOP_LEVEL).toml

early-top: $(TOP_OUT)/placed.def $(PART_VIEWS)
	signoff run $(TOP_SIGNOFF) --early $<

# Early run of the top's synthesized netlist on the placed partition's views, for CI
early-top-synth: $(TOP_OUT)/synth.v $(PART_PLACED_VIEWS)
	signoff run $(TOP_SIGNOFF) --early $< -D part_views=$(PART_PLACED)

# Bumps of the top's die for the sign-off's IR drop, generated from its outline
# CI and make signoff fail when the committed list is not the one for the die.
# A speed grade keeps its lane build's bumps, so its die is checked against that list.
BUMPS_LEVEL := bsu_top$(VARIANT)
BUMPS = python3 scripts/bump_sources.py --level $(BUMPS_LEVEL) --floorplan $(TOP)/floorplan.mk \
  --output signoff/$(BUMPS_LEVEL).bumps.toml
.PHONY: bumps check-bumps
bumps: $(TOP)/floorplan.mk
	$(BUMPS)

check-bumps: $(TOP)/floorplan.mk
	$(BUMPS) --check

# The testbench's GRANT lead at 16 lanes against a late GRANT, with the derived lead and with 8 lanes' lead
.PHONY: bench-fault
bench-fault:
	bash scripts/bench_fault.sh

# The south-port field check in the testbench of both lane counts, every run, and against a RESULT header with
# bit 88 set
.PHONY: bench-fields
bench-fields:
	bash scripts/bench_fields.sh

# Throughput of the workload as a stream of whole queries, query starts included, at both lane counts; outside CI
.PHONY: query-stream
query-stream:
	bash tools/query_stream.sh design.json
	bash tools/query_stream.sh designs/bsu_top16.json

# Port budget table of the plan and the integration notes
# Generated from the partition's budget table; CI fails when the committed copy differs.
BUDGET_TABLE = python3 scripts/budget_table.py --budgets constraints/bsu_part.budgets.tsv --output doc/port_budget_table.rst
.PHONY: budget-table check-budget-table
budget-table:
	$(BUDGET_TABLE)

check-budget-table:
	$(BUDGET_TABLE) --check

# CI: the partition through placement with its layout, floorplan and scan checks and its early
# run, and the top's synthesis, timed on the placed partition, with its early run. The partition
# is never routed here. CI runs it for each build (ci-flow16, ci-flow16-1100 too).
ci-flow: check-budget-table check-part early-part
	$(MAKE) --no-print-directory early-top-synth TOP_BLOCK_VIEW=$(PART_PLACED)/bsu_part_slow.lib

# The whole CI: RTL checks, the flow through placement, equivalence and the four-state check
ci:
	bash scripts/ci.sh

# Full sign-off of both levels from their GDS, and the own checks; outside CI
.PHONY: signoff
signoff:
	VARIANT=$(VARIANT) GRADE=$(GRADE) bash scripts/signoff_all.sh

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)

# Hand-off views of both levels for the chip
include scripts/handoff.mk

# Equivalence of the placed partition with its RTL
include tools/equiv.mk

# Own sign-off scripts: scan shift, SLVT share, flat timing, tap latency
include scripts/own_checks.mk

# Proofs of surviving mutants
include tools/mutants.mk

# Post-route ECO stage of both levels
include scripts/eco.mk

# Targets of the derivative
# Each runs its released twin with VARIANT=16.
ifeq ($(VARIANT),)
DERIVATIVE_TARGETS := $(addsuffix 16,synth-part unit-sizes floorplan-part place-part check-part timing-part picture-part \
  early-part cts-part grt-part route-part final-part gds-part handoff-part abstract-part synth-top floorplan-top \
  place-top cts-top grt-top route-top final-top gds-top check-top timing-top picture-top early-top \
  early-top-synth handoff gds lef liberty netlist spef sdc clean-part clean-top doc-pictures ci-flow signoff \
  equiv-part equiv-part-synth scan-part scan-top vt-part vt-top flat-timing port-budgets bus-plan latency \
  own-checks-faults handoff-timing handoff-timing-flat mutant-proofs port-hold bumps check-bumps \
  eco-part eco-top fill-part fill-top clock-arrivals clock-arrivals-cts)
.PHONY: $(DERIVATIVE_TARGETS)
$(DERIVATIVE_TARGETS): %16:
	$(MAKE) --no-print-directory VARIANT=16 $*

# Targets of the 1.1 GHz grade of the 16-lane build
# Each X16-1100 runs X with VARIANT=16 GRADE=1100.
GRADE_TARGETS := $(addsuffix -1100,$(DERIVATIVE_TARGETS))
.PHONY: $(GRADE_TARGETS)
$(GRADE_TARGETS): %16-1100:
	$(MAKE) --no-print-directory VARIANT=16 GRADE=1100 $*
endif

# The grade's design descriptions: the 16-lane ones at the grade's core period
GRADE_DESIGNS = for level in part top; do \
	  python3 scripts/grade_design.py --source designs/bsu_$${level}16.json --period-ns $(GRADE_PERIOD_NS_1100) \
	    --output designs/bsu_$${level}16_1100.json $(1) || exit 1; done
.PHONY: grade-designs check-grade-designs check-tile16-1100 dropin16-1100 grade-checks-faults
grade-designs:
	$(call GRADE_DESIGNS)

check-grade-designs:
	$(call GRADE_DESIGNS,--check)

# The grade's tile against the 16-lane build: the committed outlines (flow/bsu_*/tile16.mk) against the
# 16-lane floorplans, and the grade's routed partition abstract and top placement against the 16-lane
# level's (outline, pins, partition placements and die). Needs both builds routed.
check-tile16-1100:
	python3 scripts/check_dropin.py --tile flow/bsu_part/tile16.mk --floorplan $(BUILD)/bsu_part16/floorplan.mk
	python3 scripts/check_dropin.py --tile flow/bsu_top/tile16.mk --floorplan $(BUILD)/bsu_top16/floorplan.mk
	python3 scripts/check_dropin.py --pins flow/bsu_part/pins16.tcl --reference-pins $(BUILD)/bsu_part16/orfs/results/asap7/bsu_part/base/3_2_place_iop.tcl
	python3 scripts/check_dropin.py --pins flow/bsu_top/pins16.tcl --reference-pins $(BUILD)/bsu_top16/orfs/results/asap7/bsu_top/base/3_2_place_iop.tcl

# The grade's own checks on faulty inputs, each of which must fail for its reason (run in CI)
GRADE_FAULTS = $(BUILD)/grade_faults
grade-checks-faults:
	mkdir -p $(GRADE_FAULTS)
	$(call expect_failure,python3 scripts/sdc_read_check.py tests/cases/synth_sdc_unread.log,$(GRADE_FAULTS)/sdc_unread.log,constraint problems)
	$(call expect_failure,python3 scripts/check_dropin.py --tile flow/bsu_part/tile16.mk --floorplan tests/cases/tile_moved.mk,\
	  $(GRADE_FAULTS)/tile_moved.log,not a drop-in)
	sed 's/"period_ns": 0.909/"period_ns": 0.9/' designs/bsu_part16_1100.json > $(GRADE_FAULTS)/bsu_part16_1100.json
	$(call expect_failure,python3 scripts/grade_design.py --source designs/bsu_part16.json --period-ns $(GRADE_PERIOD_NS_1100) \
	  --output $(GRADE_FAULTS)/bsu_part16_1100.json --check,$(GRADE_FAULTS)/grade_design.log,is not)
	$(call expect_failure,python3 scripts/lanes.py --period designs/bsu_part16_1100.json designs/bsu_top16.json,\
	  $(GRADE_FAULTS)/period_disagree.log,disagree on the core period)
	$(call expect_failure,python3 scripts/clock_arrivals.py tests/cases/clock_arrivals_cut.txt,\
	  $(GRADE_FAULTS)/arrivals_cut.log,line not understood)
	$(call expect_failure,python3 scripts/clock_arrivals.py tests/cases/clock_arrivals_good.txt \
	  --reference tests/cases/clock_arrivals_other.txt,$(GRADE_FAULTS)/arrivals_other.log,hold different registers)
	$(call expect_failure,python3 scripts/clock_arrivals.py tests/cases/clock_arrivals_good.txt --table tests/cases/clock_arrivals_table.tsv \
	  --level bsu_test --stage route --bar 10,$(GRADE_FAULTS)/arrivals_far.log,over the bar)
	$(call expect_failure,python3 scripts/clock_arrivals.py tests/cases/clock_arrivals_good.txt --table tests/cases/clock_arrivals_table.tsv \
	  --level bsu_other --stage route --bar 10,$(GRADE_FAULTS)/arrivals_count.log,registers against)
	$(call expect_failure,python3 scripts/clock_arrivals.py tests/cases/clock_arrivals_good.txt --table tests/cases/clock_arrivals_table_cut.tsv \
	  --level bsu_test --stage route --bar 10,$(GRADE_FAULTS)/arrivals_table_cut.log,not understood)
	$(call expect_failure,python3 scripts/clock_arrivals.py tests/cases/clock_arrivals_good.txt --table $(GRADE_FAULTS)/no_table.tsv \
	  --level bsu_test --stage route --bar 10,$(GRADE_FAULTS)/arrivals_no_table.log,is missing)
	$(call expect_failure,python3 scripts/clock_arrivals.py tests/cases/clock_arrivals_good.txt --table $(CLOCK_ARRIVAL_TABLE) \
	  --level bsu_top16_1100 --stage route --bar 10,$(GRADE_FAULTS)/arrivals_no_level.log,has no mean)
	python3 scripts/clock_arrivals.py tests/cases/clock_arrivals_good.txt --table tests/cases/clock_arrivals_table.tsv \
	  --level bsu_test --stage cts --bar 10 > $(GRADE_FAULTS)/arrivals_near.log
	@echo "grade checks: every faulty input failed for its reason"

dropin16-1100: check-tile16-1100
	python3 scripts/check_dropin.py --lef $(BUILD)/bsu_part16_1100/out/bsu_part.lef --reference-lef $(BUILD)/bsu_part16/out/bsu_part.lef
	python3 scripts/check_dropin.py --def $(BUILD)/bsu_top16_1100/out/final.def --reference-def $(BUILD)/bsu_top16/out/final.def

# The 8-lane build against release 1.4's (Wadena-BSU plan, Power recovery at 8 lanes): the committed
# tile and pin placements against that build's floorplans, and the routed abstract and top against its
# own. DROPIN8_REFERENCE names a release 1.4 build folder.
DROPIN8_REFERENCE ?=
.PHONY: dropin8
dropin8:
	@test -n "$(DROPIN8_REFERENCE)" || { echo "dropin8: give DROPIN8_REFERENCE, a release 1.4 build folder"; exit 1; }
	python3 scripts/check_dropin.py --tile flow/bsu_part/tile8.mk --floorplan $(DROPIN8_REFERENCE)/bsu_part/floorplan.mk
	python3 scripts/check_dropin.py --tile flow/bsu_top/tile8.mk --floorplan $(DROPIN8_REFERENCE)/bsu_top/floorplan.mk
	python3 scripts/check_dropin.py --pins flow/bsu_part/pins8.tcl \
	  --reference-pins $(DROPIN8_REFERENCE)/bsu_part/orfs/results/asap7/bsu_part/base/3_2_place_iop.tcl
	python3 scripts/check_dropin.py --pins flow/bsu_top/pins8.tcl \
	  --reference-pins $(DROPIN8_REFERENCE)/bsu_top/orfs/results/asap7/bsu_top/base/3_2_place_iop.tcl
	python3 scripts/check_dropin.py --lef $(BUILD)/bsu_part/out/bsu_part.lef --reference-lef $(DROPIN8_REFERENCE)/bsu_part/out/bsu_part.lef
	python3 scripts/check_dropin.py --def $(BUILD)/bsu_top/out/final.def --reference-def $(DROPIN8_REFERENCE)/bsu_top/out/final.def
