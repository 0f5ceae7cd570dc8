# Tool commands behind the Makefile's steps

THREADS ?= 8

# Synthesis
# The 1.1 GHz grade must fit the 16-lane tile at 54% (Wadena-BSU plan, Faster speed grade): at the
# default effort and SLVT price its netlist filled 54.2%, so it is built at high effort with SLVT
# priced lower, which spends threshold in place of area (53.75%). The 1.0 GHz levels keep the defaults.
SYNTH_LEAK_PRICE = $(if $(GRADE),0.05,0.2)
SYNTH_EFFORT = $(if $(GRADE),high)
# The 8-lane build gates registers that load through an enable (Wadena-BSU plan, Power recovery at
# 8 lanes). The 16-lane builds keep their release 1.4 netlists, so they get no inserted gates. The
# x4 LVT gate drives its registers without a tree buffer behind it, where the tree builder put a
# BUFx12 behind each x1 RVT gate, and synthesis needs 132 of them in place of 265.
SYNTH_CLOCK_GATE = $(if $(VARIANT),,ICGx4_ASAP7_75t_L)
SYNTHESIS = SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DEFINES='$(DEFINES)' \
  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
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
