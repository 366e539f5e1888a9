# MUTANT PROOFS
# A survivor of the sign-off mutation check is put back into a copy of the RTL and proved equal to the
# frozen RTL at every output, from a start of zeros, by Yosys and SymbiYosys. Mutant 3, which the bench kills,
# must give a counterexample.
MUTANT_PROOF_DIR ?= build/mut_proofs
MUTANT_PROOF_NUMBERS ?= 17 99 101
MUTANT_PROOF_KILLED ?= 3
MUTANT_PROOF_SECONDS ?= 3600
MUTANT_PROOF_PYTHON ?= python3
MUTANT_PROOF_RTL := $(shell $(MUTANT_PROOF_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The ring node and its reset synchronizer run on ring_clk, and the correction macros are not modelled.
# They are cut out as boxes whose outputs both designs share and whose inputs are compared as outputs,
# so what is left runs on clk alone.
MUTANT_PROOF_BOXES := fakeram_256x64 psw_ring_node psw_reset_sync
MUTANT_PROOF_CUT_FILES := rtl/psw_ring_node.v rtl/psw_reset_sync.v

mutant_proof_read = yosys -q -l $(2).log -p 'read_verilog -sv -lib tests/mutant_proofs/boxes.v; \
  read_slang --top trogon_psw --ignore-timing --ignore-assertions \
  $(addprefix $(1),$(filter-out $(MUTANT_PROOF_CUT_FILES),$(MUTANT_PROOF_RTL))); \
  proc; flatten; memory_map; opt_clean; write_json $(2).json'

mutant_proof_cut = $(MUTANT_PROOF_PYTHON) tests/mutant_proofs/cut_design.py $(1).json $(2) \
  $(addprefix --box ,$(MUTANT_PROOF_BOXES))

# Each mutant has its own file of miter options in tests/mutant_proofs/mutantNUMBER.args: the registers that
# it may change at any time, those that must be equal only while a valid bit of the frozen lane is high, and
# invariants of the frozen design that tie each stage of the result tag pipe to the same stage of the lane.
# Mutant 93 adds monitors of the frozen row buffer and compares the crossbar and lane registers only while a
# valid lane reads slot 0. Its invariants also cover the lane positions, busy and the final beat (run r34).

.PHONY: mutant-proofs mutant-proof-fails
# The steps of each proof are kept, so that a failed proof can be read and redone from its miter.
.PRECIOUS: $(MUTANT_PROOF_DIR)/gold/cut.json $(MUTANT_PROOF_DIR)/m%/src/mutant.txt $(MUTANT_PROOF_DIR)/m%/cut.json \
  $(MUTANT_PROOF_DIR)/m%/induction.json $(MUTANT_PROOF_DIR)/m%/status

mutant-proofs: $(foreach number,$(MUTANT_PROOF_NUMBERS),$(MUTANT_PROOF_DIR)/m$(number)/proved)
	@echo "mutant proofs: $(MUTANT_PROOF_NUMBERS) proved equal to the frozen RTL"

mutant-proof-fails: $(foreach number,$(MUTANT_PROOF_KILLED),$(MUTANT_PROOF_DIR)/m$(number)/refuted)
	@echo "mutant proofs: $(MUTANT_PROOF_KILLED) refuted, as it must be"

# FROZEN RTL
$(MUTANT_PROOF_DIR)/gold/cut.json: $(MUTANT_PROOF_RTL) tests/mutant_proofs/boxes.v tests/mutant_proofs/cut_design.py
	@mkdir -p $(@D)
	$(call mutant_proof_read,,$(@D)/read)
	$(call mutant_proof_cut,$(@D)/read,$@)

# MUTATED RTL
$(MUTANT_PROOF_DIR)/m%/src/mutant.txt: $(MUTANT_PROOF_RTL) tests/mutant_proofs/mutate.py
	rm -rf $(@D)
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/mutate.py $* $(@D)

$(MUTANT_PROOF_DIR)/m%/cut.json: $(MUTANT_PROOF_DIR)/m%/src/mutant.txt tests/mutant_proofs/boxes.v \
    tests/mutant_proofs/cut_design.py
	$(call mutant_proof_read,$(@D)/src/,$(@D)/read)
	$(call mutant_proof_cut,$(@D)/read,$@)

# MITER
# Inputs of the same name are shared, and every output and box input is asserted equal. A register that must
# stay equal is kept once, for both designs, and its two next states are asserted equal instead, which holds
# it equal by induction. k-induction of at most ten cycles proves the assertions.
$(MUTANT_PROOF_DIR)/m%/induction.json: $(MUTANT_PROOF_DIR)/gold/cut.json $(MUTANT_PROOF_DIR)/m%/cut.json \
    tests/mutant_proofs/build_miter.py tests/mutant_proofs/mutant%.args
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/build_miter.py $(MUTANT_PROOF_DIR)/gold/cut.json \
	  $(@D)/cut.json $@ --share @tests/mutant_proofs/mutant$*.args

# PROOF
# Only a PASS of both the base case and the induction step counts. A counterexample, a failed induction
# step or a time-out fails the rule. The make shell stops at a failing command, so the exit status is caught.
$(MUTANT_PROOF_DIR)/m%/status: $(MUTANT_PROOF_DIR)/m%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/induction
	cp tests/mutant_proofs/induction.sby $(@D)/induction.sby
	cd $(@D) && status=0 && timeout $(MUTANT_PROOF_SECONDS) sby -f induction.sby > induction.log 2>&1 \
	  || status=$$?; echo "sby exit $$status" >> induction.log
	grep -h "DONE\|sby exit" $(@D)/induction.log > $@

$(MUTANT_PROOF_DIR)/m%/proved: $(MUTANT_PROOF_DIR)/m%/status
	@if grep -q "DONE (PASS" $<; then \
	  cp $< $@; cat $(@D)/src/mutant.txt $@; \
	else \
	  rm -f $@; cat $(@D)/src/mutant.txt $<; echo "mutant $*: not proved"; exit 1; \
	fi

# The killed mutant must give a counterexample in a bounded run from the same start, which also shows that
# the miter can see a difference at all.
MUTANT_PROOF_BMC_DEPTH ?= 48

$(MUTANT_PROOF_DIR)/m%/refuted: $(MUTANT_PROOF_DIR)/m%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/bmc $@
	sed -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth $(MUTANT_PROOF_BMC_DEPTH)/' \
	  tests/mutant_proofs/induction.sby > $(@D)/bmc.sby
	cd $(@D) && status=0 && timeout $(MUTANT_PROOF_SECONDS) sby -f bmc.sby > bmc.log 2>&1 || status=$$?; \
	  echo "sby exit $$status" >> bmc.log
	@if grep -q "DONE (FAIL" $(@D)/bmc.log; then \
	  grep -h "failed assertion\|DONE" $(@D)/bmc.log > $@; cat $(@D)/src/mutant.txt $@; \
	else \
	  tail -3 $(@D)/bmc.log; echo "mutant $*: no counterexample"; exit 1; \
	fi

# MUTANT 93
# Its miter is proved by k-induction of three cycles, which takes 30 to 40 minutes, so it stays out of the
# sign-off list. The wrong variant 93s must give a counterexample with the same options and must not prove.
MUTANT_PROOF_DEPTH_93 ?= 3

.PHONY: mutant-proof-93 mutant-proof-93-fails

mutant-proof-93: $(MUTANT_PROOF_DIR)/m93/proved
	@echo "mutant proofs: 93 proved equal to the frozen RTL"

mutant-proof-93-fails: $(MUTANT_PROOF_DIR)/m93s/refuted $(MUTANT_PROOF_DIR)/m93s/unproved
	@echo "mutant proofs: 93s refuted and not proved, as it must be"

$(MUTANT_PROOF_DIR)/m93s/induction.json: $(MUTANT_PROOF_DIR)/gold/cut.json $(MUTANT_PROOF_DIR)/m93s/cut.json \
    tests/mutant_proofs/build_miter.py tests/mutant_proofs/mutant93.args
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/build_miter.py $(MUTANT_PROOF_DIR)/gold/cut.json \
	  $(@D)/cut.json $@ --share @tests/mutant_proofs/mutant93.args

$(MUTANT_PROOF_DIR)/m93/status $(MUTANT_PROOF_DIR)/m93s/status: $(MUTANT_PROOF_DIR)/%/status: \
    $(MUTANT_PROOF_DIR)/%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/induction
	sed 's/^depth .*/depth $(MUTANT_PROOF_DEPTH_93)/' tests/mutant_proofs/induction.sby > $(@D)/induction.sby
	cd $(@D) && status=0 && start=$$(date +%s) && timeout $(MUTANT_PROOF_SECONDS) sby -f induction.sby > induction.log 2>&1 \
	  || status=$$?; echo "sby exit $$status after $$(( $$(date +%s) - start )) s" >> induction.log
	grep -h "DONE\|sby exit" $(@D)/induction.log > $@

$(MUTANT_PROOF_DIR)/m93s/unproved: $(MUTANT_PROOF_DIR)/m93s/status
	@if grep -q "DONE (PASS" $<; then \
	  rm -f $@; cat $(@D)/src/mutant.txt $<; echo "mutant 93s: proved, so the proof of 93 cannot be trusted"; exit 1; \
	elif ! grep -q "DONE (FAIL\|DONE (UNKNOWN" $<; then \
	  rm -f $@; cat $<; echo "mutant 93s: the proof did not run to its end"; exit 1; \
	else \
	  cp $< $@; cat $(@D)/src/mutant.txt $@; \
	fi
