# Equivalence of bsu_part with its RTL, included at the end of the Makefile

ifndef PART_RESULTS
$(error tools/equiv.mk needs the partition variables of the Makefile, so include it at the end)
endif

# eqcheck refuses a path through a symbolic link, and build/ may be one.
EQUIV_DIR = $(shell readlink -m $(BUILD)/equiv$(SUFFIX))
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 300
EQUIV_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
EQUIV_RUN = EQUIV_DIR=$(EQUIV_DIR) EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL=$(EQUIV_WALL) tools/equiv_run.sh

.PHONY: equiv-part equiv-part-ref equiv-part-netlist equiv-part-synth equiv-part-placed equiv-part-mutant

# Reference, rewritten on every call because it takes under a second
equiv-part-ref:
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/raw
	gatesyn ref --top bsu_part $(foreach define,$(DEFINES),-D $(define)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach macro,$(EQUIV_MACROS),--blackbox $(macro)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

equiv-part-synth: equiv-part-ref $(PART_OUT)/synth.v
	$(EQUIV_RUN) rtl synth $(PART_OUT)/synth.v

# Another synthesized netlist of the partition against this RTL, such as a release's: EQUIV_NETLIST=FILE
equiv-part-netlist: equiv-part-ref
	test -f "$(EQUIV_NETLIST)"
	$(EQUIV_RUN) rtl netlist $(EQUIV_NETLIST)

# Placed netlist, with the scan flops and chains, and its mutant
# The placed netlist is proved against the synthesized one, which the step above proved against
# the RTL. Against the RTL directly the checker found no relation between the registers within
# five minutes, with or without the reset, the synthesis stages or the scan chains.
$(EQUIV_DIR)/raw/placed.v: equiv-part-ref $(PART_RESULTS)/3_place.odb
	EQUIV_ODB=$(PART_RESULTS)/3_place.odb EQUIV_NETLIST=$@ EQUIV_MUTANT=$(@D)/mutant.v \
	  $(LAYOUT_SHELL) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	grep 'equiv_netlist:' $(EQUIV_DIR)/netlist.log

equiv-part-placed: equiv-part-synth $(EQUIV_DIR)/raw/placed.v
	$(EQUIV_RUN) gates placed $(EQUIV_DIR)/raw/placed.v

equiv-part-mutant: equiv-part-synth $(EQUIV_DIR)/raw/placed.v
	$(EQUIV_RUN) gates mutant $(EQUIV_DIR)/raw/mutant.v --expect-difference

equiv-part: equiv-part-placed equiv-part-mutant
