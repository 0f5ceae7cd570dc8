# bsu_top layout settings, read by OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = bsu_top
export DESIGN_NICKNAME = bsu_top

flow_dir = $(BSU_ROOT)/flow/bsu_top
top_build = $(BSU_TOP_BUILD)
part_out = $(BSU_PART_BUILD)/out

# Synthesis
export SYNTH_NETLIST_FILES = $(top_build)/out/synth.v
export SDC_FILE = $(BSU_ROOT)/constraints/bsu_top.flow.sdc

# Libraries and corners
# The partition is a hardened block, timed by its views of each corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(part_out)/bsu_part.lef
export ADDITIONAL_LIBS = $(part_out)/bsu_part_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(part_out)/bsu_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(part_out)/bsu_part_fast.lib
# The partition's GDS holds its SRAM cells empty, as the kit has no layout for them.
export ADDITIONAL_GDS = $(part_out)/bsu_part.gds
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
include $(top_build)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(flow_dir)/pins.tcl
# A speed grade keeps its lane build's pin placement (BSU_PINS, from the Makefile); the flow then
# places no pins of its own.
ifneq ($(BSU_PINS),)
export FOOTPRINT_TCL = $(BSU_PINS)
endif
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PDN_TCL = $(flow_dir)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BSU_ROOT)/flow/bsu_part/scan_swap.tcl

# Routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The chains are stitched before the timing-driven placement, so that it buffers the stitched nets.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(flow_dir)/repair.tcl

# Repair margins, for every repair from placement on
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

include $(flow_dir)/cts.mk
include $(flow_dir)/route.mk
