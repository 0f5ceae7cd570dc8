# Tool commands behind the Makefile's steps

THREADS ?= 8

# Synthesis
SYNTHESIS = SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=0.2 SYNTH_DEFINES='$(DEFINES)' \
  ASAP7_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
  SYNTH_MACROS="fakeram_256x128 fakeram_256x64 fakeregfile_128x64" \
  gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version

# Layout
# OpenROAD-flow-scripts runs every stage on the router, with OpenROAD's commands and Tcl.
LAYOUT_TOOL := $(shell command -v laypnr)
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)
LAYOUT_SHELL = $(LAYOUT_TOOL) -no_splash -exit
LAYOUT_VERSION = $(LAYOUT_TOOL) -version

# Simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck
