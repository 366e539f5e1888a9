include tools/step2_equivalence.mk

# PROOF OF STEP 2
# The recovered RTL (rtl_2_0/ as design_2_0.json lists it) must equal the baseline RTL of 56539e3
# (tests/release_2_0_proof/baseline/) at the block's outputs on every cycle. The equivalence checker decides what
# it can with clock gates read as enables, and the points it leaves are compared with those the plan expects to
# differ. A miter of the two designs then proves every output equal, bounded and by induction.
STEP2_WORK ?= build/proof_2_0
STEP2_SOURCE ?= rtl_2_0
STEP2_FILES := tests/release_2_0_proof
STEP2_BASELINE := $(STEP2_FILES)/baseline
STEP2_NAMES := $(notdir $(shell python3 -c \
  'import json; print(" ".join(json.load(open("design_2_0.json"))["files"]))' 2>/dev/null))
STEP2_SPOIL_LIST ?= $(STEP2_FILES)/spoils.txt
STEP2_SPOILS := $(shell awk '!/^\#/ && NF {print $$1}' $(STEP2_SPOIL_LIST) 2>/dev/null)
STEP2_RECOVERED := $(STEP2_WORK)/recovered
STEP2_RECOVERED_RTL := $(addprefix $(STEP2_RECOVERED)/rtl/,$(STEP2_NAMES))

.PHONY: release-2.0-step2-proof release-2.0-step2-proof-fails
.NOTPARALLEL: release-2.0-step2-proof release-2.0-step2-proof-fails
.PRECIOUS: $(STEP2_WORK)/%/cut.json $(STEP2_WORK)/%/miter.json

release-2.0-step2-proof: $(STEP2_RECOVERED)/points.checked $(STEP2_RECOVERED)/induction.passed \
    $(STEP2_RECOVERED)/bounded.passed
	@echo "PASS recovered RTL equal to the 2.0 baseline RTL at every output, bounded and by induction"

release-2.0-step2-proof-fails: $(STEP2_WORK)/points_spoiled.failed \
    $(foreach spoil,$(STEP2_SPOILS),$(STEP2_WORK)/spoiled/$(spoil)/refuted)
	@echo "PASS spoiled copies refuted: $(STEP2_SPOILS)"

# RECOVERED RTL
# The proofs read one copy, so a change to the sources during a run reaches neither or both.
$(STEP2_RECOVERED)/rtl/%.v: $(STEP2_SOURCE)/%.v
	@mkdir -p $(@D)
	cp $< $@

$(STEP2_RECOVERED)/rtl/files.txt: $(STEP2_RECOVERED_RTL) design_2_0.json
	@test -n "$(STEP2_NAMES)" || { echo "no RTL files: design_2_0.json is missing or lists none"; exit 1; }
	printf '%s\n' $(STEP2_NAMES) > $@

# SYNTHESIS
$(STEP2_RECOVERED)/synth/1_synth.v: $(STEP2_RECOVERED)/rtl/files.txt tools/synth.tcl tools/tools.mk $(FUNC_SDC)
	rm -rf $(@D)
	mkdir -p $(@D)
	FLOW_THREADS=$(STEP2_EQUIV_THREADS) $(call run_synthesis,$(@D),$(STEP2_RECOVERED_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -5 $(@D)/synth.log; exit 1; }

# EQUIVALENCE
$(STEP2_WORK)/reference/reference.v: $(wildcard $(STEP2_BASELINE)/*.v) tools/step2_equivalence.mk
	$(call step2_reference,$(@D),$(wildcard $(STEP2_BASELINE)/*.v))

$(STEP2_RECOVERED)/as_built/points.txt: $(STEP2_RECOVERED)/synth/1_synth.v $(STEP2_WORK)/reference/reference.v \
    tools/step2_eqcheck.yaml tools/equivalence_points.py
	$(call step2_equivalence,$(@D),$(STEP2_WORK)/reference/reference.v,$<,)

$(STEP2_RECOVERED)/rewired/points.txt: $(STEP2_RECOVERED)/synth/1_synth.v $(STEP2_WORK)/reference/reference.v \
    tools/step2_eqcheck.yaml tools/equivalence_points.py
	$(call step2_equivalence,$(@D),$(STEP2_WORK)/reference/reference.v,$<,rewire)

# Each line of expected_points.txt is a regular expression over the reference's names, levels joined by dots,
# and the label of a group of points that the plan expects to differ. Any other point that differs fails.
$(STEP2_RECOVERED)/points.checked: $(STEP2_RECOVERED)/as_built/points.txt $(STEP2_RECOVERED)/rewired/points.txt \
    $(STEP2_FILES)/expected_points.txt $(STEP2_FILES)/compare_points.py
	rm -f $@
	python3 $(STEP2_FILES)/compare_points.py $(STEP2_FILES)/expected_points.txt --as-built $(word 1,$^) \
	  --rewired $(word 2,$^) | tee $@.log
	mv $@.log $@

# The comparison must fail where the list leaves out the macro clock pins, which the run as built refutes.
$(STEP2_WORK)/points_spoiled.failed: $(STEP2_RECOVERED)/as_built/points.txt $(STEP2_RECOVERED)/rewired/points.txt \
    $(STEP2_FILES)/expected_points.txt $(STEP2_FILES)/compare_points.py
	rm -f $@
	grep -v 'macro clock pins$$' $(STEP2_FILES)/expected_points.txt > $(STEP2_WORK)/expected_spoiled.txt
	! cmp -s $(STEP2_FILES)/expected_points.txt $(STEP2_WORK)/expected_spoiled.txt
	! python3 $(STEP2_FILES)/compare_points.py $(STEP2_WORK)/expected_spoiled.txt --as-built $(word 1,$^) \
	  --rewired $(word 2,$^) > $@.log
	grep '^FAIL' $@.log
	grep -q '^FAIL u_banks\.g_macro\[[0-7]\]\.u_sram\.u_ram\.clk differs in the as built run' $@.log
	mv $@.log $@

# MITER
# Both designs are read with the ring side cut out as boxes, whose outputs both share and whose inputs are
# compared as outputs. The ring side must therefore be the baseline's.
STEP2_BOXED := psw_ring_node.v psw_reset_sync.v psw_revision.v
# Functional mode only, as in the equivalence run. In shift every gate is open and registers load whatever
# their inputs hold, which the scan checks cover.
STEP2_HELD := scan_en=0
STEP2_SECONDS ?= 600
STEP2_BOUNDED_DEPTH ?= 32

# $(1) folder of the RTL, $(2) folder of the results, $(3) names of the files
define step2_read
	@for file in $(STEP2_BOXED); do \
	  cmp -s $(STEP2_BASELINE)/$$file $(1)/$$file || { echo "$(1)/$$file differs from the baseline"; exit 1; }; \
	done
	@mkdir -p $(2)
	yosys -q -l $(2)/read.log -p 'read_slang --top trogon_psw --ignore-timing --ignore-assertions --empty-blackboxes \
	  $(STEP2_FILES)/boxes.v $(addprefix $(1)/,$(filter-out $(STEP2_BOXED),$(3))); \
	  proc; flatten; memory_map; opt_clean; write_json $(2)/read.json'
	python3 $(STEP2_FILES)/prepare_design.py $(2)/read.json $(2)/model.json $(addprefix --hold ,$(STEP2_HELD))
	python3 tests/mutant_proofs/cut_design.py $(2)/model.json $(2)/cut.json --box psw_ring_node --box psw_reset_sync
endef

STEP2_MITER_INPUTS := $(STEP2_FILES)/boxes.v $(STEP2_FILES)/prepare_design.py tests/mutant_proofs/cut_design.py

$(STEP2_WORK)/baseline/cut.json: $(wildcard $(STEP2_BASELINE)/*.v) $(STEP2_MITER_INPUTS)
	$(call step2_read,$(STEP2_BASELINE),$(@D),$(notdir $(wildcard $(STEP2_BASELINE)/*.v)))

$(STEP2_RECOVERED)/cut.json: $(STEP2_RECOVERED)/rtl/files.txt $(STEP2_MITER_INPUTS)
	$(call step2_read,$(STEP2_RECOVERED)/rtl,$(@D),$(STEP2_NAMES))

# miter.args shares every register that must stay equal, compares the write entries only while their entry is
# valid and the skid registers only while skid_valid, and adds invariants of the baseline's write queue, which
# the induction needs and proves as well.
$(STEP2_WORK)/%/miter.json: $(STEP2_WORK)/baseline/cut.json $(STEP2_WORK)/%/cut.json \
    tests/mutant_proofs/build_miter.py $(STEP2_FILES)/miter.args
	python3 tests/mutant_proofs/build_miter.py $< $(STEP2_WORK)/$*/cut.json $@ @$(STEP2_FILES)/miter.args

# PROOFS
# The induction is that of the mutant proofs, from a start of zeros, and the bounded run takes the same miter
# to a greater depth. A failed step, a counterexample or a time-out fails the rule.
# $(1) folder, $(2) name of the run, $(3) edits of the mutant proofs' script
define step2_run
	rm -rf $(1)/$(2) $(1)/$(2).passed
	sed -e 's/^induction\.json$$/miter.json/' -e 's/read_json induction\.json/read_json miter.json/' $(3) \
	  tests/mutant_proofs/induction.sby > $(1)/$(2).sby
	grep -q 'read_json miter.json' $(1)/$(2).sby
	cd $(1) && status=0 && timeout $(STEP2_SECONDS) sby -f $(2).sby > $(2).log 2>&1 || status=$$?; \
	  echo "sby exit $$status" >> $(2).log
endef

step2_bounded_edits = -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth $(STEP2_BOUNDED_DEPTH)/' \
  -e 's/^smtbmc yices/abc bmc3/'

$(STEP2_WORK)/%/induction.passed: $(STEP2_WORK)/%/miter.json tests/mutant_proofs/induction.sby
	$(call step2_run,$(@D),induction,)
	@grep -h "summary: engine\|summary: Elapsed clock\|failed assertion\|DONE\|sby exit" $(@D)/induction.log
	@grep -q "DONE (PASS" $(@D)/induction.log || { echo "FAIL $* not proved by induction"; exit 1; }
	grep -h "DONE" $(@D)/induction.log > $@

$(STEP2_WORK)/%/bounded.passed: $(STEP2_WORK)/%/miter.json tests/mutant_proofs/induction.sby
	$(call step2_run,$(@D),bounded,$(step2_bounded_edits))
	grep -q '^abc bmc3' $(@D)/bounded.sby
	@grep -h "summary: engine\|summary: Elapsed clock\|failed assertion\|DONE\|sby exit" $(@D)/bounded.log
	@grep -q "DONE (PASS" $(@D)/bounded.log \
	  || { echo "FAIL $* not shown equal to depth $(STEP2_BOUNDED_DEPTH)"; exit 1; }
	grep -h "DONE" $(@D)/bounded.log > $@

# SPOILED COPIES
# Each line of spoils.txt names a spoil, the file it edits and a Python regular expression with its replacement
# after ' => ', which must match exactly once. A spoil must change an output, so its miter must give a
# counterexample.
$(STEP2_WORK)/spoiled/%/rtl/files.txt: $(STEP2_RECOVERED)/rtl/files.txt $(STEP2_SPOIL_LIST) $(STEP2_FILES)/spoil.py
	python3 $(STEP2_FILES)/spoil.py $(STEP2_SPOIL_LIST) $* $(STEP2_RECOVERED)/rtl $(@D)

$(STEP2_WORK)/spoiled/%/cut.json: $(STEP2_WORK)/spoiled/%/rtl/files.txt $(STEP2_MITER_INPUTS)
	$(call step2_read,$(STEP2_WORK)/spoiled/$*/rtl,$(@D),$(STEP2_NAMES))

$(STEP2_WORK)/spoiled/%/refuted: $(STEP2_WORK)/spoiled/%/miter.json tests/mutant_proofs/induction.sby
	rm -f $@
	$(call step2_run,$(@D),bounded,$(step2_bounded_edits))
	grep -q '^abc bmc3' $(@D)/bounded.sby
	@grep -h "summary: Elapsed clock\|failed assertion\|counterexample\|DONE\|sby exit" $(@D)/bounded.log
	@grep -q "DONE (FAIL" $(@D)/bounded.log && grep -q "failed assertion" $(@D)/bounded.log \
	  || { echo "FAIL spoil $*: no counterexample within $(STEP2_BOUNDED_DEPTH) cycles"; exit 1; }
	grep -h "failed assertion\|DONE" $(@D)/bounded.log > $@
