# bsu_part layout settings, read by OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = bsu_part
export DESIGN_NICKNAME = bsu_part

flow_dir = $(BSU_ROOT)/flow/bsu_part
part_build = $(BSU_PART_BUILD)

# Synthesis
export SYNTH_NETLIST_FILES = $(part_build)/out/synth.v
export SDC_FILE = $(BSU_ROOT)/constraints/bsu_part.flow.sdc

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
sram_names = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(sram_names),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(sram_names),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
include $(part_build)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(flow_dir)/pins.tcl
# A speed grade keeps its lane build's pin placement (BSU_PINS, from the Makefile); the flow then
# places no pins of its own.
ifneq ($(BSU_PINS),)
export FOOTPRINT_TCL = $(BSU_PINS)
endif
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(flow_dir)/pdn.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# Repair margins, for every repair from placement on
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

include $(flow_dir)/cts.mk
include $(flow_dir)/route.mk
