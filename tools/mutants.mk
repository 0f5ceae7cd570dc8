# Proofs that surviving mutants of the sign-off's draw change no port, included at the end of the
# Makefile after tools/equiv.mk
#
# Each mutant is applied to a copy of the RTL by a sed edit of one line, synthesized, and proved
# against the reference of the unchanged RTL after a reset. A proof passes only at exit 0 with an
# EQUIVALENT verdict; no answer within the budget fails. Most mutants are proved on bsu_part with the
# macros compared at their pins. A mutant listed under MUTANT_MODULE_PROOFS is proved on the module
# that it edits instead, against a reference in which the macro's inputs are x while it is disabled.
# Each kind has a control that the testbench would catch and that must be found different, or the
# target fails.

ifndef EQUIV_DIR
$(error tools/mutants.mk needs tools/equiv.mk, so include it after that file)
endif

MUTANT_DIR = $(shell readlink -m $(BUILD)/mutant_proofs$(SUFFIX))
MUTANT_WALL ?= 180
MUTANT_THREADS ?= 2

# Mutants: the file, and a sed edit of one line
# part_N and top_N name the draw of the partition's and the top's configuration at 8 lanes. The top's
# draws sit in one partition instance, so each is proved on the partition or on the module that it
# edits. The 16-lane draws hold the same survivors, top_9 under the number 10, and make mutant-proofs16
# proves the same edits with BSU_DIST_LANES at 16, in build/mutant_proofs16.
MUTANT_PROOFS := part_1 part_5 part_105 top_9
MUTANT_CONTROL := part_14
MUTANT_MODULE_PROOFS := top_100
MUTANT_MODULE_CONTROL := spill_260

MUTANT_part_1_FILE := bsu_slot_table.sv
MUTANT_part_1_EDIT := 83s/slot_result_count <= '0;/slot_result_count <= 48'h200;/
MUTANT_part_5_FILE := bsu_chunk_store.sv
MUTANT_part_5_EDIT := 62s/if (!rst_n) begin/if (1'b0) begin/
MUTANT_part_105_FILE := bsu_visited.sv
MUTANT_part_105_EDIT := 154s/state <= VISITED_WRITE;/hash <= next_hash; state <= VISITED_WRITE;/
MUTANT_top_9_FILE := bsu_part.sv
MUTANT_top_9_EDIT := 300s/visited_ready \&\& spill_ready;/visited_ready;/
MUTANT_top_100_FILE := bsu_spill.sv
MUTANT_top_100_EDIT := 249s/clear_index <= '0;/clear_index <= 5'd4;/
MUTANT_part_14_FILE := bsu_sram_256x128.sv
MUTANT_part_14_EDIT := 16s/(write_data)/({write_data[127:99], 1'b0, write_data[97:0]})/

# Module proofs: the module, its sources and its macro wrapper
# The control loads clear_index with 4 at the start of each clear, so that it moves the address of an
# enabled RAM.
MUTANT_top_100_TOP := bsu_spill
MUTANT_top_100_RTL := rtl/bsu_spill.sv
MUTANT_top_100_MACRO := bsu_sram_256x64.sv
MUTANT_spill_260_FILE := bsu_spill.sv
MUTANT_spill_260_EDIT := 260s/clear_index <= '0;/clear_index <= 5'd4;/
MUTANT_spill_260_TOP := bsu_spill
MUTANT_spill_260_RTL := rtl/bsu_spill.sv
MUTANT_spill_260_MACRO := bsu_sram_256x64.sv

MUTANT_ALL := $(MUTANT_CONTROL) $(MUTANT_PROOFS) $(MUTANT_MODULE_CONTROL) $(MUTANT_MODULE_PROOFS)

.PHONY: mutant-proofs mutant-ref $(addprefix mutant-proof-,$(MUTANT_ALL))

# Reference of the unchanged RTL, as for the equivalence of the placed partition
mutant-ref:
	mkdir -p $(MUTANT_DIR)
	gatesyn ref --top bsu_part $(foreach define,$(DEFINES),-D $(define)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach macro,$(EQUIV_MACROS),--blackbox $(macro)) --remove-port scan_out \
	  --findings $(MUTANT_DIR)/ref.findings -o $(MUTANT_DIR)/ref.v $(RTL) > $(MUTANT_DIR)/ref.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/ref.log; exit 1; }

# Copy the sources, edit one line and check that exactly that line changed
define mutant_apply
rm -rf $(MUTANT_DIR)/$* && mkdir -p $(MUTANT_DIR)/$*/rtl $(MUTANT_DIR)/$*/in
cp $(1) $(MUTANT_DIR)/$*/rtl/
sed -i "$(MUTANT_$*_EDIT)" $(MUTANT_DIR)/$*/rtl/$(MUTANT_$*_FILE)
diff rtl/$(MUTANT_$*_FILE) $(MUTANT_DIR)/$*/rtl/$(MUTANT_$*_FILE) > $(MUTANT_DIR)/$*/edit.diff; \
  [ "$$(grep -cE '^[0-9]+c[0-9]+$$' $(MUTANT_DIR)/$*/edit.diff)" = 1 ] && [ "$$(grep -c '^>' $(MUTANT_DIR)/$*/edit.diff)" = 1 ] \
  || { echo "MUTANT FAIL $*: the edit did not change exactly one line of $(MUTANT_$*_FILE)"; exit 1; }
sed -n '2,$$p' $(MUTANT_DIR)/$*/edit.diff
ls $(MUTANT_DIR)/$*/rtl/*.sv > $(MUTANT_DIR)/$*/rtl.f
SYNTH_THREADS=$(MUTANT_THREADS) SYNTH_DEFINES='$(DEFINES)' MUTANT_LIBS="$(SLOW_LIBS)" gatesyn tools/mutant_synth.tcl $(2) \
  $(MUTANT_DIR)/$*/rtl.f $(MUTANT_DIR)/$*/net.v > $(MUTANT_DIR)/$*/synth.log 2>&1 \
  || { tail -20 $(MUTANT_DIR)/$*/synth.log; exit 1; }
endef

# One partition mutant
$(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_CONTROL)): mutant-proof-%: mutant-ref
	$(call mutant_apply,$(RTL),bsu_part)
	cp $(MUTANT_DIR)/ref.v $(MUTANT_DIR)/ref.v.boxes $(MUTANT_DIR)/$*/in/
	EQUIV_DIR=$(MUTANT_DIR)/$* EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_THREADS=$(MUTANT_THREADS) EQUIV_WALL=$(MUTANT_WALL) \
	  tools/equiv_run.sh mutant $* $(MUTANT_DIR)/$*/net.v $(if $(filter $*,$(MUTANT_CONTROL)),--expect-difference)

# Idle macro pins
# The macro ignores write, address and write data while enable is low, and write data while write is
# low, so the reference drives x there and the job takes an x of the reference as any value. Exactly
# three lines of the wrapper must change.
MUTANT_IDLE_PINS := -e "s/(write),/(enable ? write : 'x),/" -e "s/(address),/(enable ? address : 'x),/" \
  -e "s/(write_data),/(enable \&\& write ? write_data : 'x),/"

# One module mutant
$(addprefix mutant-proof-,$(MUTANT_MODULE_PROOFS) $(MUTANT_MODULE_CONTROL)): mutant-proof-%:
	$(call mutant_apply,$(MUTANT_$*_RTL) rtl/$(MUTANT_$*_MACRO),$(MUTANT_$*_TOP))
	mkdir -p $(MUTANT_DIR)/$*/ref
	sed $(MUTANT_IDLE_PINS) rtl/$(MUTANT_$*_MACRO) > $(MUTANT_DIR)/$*/ref/$(MUTANT_$*_MACRO)
	[ "$$(diff rtl/$(MUTANT_$*_MACRO) $(MUTANT_DIR)/$*/ref/$(MUTANT_$*_MACRO) | grep -c '^>')" = 3 ] \
	  || { echo "MUTANT FAIL $*: the idle pins of $(MUTANT_$*_MACRO) were not all edited"; exit 1; }
	gatesyn ref --top $(MUTANT_$*_TOP) $(foreach define,$(DEFINES),-D $(define)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach macro,$(EQUIV_MACROS),--blackbox $(macro)) --findings $(MUTANT_DIR)/$*/ref.findings \
	  -o $(MUTANT_DIR)/$*/in/ref.v $(MUTANT_$*_RTL) $(MUTANT_DIR)/$*/ref/$(MUTANT_$*_MACRO) \
	  > $(MUTANT_DIR)/$*/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/ref.log; exit 1; }
	cp $(MUTANT_DIR)/$*/net.v $(MUTANT_DIR)/$*/in/$*.v
	sed -e "s|@NAME@|$*|g" -e "s|@TOP@|$(MUTANT_$*_TOP)|g" -e "s|@LIBS@|$(shell echo $(SLOW_LIBS) | sed 's/ /, /g')|" \
	  -e "s|@THREADS@|$(MUTANT_THREADS)|" -e "s|@WALL@|$(MUTANT_WALL)|" tools/equiv_mutant_module.yaml > $(MUTANT_DIR)/$*/$*.yaml
	@cd $(MUTANT_DIR)/$* && start=$$(date +%s); \
	  timeout $$(($(MUTANT_WALL) + 60)) eqcheck --config $*.yaml > $*.out 2>&1; status=$$?; \
	  verdict=$$(grep -o 'Verdict: .*' $*.out | tail -1 | cut -c1-400); \
	  echo "equiv $*: exit $$status after $$(($$(date +%s) - start)) s on $(MUTANT_$*_TOP)"; \
	  echo "  $${verdict:-no verdict line}"; \
	  grep -o 'Found difference for PO: .*' $*.out | head -3 | sed 's/^/  /'; \
	  case "$(if $(filter $*,$(MUTANT_MODULE_CONTROL)),different,equal):$$status:$$verdict" in \
	    equal:0:"Verdict: EQUIVALENT"*) echo "EQUIV PASS $*";; \
	    different:1:"Verdict: NOT-EQUIVALENT"*) echo "EQUIV PASS $* (difference found, as expected)";; \
	    *) echo "EQUIV FAIL $*: see $(MUTANT_DIR)/$*/$*.out"; exit 1;; \
	  esac

# Every proof and the control, each run to its end; the target fails if any of them does
mutant-proofs:
	@failed=""; \
	for name in $(MUTANT_ALL); do \
	  $(MAKE) --no-print-directory mutant-proof-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "MUTANT PROOFS FAIL:$$failed"; exit 1; fi; \
	echo "MUTANT PROOFS PASS: $(MUTANT_PROOFS) $(MUTANT_MODULE_PROOFS) proved, $(MUTANT_CONTROL) $(MUTANT_MODULE_CONTROL) found different"
