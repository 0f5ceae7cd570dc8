# Wadena-BSU build: synthesis, layout, checks and hand-off views

FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

BUILD := $(CURDIR)/build
RTL := $(sort $(wildcard rtl/*.sv))
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7_LEF)/$(name).lef)

# The platform overwrites DONT_USE_CELLS, so the flow gets it on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all ci ci-flow synth-part floorplan-part place-part check-part timing-part picture-part early-part \
        synth-top handoff gds lef liberty netlist spef sdc clean-part

all: place-part

# Partition synthesis
PART := $(BUILD)/bsu_part
PART_OUT := $(PART)/out

$(PART)/rtl.f: $(RTL) | $(PART_OUT)
	printf '%s\n' $(RTL) > $@

$(PART_OUT)/synth.v: $(PART)/rtl.f constraints/bsu_part.flow.sdc constraints/bsu_part.sdc tools/synth.tcl
	$(SYNTHESIS) bsu_part $(PART)/rtl.f constraints/bsu_part.flow.sdc $(PART_OUT) > $(PART)/synth.log 2>&1 \
	  || { tail -20 $(PART)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(PART)/synth.log

synth-part: $(PART_OUT)/synth.v

$(PART_OUT):
	mkdir -p $@

# Partition outline
$(PART)/floorplan.mk: $(PART_OUT)/synth.v flow/bsu_part/floorplan.py
	python3 flow/bsu_part/floorplan.py --netlist $< $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
	  --utilization 0.54 --aspect 1.6 --output $@

floorplan-part: $(PART)/floorplan.mk

# Partition layout through detailed placement
PART_ORFS := $(PART)/orfs
PART_RESULTS := $(PART_ORFS)/results/asap7/bsu_part/base
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/bsu_part/config.mk WORK_HOME=$(PART_ORFS) \
  BSU_ROOT=$(CURDIR) BSU_BUILD=$(BUILD) $(LAYOUT_FLOW_VARS) DONT_USE_CELLS='$(DONT_USE)'

# The flow copies the netlist in its synthesis step, and its later steps are told not to redo that.

$(PART_RESULTS)/3_place.odb: $(PART)/floorplan.mk $(wildcard flow/bsu_part/*.tcl) flow/bsu_part/config.mk
	rm -rf $(PART_ORFS)
	$(PART_FLOW) synth
	$(PART_FLOW) -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc place

$(PART_OUT)/placed.def: $(PART_RESULTS)/3_place.odb
	BSU_ODB=$< BSU_DEF=$@ $(LAYOUT_SHELL) scripts/write_def.tcl

place-part: $(PART_OUT)/placed.def

# Partition checks: timing set-up, macros and supplies, then floorplan and scan targets
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7_LIB)/$(name).lib)

check-part: $(PART_OUT)/placed.def
	for mode in flow func shift; do \
	  BSU_LEVEL=bsu_part BSU_ODB=$(PART_RESULTS)/3_place.odb BSU_LIBS="$(SLOW_LIBS)" \
	    BSU_SDC=constraints/bsu_part.$$mode.sdc $(LAYOUT_SHELL) scripts/check_layout.tcl \
	    > $(PART)/check_layout.$$mode.log 2>&1 || { grep FAIL $(PART)/check_layout.$$mode.log | head -30; exit 1; }; \
	  tail -1 $(PART)/check_layout.$$mode.log; \
	done
	python3 scripts/check_floorplan.py --def $< --config flow/bsu_part/config.mk \
	  --floorplan $(PART)/floorplan.mk $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef))

FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))) \
  $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7_LIB)/$(name).lib)

timing-part: $(PART_OUT)/placed.def
	BSU_ODB=$(PART_RESULTS)/3_place.odb BSU_SDC=constraints/bsu_part.flow.sdc BSU_SLOW_LIBS="$(SLOW_LIBS)" \
	  BSU_FAST_LIBS="$(FAST_LIBS)" BSU_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  $(LAYOUT_SHELL) scripts/report_timing.tcl > $(PART)/placed_timing.rpt 2>&1 \
	  || { tail -20 $(PART)/placed_timing.rpt; exit 1; }
	grep -E '^(setup|hold|cells|Design area)' $(PART)/placed_timing.rpt

early-part: $(PART_OUT)/placed.def
	signoff run signoff/bsu_part.toml --early $<

# Layout picture with the open tools
TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef

picture-part: $(PART_OUT)/placed.def
	BSU_DEF=$< BSU_PNG=$(PART)/bsu_part_placed.png BSU_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl \
	  > $(PART)/picture.log 2>&1 || { tail -20 $(PART)/picture.log; exit 1; }
	@echo "picture: $(PART)/bsu_part_placed.png"

ci-flow: check-part early-part

ci: ci-flow

clean-part:
	rm -rf $(PART)

# Hand-off views
handoff: gds lef liberty netlist spef sdc
gds lef liberty netlist spef sdc:
	@echo "make $@: the partition is not routed yet, so there is no $@ to hand off" >&2
	@exit 1
