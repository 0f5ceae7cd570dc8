# Project checks beyond the sign-off command, on each level's final netlist and parasitics
# Included at the end of the Makefile, after the library and LEF lists.

ifndef SLOW_LIBS
$(error scripts/own_checks.mk needs the library lists of the Makefile, so include it at the end)
endif

# Final views of each level, as the sign-off run writes them
PART_FINAL ?= $(BUILD)/signoff/$(PART_LEVEL)
TOP_FINAL ?= $(BUILD)/signoff/$(TOP_LEVEL)
PART_NETLIST ?= $(PART_FINAL)/layout/final.v
TOP_NETLIST ?= $(TOP_FINAL)/layout/final.v
PART_SPEF_SS ?= $(PART_FINAL)/parasitics/SS.spef
PART_SPEF_FF ?= $(PART_FINAL)/parasitics/FF.spef
TOP_SPEF_SS ?= $(TOP_FINAL)/parasitics/SS.spef
TOP_SPEF_FF ?= $(TOP_FINAL)/parasitics/FF.spef
PARTITIONS := u_part0 u_part1 u_part2 u_part3
OWN_CHECKS := $(BUILD)/own_checks$(SUFFIX)
NETLIST_LEFS := $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef))

.PHONY: scan-part scan-top xcheck-part-netlist vt-part vt-top flat-libs flat-timing port-budgets bus-plan latency own-checks-faults

# Scan shift
# The kit models only the RVT cells, and the script maps the other flavours onto them.
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SRAM_MODELS := models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv
SCAN_SHIFT = python3 scripts/scan_shift.py $(NETLIST_LEFS) $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),--model $(model)) \
  --simulate tools/netlist_sim.sh

scan-part:
	$(SCAN_SHIFT) --top bsu_part --netlist $(PART_NETLIST) --work $(OWN_CHECKS)/scan_part

scan-top:
	$(SCAN_SHIFT) --top bsu_top --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) --work $(OWN_CHECKS)/scan_top

# Four-state reset check with the partition's final netlist in place of its RTL
xcheck-part-netlist:
	XCHECK_DIR=$(OWN_CHECKS)/xcheck_netlist XCHECK_NETLIST=$(PART_NETLIST) XCHECK_CELL_MODELS="$(CELL_MODELS)" \
	  XCHECK_DESIGN=$(TOP_DESIGN) tools/xcheck.sh

# SLVT share, at most 35% of the cells at each level
VT_SHARE = python3 scripts/vt_share.py --max-slvt 0.35 \
  $(foreach macro,bsu_part fakeram_256x128 fakeram_256x64 fakeregfile_128x64,--macro $(macro))

vt-part:
	$(VT_SHARE) $(PART_NETLIST)

vt-top:
	$(VT_SHARE) $(TOP_NETLIST)

# Flat timing of the top with the four partition copies, one corner and mode a session
# The kit holds a second FF library of the RVT simple cells (250407), which the sign-off command
# does not read. It is left out, so both see the same cells.
# OpenSTA stands in here, because the router's timing engine gave the routed partition alone up to
# 16 ps less hold slack than sign-off in func, where OpenSTA gave sign-off's figures.
FLAT_SHELL ?= sta -no_splash -threads 4 -exit

# Sessions side by side; each takes about 4 GB for the flat top
FLAT_JOBS ?= 2

# The kit's clock gates time their clock arc only while ENA or SE is not held, so in shift (SE at 1)
# OpenSTA leaves every register behind them untimed. The sequential libraries are read from copies
# without that condition.
FLAT_LIBS_DIR := $(OWN_CHECKS)/lib
flat_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIBS_DIR)/$(notdir $(lib:.gz=)),$(lib)))
FLAT_SLOW_LIBS = $(call flat_libs,$(SLOW_LIBS))
FLAT_FAST_LIBS = $(call flat_libs,$(filter-out %_SIMPLE_RVT_FF_nldm_250407.lib.gz,$(FAST_LIBS)))

$(FLAT_LIBS_DIR)/%.lib: $(ASAP7_LIB)/%.lib
	mkdir -p $(@D)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

flat-libs: $(filter $(FLAT_LIBS_DIR)/%,$(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS))

# The partition's views give the top's port budgets their reference pins, as at sign-off.
PART_VIEW_SS ?= $(PART_OUT)/bsu_part_slow.lib
PART_VIEW_FF ?= $(PART_OUT)/bsu_part_fast.lib
FLAT_DESIGN = --shell "$(FLAT_SHELL)" --top bsu_top \
  --netlist $(TOP_NETLIST) --spef SS=$(TOP_SPEF_SS) --spef FF=$(TOP_SPEF_FF) \
  --block-netlist $(PART_NETLIST) --block-spef SS=$(PART_SPEF_SS) \
  --block-spef FF=$(PART_SPEF_FF) $(foreach instance,$(PARTITIONS),--instance $(instance)) \
  --block-lib SS=$(PART_VIEW_SS) --block-lib FF=$(PART_VIEW_FF) \
  --sdc func=constraints/bsu_top.func.sdc --sdc shift=constraints/bsu_top.shift.sdc \
  --libs "SS=$(FLAT_SLOW_LIBS)" --libs "FF=$(FLAT_FAST_LIBS)" --jobs $(FLAT_JOBS)

flat-timing: flat-libs
	python3 scripts/flat_timing.py $(FLAT_DESIGN) --work $(OWN_CHECKS)/flat_timing

# Partition port budgets, each side of every partition pin against its share of the cycle
# Each side of every partition edge must meet its share of the budget table alone, so a finding
# fails the target.
PORT_BUDGET_FLAGS ?= --strict
port-budgets: flat-libs
	python3 scripts/port_budgets.py $(FLAT_DESIGN) --budgets $(PART_BUDGETS) \
	  --mirrored u_part1 --mirrored u_part3 --work $(OWN_CHECKS)/port_budgets $(PORT_BUDGET_FLAGS)

# Bus plan record of the routed top
# Width, stations, routing layers, latency and slack of every bus, written as the table of the bus
# plan. BUS_PLAN_RUN names the sign-off runs whose layouts were read.
BUS_PLAN_RUN ?= top_signoff_2 / part_signoff_2
TOP_DEF ?= $(TOP_FINAL)/layout/final.def
PART_DEF ?= $(PART_FINAL)/layout/final.def
bus-plan: flat-libs
	python3 scripts/bus_plan.py $(FLAT_DESIGN) $(NETLIST_LEFS) --def $(TOP_DEF) --block-def $(PART_DEF) \
	  --run "$(BUS_PLAN_RUN)" --table doc/bus_plan_table$(SUFFIX).rst --work $(OWN_CHECKS)/bus_plan

# North and south latency at each partition tap, with the worst slack at the slow corner
latency: flat-libs
	python3 scripts/tap_latency.py --netlist $(TOP_NETLIST) --block-netlist $(PART_NETLIST) $(NETLIST_LEFS) \
	  $(foreach instance,$(PARTITIONS),--instance $(instance)) --shell "$(FLAT_SHELL)" --libs "$(FLAT_SLOW_LIBS)" \
	  --spef $(TOP_SPEF_SS) --block-spef $(PART_SPEF_SS) \
	  --sdc constraints/bsu_top.func.sdc --work $(OWN_CHECKS)/latency

# Mean clock arrival at the top's registers, from which the port budgets count, at SS in func mode
# Lists every register's rising arrival and each partition's clock pin, prints the mean and each
# unit's mean late arrival, and fails when the mean lies more than CLOCK_ARRIVAL_BAR from release
# 1.4's mean of the reference level in constraints/clock_arrivals.tsv. A speed grade is held to its
# lane build. clock-arrivals reads the routed level from its final DEF with the sign-off's parasitics
# (as port-hold reads it). clock-arrivals-cts reads the database of the tree stage with placement
# parasitics in the router, against the same figure of the reference's tree stage. With
# CLOCK_ARRIVALS_REF (a list of another build) each unit's change is printed too. The launch clock
# path of the register nearest the mean, stage by stage, is in the log.
CLOCK_ARRIVAL_BAR ?= 10
CLOCK_ARRIVALS_REF ?=
CLOCK_ARRIVAL_LEVEL := bsu_top$(VARIANT)
CLOCK_ARRIVAL_TABLE := constraints/clock_arrivals.tsv
CLOCK_ARRIVALS = BSU_LIBS="$(FLAT_SLOW_LIBS) $(PART_OUT)/bsu_part_slow.lib" BSU_SDC=constraints/bsu_top.func.sdc \
  BSU_CLOCK=core_clk BSU_BLOCK_PINS="$(foreach instance,$(PARTITIONS),$(instance)/core_clk)"
CLOCK_ARRIVALS_BAR = python3 scripts/clock_arrivals.py --table $(CLOCK_ARRIVAL_TABLE) --level $(CLOCK_ARRIVAL_LEVEL) \
  --bar $(CLOCK_ARRIVAL_BAR) $(if $(CLOCK_ARRIVALS_REF),--reference $(CLOCK_ARRIVALS_REF))
.PHONY: clock-arrivals clock-arrivals-cts
clock-arrivals: flat-libs
	rm -f $(TOP)/clock_arrivals_SS.txt
	$(CLOCK_ARRIVALS) BSU_DEF=$(TOP_OUT)/final.def BSU_LEFS="$(EXTRACT_LEFS) $(PART_OUT)/bsu_part.lef" \
	  BSU_SPEF=$(TOP_SPEF_SS) BSU_ARRIVALS_OUT=$(TOP)/clock_arrivals_SS.txt \
	  $(EXTRACT_SHELL) scripts/clock_arrivals.tcl > $(TOP)/clock_arrivals_SS.log 2>&1 \
	  || { tail -20 $(TOP)/clock_arrivals_SS.log; exit 1; }
	$(CLOCK_ARRIVALS_BAR) --stage route $(TOP)/clock_arrivals_SS.txt > $(TOP)/clock_arrivals_SS.rpt; \
	  status=$$?; cat $(TOP)/clock_arrivals_SS.rpt; exit $$status

clock-arrivals-cts: flat-libs
	rm -f $(TOP)/clock_arrivals_cts_SS.txt
	$(CLOCK_ARRIVALS) BSU_ODB=$(TOP_RESULTS)/4_cts.odb BSU_RC=$(RC_TCL) BSU_ARRIVALS_OUT=$(TOP)/clock_arrivals_cts_SS.txt \
	  $(LAYOUT_SHELL) scripts/clock_arrivals.tcl > $(TOP)/clock_arrivals_cts_SS.log 2>&1 \
	  || { tail -20 $(TOP)/clock_arrivals_cts_SS.log; exit 1; }
	$(CLOCK_ARRIVALS_BAR) --stage cts $(TOP)/clock_arrivals_cts_SS.txt > $(TOP)/clock_arrivals_cts_SS.rpt; \
	  status=$$?; cat $(TOP)/clock_arrivals_cts_SS.rpt; exit $$status

# Release 1.4's means, the references of the bar, from a build folder of that release
# (CLOCK_ARRIVALS_RELEASE), measured as the two targets above measure a level
CLOCK_ARRIVALS_RELEASE ?=
CLOCK_ARRIVAL_WORK := $(BUILD)/clock_arrival_references
.PHONY: clock-arrival-references
clock-arrival-references: flat-libs
	test -d "$(CLOCK_ARRIVALS_RELEASE)" || { echo "CLOCK_ARRIVALS_RELEASE names no build folder"; exit 1; }
	mkdir -p $(CLOCK_ARRIVAL_WORK)
	set -e; for lanes in "" 16; do \
	  level=bsu_top$$lanes; part=$(CLOCK_ARRIVALS_RELEASE)/bsu_part$$lanes/out; \
	  top=$(CLOCK_ARRIVALS_RELEASE)/$$level; \
	  BSU_LIBS="$(FLAT_SLOW_LIBS) $$part/bsu_part_slow.lib" BSU_SDC=constraints/bsu_top.func.sdc BSU_CLOCK=core_clk \
	    BSU_BLOCK_PINS="$(foreach instance,$(PARTITIONS),$(instance)/core_clk)" BSU_DESIGN=$(CURDIR)/designs/bsu_part$$lanes.json \
	    BSU_DEF=$$top/out/final.def BSU_LEFS="$(EXTRACT_LEFS) $$part/bsu_part.lef" \
	    BSU_SPEF=$(CLOCK_ARRIVALS_RELEASE)/signoff/$$level/parasitics/SS.spef BSU_ARRIVALS_OUT=$(CLOCK_ARRIVAL_WORK)/$$level.route.txt \
	    $(EXTRACT_SHELL) scripts/clock_arrivals.tcl > $(CLOCK_ARRIVAL_WORK)/$$level.route.log 2>&1; \
	  BSU_LIBS="$(FLAT_SLOW_LIBS) $$part/bsu_part_slow.lib" BSU_SDC=constraints/bsu_top.func.sdc BSU_CLOCK=core_clk \
	    BSU_BLOCK_PINS="$(foreach instance,$(PARTITIONS),$(instance)/core_clk)" BSU_DESIGN=$(CURDIR)/designs/bsu_part$$lanes.json \
	    BSU_ODB=$$top/orfs/results/asap7/bsu_top/base/4_cts.odb BSU_RC=$(RC_TCL) \
	    BSU_ARRIVALS_OUT=$(CLOCK_ARRIVAL_WORK)/$$level.cts.txt \
	    $(LAYOUT_SHELL) scripts/clock_arrivals.tcl > $(CLOCK_ARRIVAL_WORK)/$$level.cts.log 2>&1; \
	done
	python3 scripts/clock_arrivals.py --write-table $(CLOCK_ARRIVAL_TABLE) --release 1.4 \
	  $(foreach level,bsu_top bsu_top16,$(foreach stage,cts route,--list $(level):$(stage)=$(CLOCK_ARRIVAL_WORK)/$(level).$(stage).txt))

# Faulty inputs
# Each check must fail on its faulty copy for the stated reason, not merely fail.
FAULTS := $(OWN_CHECKS)/faults
expect_failure = if $(1) > $(2) 2>&1; then echo "passed: $(2)"; exit 1; fi; \
  grep -q -E '$(3)' $(2) || { echo "failed without '$(3)': $(2)"; exit 1; }; grep -E '$(3)' $(2) | head -3

own-checks-faults: flat-libs
	mkdir -p $(FAULTS)
	python3 scripts/break_netlist.py $(PART_NETLIST) $(FAULTS)/remove_flop.v --fault remove_flop
	$(call expect_failure,$(SCAN_SHIFT) --top bsu_part --netlist $(FAULTS)/remove_flop.v --work $(FAULTS)/remove_flop,\
	  $(FAULTS)/remove_flop.log,stops after|on no chain)
	python3 scripts/break_netlist.py $(PART_NETLIST) $(FAULTS)/swap_scan_in.v --fault swap_scan_in
	$(call expect_failure,$(SCAN_SHIFT) --top bsu_part --netlist $(FAULTS)/swap_scan_in.v --work $(FAULTS)/swap_scan_in,\
	  $(FAULTS)/swap_scan_in.log,stops after)
	python3 scripts/break_netlist.py $(PART_NETLIST) $(FAULTS)/scan_enable_low.v --fault scan_enable_low
	$(call expect_failure,$(SCAN_SHIFT) --top bsu_part --netlist $(FAULTS)/scan_enable_low.v --work $(FAULTS)/scan_enable_low,\
	  $(FAULTS)/scan_enable_low.log,wrong bits)
	python3 scripts/break_netlist.py $(PART_NETLIST) $(FAULTS)/slvt.v --fault slvt
	$(call expect_failure,$(VT_SHARE) $(FAULTS)/slvt.v,$(FAULTS)/slvt.log,SLVT share .* is over)
	$(call expect_failure,env XCHECK_DIR=$(FAULTS)/xcheck_netlist XCHECK_NETLIST=$(FAULTS)/missing.v \
	  XCHECK_CELL_MODELS="$(CELL_MODELS)" tools/xcheck.sh,$(FAULTS)/xcheck_missing.log,XCHECK FAIL)
	$(call expect_failure,$(call flat_part,$(FLAT_SHELL)) --sdc func=tests/cases/bsu_part.tight.sdc --spef SS=$(PART_SPEF_SS),\
	  $(FAULTS)/flat_negative.log,negative slack)
	$(call expect_failure,$(call flat_part,$(FLAT_SHELL)) --sdc func=constraints/bsu_part.func.sdc --spef SS=$(FAULTS)/missing.spef,\
	  $(FAULTS)/flat_missing.log,missing file)
	$(call expect_failure,$(call flat_part,true) --sdc func=constraints/bsu_part.func.sdc --spef SS=$(PART_SPEF_SS),\
	  $(FAULTS)/flat_unparsed.log,report not parsed)
	python3 scripts/break_netlist.py $(LATENCY_NETLIST) $(FAULTS)/extra_stage.v --fault extra_stage
	$(call expect_failure,python3 scripts/tap_latency.py --netlist $(FAULTS)/extra_stage.v --block-netlist $(PART_NETLIST) \
	  $(NETLIST_LEFS) $(foreach instance,$(PARTITIONS),--instance $(instance)) --work $(FAULTS)/latency,\
	  $(FAULTS)/extra_stage.log,over the bound)
	python3 scripts/break_spef.py $(PART_SPEF_SS) $(FAULTS)/dropped_net.spef
	$(call expect_failure,$(call flat_part,$(FLAT_SHELL)) --sdc func=constraints/bsu_part.func.sdc --spef SS=$(FAULTS)/dropped_net.spef,\
	  $(FAULTS)/flat_dropped_net.log,has no parasitics)
	@test -f $(OWN_CHECKS)/port_budgets/SS_func.rpt -a -f $(OWN_CHECKS)/bus_plan/SS_func.rpt \
	  || { echo "own-checks-faults reads the reports of port-budgets and bus-plan, so run those first"; exit 1; }
	$(call expect_failure,python3 scripts/port_budgets.py $(FLAT_DESIGN) --budgets constraints/bsu_part.budgets.tsv \
	  --reports $(OWN_CHECKS)/port_budgets --budget 100 --strict --work $(FAULTS)/port_budgets_tight,\
	  $(FAULTS)/port_budgets_tight.log,takes .* of its 100 ps share)
	mkdir -p $(FAULTS)/port_budgets_cut
	for report in $(OWN_CHECKS)/port_budgets/*.rpt; do head -c 3000 $$report > $(FAULTS)/port_budgets_cut/$$(basename $$report); done
	$(call expect_failure,python3 scripts/port_budgets.py $(FLAT_DESIGN) --budgets constraints/bsu_part.budgets.tsv \
	  --reports $(FAULTS)/port_budgets_cut --work $(FAULTS)/port_budgets_cut,$(FAULTS)/port_budgets_cut.log,not parsed)
	$(call expect_failure,python3 scripts/bus_plan.py $(FLAT_DESIGN) --netlist $(FAULTS)/extra_stage.v $(NETLIST_LEFS) \
	  --def $(TOP_DEF) --block-def $(PART_DEF) --run faulty --table $(FAULTS)/bus_plan_table.rst \
	  --reports $(OWN_CHECKS)/bus_plan --work $(FAULTS)/bus_plan,$(FAULTS)/bus_plan_extra_stage.log,6 cycles. where the plan has 5)
	mkdir -p $(FAULTS)/budgets/constraints
	sed 's/^lane\tinput\tall\t550/lane\tinput\tall\t551/' constraints/bsu_part.budgets.tsv > $(FAULTS)/budgets/constraints/bsu_part.budgets.tsv
	$(call expect_failure,cd $(FAULTS)/budgets && python3 $(CURDIR)/scripts/budget_table.py --budgets constraints/bsu_part.budgets.tsv \
	  --output $(CURDIR)/doc/port_budget_table.rst --check,$(FAULTS)/budget_table_changed.log,is not the table)
	sed 's/\tyes\t/\t/' constraints/bsu_part.budgets.tsv > $(FAULTS)/budgets/short_rows.tsv
	$(call expect_failure,python3 scripts/port_budgets.py $(FLAT_DESIGN) --budgets $(FAULTS)/budgets/short_rows.tsv \
	  --reports $(OWN_CHECKS)/port_budgets --work $(FAULTS)/port_budgets_short_rows,$(FAULTS)/port_budgets_short_rows.log,has 7 fields)
	mkdir -p $(FAULTS)/handoff/$(PART_LEVEL)
	ln -sf $(abspath $(wildcard $(HANDOFF_TIMING_VIEWS)/$(PART_LEVEL)/bsu_part.*)) $(FAULTS)/handoff/$(PART_LEVEL)/
	rm -f $(FAULTS)/handoff/$(PART_LEVEL)/bsu_part.SS.spef
	python3 scripts/break_spef.py $(HANDOFF_TIMING_VIEWS)/$(PART_LEVEL)/bsu_part.SS.spef $(FAULTS)/handoff/$(PART_LEVEL)/bsu_part.SS.spef
	$(call expect_failure,$(HANDOFF_TIMING) --level bsu_part --mode func --handoff $(FAULTS)/handoff \
	  --work $(FAULTS)/handoff_dropped_net,$(FAULTS)/handoff_dropped_net.log,has no parasitics)
	mkdir -p $(FAULTS)/signoff_cut/$(PART_LEVEL)/timing/func/SS $(FAULTS)/signoff_cut/$(PART_LEVEL)/timing/func/FF
	head -c 100000 $(HANDOFF_TIMING_SIGNOFF)/$(PART_LEVEL)/timing/func/SS/sta.tsv > $(FAULTS)/signoff_cut/$(PART_LEVEL)/timing/func/SS/sta.tsv
	cp $(HANDOFF_TIMING_SIGNOFF)/$(PART_LEVEL)/timing/func/FF/sta.tsv $(FAULTS)/signoff_cut/$(PART_LEVEL)/timing/func/FF/
	$(call expect_failure,$(HANDOFF_TIMING) --level bsu_part --mode func --signoff $(FAULTS)/signoff_cut \
	  --work $(FAULTS)/handoff_cut,$(FAULTS)/handoff_cut.log,is cut short)
	python3 scripts/break_def.py $(PART_OUT)/placed.def $(FAULTS)/stacked_banks.def --fault stacked_banks
	$(call expect_failure,python3 scripts/check_floorplan.py --def $(FAULTS)/stacked_banks.def --config flow/bsu_part/config.mk \
	  --floorplan $(PART)/floorplan.mk $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)),$(FAULTS)/stacked_banks.log,banks are stacked)
	$(call expect_failure,python3 scripts/eco.py --judge-route tests/cases/eco_route_full.log,$(FAULTS)/eco_route_full.log,no free track)
	$(call expect_failure,python3 scripts/eco.py --judge-route tests/cases/eco_route_violations.log,\
	  $(FAULTS)/eco_route_violations.log,router violations)
	python3 scripts/eco.py --judge-route tests/cases/eco_route_clean.log
	head -c 100000 $(PART)/eco/pass_0/SS_func.tsv > $(FAULTS)/eco_cut.tsv
	$(call expect_failure,python3 scripts/eco.py --read-table $(FAULTS)/eco_cut.tsv,$(FAULTS)/eco_cut.log,cut off|unread line)
	$(call expect_failure,python3 scripts/eco.py --judge-recovery $(PART)/eco/pass_1 $(PART)/eco/pass_0 \
	  $(PART_ECO_SETUP_TARGET) $(PART_ECO_HOLD_TARGET),$(FAULTS)/eco_recovery_lost.log,loses the target)
	python3 scripts/eco.py --judge-recovery $(PART)/eco/pass_1 $(PART)/eco/pass_1 $(PART_ECO_SETUP_TARGET) $(PART_ECO_HOLD_TARGET)
	$(call expect_failure,$(MAKE) --no-print-directory port-hold PORT_HOLD_BAR=1000,$(FAULTS)/port_hold_bar.log,below the bar)
	@echo "own checks: every faulty input failed for its reason"

# The partition alone at the slow corner, for the faults above
flat_part = python3 scripts/flat_timing.py --shell "$(1)" --top bsu_part --netlist $(PART_NETLIST) \
  --libs "SS=$(FLAT_SLOW_LIBS)" --work $(FAULTS)/flat
LATENCY_NETLIST ?= $(TOP_NETLIST)
