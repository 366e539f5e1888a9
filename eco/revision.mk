# RELEASE 1.3 SOURCES
# The 1.3 RTL and bench are the 1.1 sources with the 1.2 bench patch and the 1.3 patches applied, in a copy
# under build/. The model holds the arithmetic alone, which 1.3 does not change. design_1_3.json names the
# copy's files from the project's root.
REVISION_SOURCE := build/release_1_3
REVISION_PATCHES := eco/rtl_1_3.patch eco/tb_1_3.patch

.PHONY: release-1.3-source
release-1.3-source: $(REVISION_SOURCE)/design_1_3.json

$(REVISION_SOURCE)/design_1_3.json: $(ECO_SOURCE)/design_1_1.json $(call stamp,$(SPARE_PATCHES) $(wildcard $(REVISION_PATCHES)) \
    eco/design_json.py)
	rm -rf $(REVISION_SOURCE)
	mkdir -p $(REVISION_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(ECO_SOURCE)/design.json \
	  $(REVISION_SOURCE)/
	for patch in $(SPARE_PATCHES) $(wildcard $(REVISION_PATCHES)); do patch -p1 -s -d $(REVISION_SOURCE) < $$patch; done
	python3 eco/design_json.py $(REVISION_SOURCE) > $@.tmp
	mv $@.tmp $@

# RELEASE 1.3 SYNTHESIS
# The 1.3 RTL is synthesized with the 1.0 script. The netlist is the sign-off's synthesized netlist of 1.3
# and gives the names that the spare flip-flops take.
REVISION_RESULTS := build/trogon_psw_1_3
REVISION_RTL_FILES = $(addprefix $(REVISION_SOURCE)/,$(RTL_FILES))

ifeq ($(RESULTS_DIR),$(RELEASE_1_0))

.PHONY: release-1.3-synth
release-1.3-synth: $(REVISION_RESULTS)/1_synth.v

$(REVISION_RTL_FILES): $(REVISION_SOURCE)/design_1_3.json

$(REVISION_RESULTS)/1_synth.v: $(call stamp,$(REVISION_RTL_FILES) tools/synth.tcl tools/tools.mk flow/flow.mk $(FUNC_SDC))
	@mkdir -p $(REVISION_RESULTS)/logs
	$(call run_synthesis,$(REVISION_RESULTS),$(REVISION_RTL_FILES)) 2>&1 | tee $(REVISION_RESULTS)/logs/1_synth.log

endif

# RELEASE 1.3 ECO
# The fix brings spares of the routed 1.2 database into use in the metal layers alone. The 1.2 database and
# the parasitics extracted from it are copied first, and only the copies are read. The stage writes the final
# database itself, since fill and every cell stay as in 1.2.
REVISION_START := $(SPARE_RESULTS)/6_final.odb
REVISION_SPEF := $(SPARE_RESULTS)/6_final.spef

ifeq ($(RESULTS_DIR),$(RELEASE_1_0))

$(REVISION_RESULTS)/6_final.odb $(REVISION_RESULTS)/6_final.def $(REVISION_RESULTS)/6_final.v \
    $(REVISION_RESULTS)/spares_used.txt &: $(call stamp,$(REVISION_START) $(REVISION_SPEF) \
    $(SPARE_RESULTS)/spare_islands.txt eco/revision_eco.tcl eco/revision_patch.txt eco/spare_settings.tcl \
    flow/lane_columns.tcl flow/reports.tcl $(SHIFT_SDC) $(LAYOUT_COMMON))
	@mkdir -p $(REVISION_RESULTS)/logs
	cp $(REVISION_START) $(REVISION_RESULTS)/6_start.odb
	cp $(REVISION_SPEF) $(REVISION_RESULTS)/6_start.spef
	RESULTS_DIR=$(REVISION_RESULTS) REVISION_START=$(REVISION_RESULTS)/6_start.odb \
	  REVISION_SPEF=$(REVISION_RESULTS)/6_start.spef REVISION_PATCH=eco/revision_patch.txt \
	  SPARE_ISLANDS=$(SPARE_RESULTS)/spare_islands.txt \
	  $(call run_layout,eco/revision_eco.tcl) 2>&1 | tee $(REVISION_RESULTS)/logs/6_final.log

$(REVISION_RESULTS)/6_final.gds: $(call stamp,$(REVISION_RESULTS)/6_final.def scripts/stream_gds.py flow/flow.mk)
	$(PYTHON_EXE) scripts/stream_gds.py $(REVISION_RESULTS)/6_final.def $@ 2>&1 | tee $(REVISION_RESULTS)/logs/6_final_gds.log

endif

# RELEASE 1.3 VIEWS AND OWN SCRIPTS
# The 1.0 rules run on the 1.3 folder, with the final files given as old. The views count the port budgets
# from the registers that 1.0's views named, and the spare list leaves out the spares that the fix used.
REVISION_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(REVISION_RESULTS) STAMPS=$(STAMPS) \
  $(foreach file,1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.gds,-o $(REVISION_RESULTS)/$(file))
REVISION_OWN := build/own_checks_1_3
REVISION_USED := $(REVISION_RESULTS)/spares_used.txt
REVISION_LEF := $(REVISION_RESULTS)/views/$(DESIGN).lef

.PHONY: release-1.3 release-1.3-views release-1.3-own release-1.3-clock-report release-1.3-handoff

release-1.3: release-1.3-views

release-1.3-views: $(REVISION_RESULTS)/6_final.gds $(REVISION_RESULTS)/6_final.odb $(REVISION_RESULTS)/1_synth.v
	$(REVISION_MAKE) spare-list SPARE_DB=$(REVISION_RESULTS)/6_final.odb SPARE_USED=$(REVISION_USED) \
	  SPARE_LIST=$(REVISION_RESULTS)/views/$(DESIGN)_spares.txt SPARE_WORK=build/spares_work_1_3
	$(REVISION_MAKE) views VIEW_REFERENCES=eco/view_references.tcl \
	  VIEW_NOTES_OPTIONS="--references eco/view_references.tcl --spares $(DESIGN)_spares.txt"

release-1.3-own: $(REVISION_RESULTS)/6_final.def
	status=0; \
	$(REVISION_MAKE) signoff-own OWN=$(REVISION_OWN) XPROP_RTL_FILES="$(REVISION_RTL_FILES)" \
	  PLACED_DEF=$(RELEASE_1_0)/5_place.def FLOORPLAN_DEF=$(RELEASE_1_0)/2_floorplan.def || status=1; \
	$(REVISION_MAKE) spare-check spare-check-fails spare-check-used-fails SPARE_DB=$(REVISION_RESULTS)/6_final.odb \
	  SPARE_USED=$(REVISION_USED) SPARE_WORK=build/spares_work_1_3 || status=1; \
	$(MAKE) release-1.3-masks release-1.3-masks-fails || status=1; \
	exit $$status

release-1.3-clock-report: $(REVISION_RESULTS)/6_final.odb
	$(REVISION_MAKE) clock-report

release-1.3-handoff: $(REVISION_RESULTS)/6_final.def $(RELEASE_1_0)/views/$(DESIGN).lef
	status=0; \
	$(REVISION_MAKE) views-readback VIEW_REFERENCES=eco/view_references.tcl || status=1; \
	$(REVISION_MAKE) slice-placement-check slice-placement-check-fails SLICES=build/slices_work_1_3 || status=1; \
	python3 eco/compare_abstract.py $(RELEASE_1_0)/views/$(DESIGN).lef $(REVISION_LEF) || status=1; \
	exit $$status

# MASKS OF 1.3
# Every GDS layer but V1 to M7 must be the same mask in 1.3 as in 1.2, and the comparison must fail with one
# square drawn on M1. The log lists which of V1 to M7 changed.
.PHONY: release-1.3-masks release-1.3-masks-fails

release-1.3-masks: $(REVISION_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/compare_masks.py $(SPARE_RESULTS)/6_final.gds $(REVISION_RESULTS)/6_final.gds --list-metal \
	  > $(REVISION_RESULTS)/logs/masks.log 2>&1 || { tail -5 $(REVISION_RESULTS)/logs/masks.log; exit 1; }
	grep -E '^(metal |PASS masks|FAIL masks)' $(REVISION_RESULTS)/logs/masks.log

release-1.3-masks-fails: $(REVISION_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.gds
	! $(PYTHON_EXE) scripts/compare_masks.py $(SPARE_RESULTS)/6_final.gds $(REVISION_RESULTS)/6_final.gds \
	  --spoil 19/0 > $(REVISION_RESULTS)/logs/masks_spoiled.log 2>&1
	grep -E '^FAIL masks' $(REVISION_RESULTS)/logs/masks_spoiled.log
	grep -q '^  19/0: ' $(REVISION_RESULTS)/logs/masks_spoiled.log

# RELEASE 1.3 EQUIVALENCE
# The netlist of 1.3 is proved equal to the 1.3 RTL, with the 1.3 synthesis stages as hints. It stands in for
# the sign-off's equivalence, which leaves the unused spare flip-flops on gated leaves undecided.
REVISION_EQUIV_NETLIST ?= $(REVISION_RESULTS)/6_final.v
REVISION_EQUIV_DIR ?= $(realpath build)/eqcheck_1_3

.PHONY: release-1.3-equivalence
release-1.3-equivalence: $(REVISION_EQUIV_NETLIST) $(REVISION_SOURCE)/design_1_3.json $(REVISION_RESULTS)/1_synth.v
	$(MAKE) --no-print-directory equivalence RESULTS_DIR=$(REVISION_RESULTS) STAMPS=$(STAMPS) \
	  EQUIV_NETLIST=$(REVISION_EQUIV_NETLIST) EQUIV_DIR=$(REVISION_EQUIV_DIR) RTL_FILES="$(REVISION_RTL_FILES)" \
	  -o $(REVISION_RESULTS)/1_synth.v -o $(REVISION_EQUIV_NETLIST) > $(REVISION_EQUIV_DIR).log 2>&1 \
	  || { tail -3 $(REVISION_EQUIV_DIR).log; exit 1; }
	grep -h 'Verdict' $(REVISION_EQUIV_DIR).log

# RELEASE 1.3 SIGN-OFF
.PHONY: signoff-1.3
SIGNOFF_1_3_ARGS ?= $(SIGNOFF_ARGS)

# The frozen check compares with the routed 1.2 DEF.
signoff-1.3: release-1.3-views $(REVISION_SOURCE)/design_1_3.json $(SPARE_RESULTS)/6_final.def
	status=0; \
	signoff run signoff/trogon_psw_1_3.toml -j 8 $(SIGNOFF_1_3_ARGS) || status=1; \
	$(MAKE) release-1.3-own || status=1; \
	$(MAKE) release-1.3-clock-report || status=1; \
	$(MAKE) release-1.3-handoff || status=1; \
	$(MAKE) release-1.3-equivalence || status=1; \
	$(MAKE) release-1.3-mutant-proofs release-1.3-mutant-proof-fails || status=1; \
	exit $$status

# RELEASE 1.3 PICTURE
# The 1.3 layout with the used spares drawn over it: make picture-1.3 PICTURE_RUN=rNN
.PHONY: picture-1.3

picture-1.3: doc/layout_1_3.png

$(PICTURE_WORK)/release_1_3.scene: $(REVISION_RESULTS)/6_final.def $(REVISION_USED) scripts/layout_picture.tcl \
    flow/lane_columns.tcl
	@mkdir -p $(@D)
	awk '$$1 == "spare" { print $$3 }' $(REVISION_USED) > $(PICTURE_WORK)/release_1_3_used.txt
	PICTURE_DEF=$< PICTURE_SCENE=$@ PICTURE_FANOUT=$(PICTURE_FANOUT) PICTURE_ADDED=$(PICTURE_WORK)/release_1_3_used.txt \
	  openroad -threads 4 -no_init -no_splash -exit scripts/layout_picture.tcl > $(PICTURE_WORK)/release_1_3.log 2>&1

doc/layout_1_3.png: $(PICTURE_WORK)/release_1_3.scene scripts/layout_picture_draw.py
	@test -n "$(PICTURE_RUN)" || { echo "name the run of the layout: make picture-1.3 PICTURE_RUN=rNN"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture_draw.py $< $@ \
	  --added-label "spares used by the fix" \
	  --caption "Run $(PICTURE_RUN), release 1.3 layout (6_final of the metal-only fix), used spares in black, drawn by make picture-1.3"

# RELEASE 1.3 MUTANT PROOFS
# The survivors of the 1.3 mutation check carry the numbers and edits of the 1.1 survivors, in lane logic
# that 1.3 leaves alone, and are proved equal to the 1.3 RTL as those were to the 1.1 RTL. Mutant 93 is
# unproved, as in 1.0 and 1.1. The ring node is a box, whose snapshot is one bit wider in 1.3.
REVISION_PROOF_DIR := build/mut_proofs_1_3
REVISION_PROOF_MUTANTS := 19:17 99:99 102:101
REVISION_PROOF_KILLED := 3:3
revision_proof_edit = $(word 2,$(subst :, ,$(filter $(1):%,$(REVISION_PROOF_MUTANTS) $(REVISION_PROOF_KILLED))))
REVISION_PROOF_NUMBERS := $(foreach entry,$(REVISION_PROOF_MUTANTS),$(firstword $(subst :, ,$(entry))))

revision_proof_read = yosys -q -l $(2).log -p 'read_verilog -sv -lib $(REVISION_PROOF_DIR)/boxes.v; \
  read_slang --top trogon_psw --ignore-timing --ignore-assertions $(addprefix $(1),$(ECO_PROOF_RTL)); \
  proc; flatten; memory_map; opt_clean; write_json $(2).json'

.PHONY: release-1.3-mutant-proofs release-1.3-mutant-proof-fails
.PRECIOUS: $(REVISION_PROOF_DIR)/gold/cut.json $(REVISION_PROOF_DIR)/m%/src/mutant.txt $(REVISION_PROOF_DIR)/m%/cut.json \
  $(REVISION_PROOF_DIR)/m%/induction.json $(REVISION_PROOF_DIR)/m%/status

release-1.3-mutant-proofs: $(foreach number,$(REVISION_PROOF_NUMBERS),$(REVISION_PROOF_DIR)/m$(number)/proved)
	@echo "1.3 mutant proofs: $(REVISION_PROOF_NUMBERS) proved equal to the 1.3 RTL"

release-1.3-mutant-proof-fails: $(foreach entry,$(REVISION_PROOF_KILLED),$(REVISION_PROOF_DIR)/m$(firstword $(subst :, ,$(entry)))/refuted)
	@echo "1.3 mutant proofs: $(foreach entry,$(REVISION_PROOF_KILLED),$(firstword $(subst :, ,$(entry)))) refuted, as it must be"

$(REVISION_PROOF_DIR)/boxes.v: tests/mutant_proofs/boxes.v
	@mkdir -p $(@D)
	sed -E -e 's/\[1:0\]( +event_(req|ack))/[2:0]\1/' -e 's/\[34:0\]( +cfg_snapshot)/[35:0]\1/' $< > $@
	test $$(grep -c '\[2:0\] *event_' $@) -eq 2
	test $$(grep -c '\[35:0\] *cfg_snapshot' $@) -eq 1

$(REVISION_PROOF_DIR)/gold/cut.json: $(REVISION_SOURCE)/design_1_3.json $(REVISION_PROOF_DIR)/boxes.v tests/mutant_proofs/cut_design.py
	@mkdir -p $(@D)
	$(call revision_proof_read,$(REVISION_SOURCE)/,$(@D)/read)
	$(call mutant_proof_cut,$(@D)/read,$@)

$(REVISION_PROOF_DIR)/m%/src/mutant.txt: $(REVISION_SOURCE)/design_1_3.json tests/mutant_proofs/mutate.py
	rm -rf $(@D)
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/mutate.py $(call revision_proof_edit,$*) $(@D) --root $(REVISION_SOURCE)
	sed -i 's/^/1.3 mutant $* is /' $@

$(REVISION_PROOF_DIR)/m%/cut.json: $(REVISION_PROOF_DIR)/m%/src/mutant.txt $(REVISION_PROOF_DIR)/boxes.v tests/mutant_proofs/cut_design.py
	$(call revision_proof_read,$(@D)/src/,$(@D)/read)
	$(call mutant_proof_cut,$(@D)/read,$@)

$(REVISION_PROOF_DIR)/m%/share.args: $(wildcard tests/mutant_proofs/mutant*.args)
	@mkdir -p $(@D)
	sed -E 's/\\\.result_q\$$=/\\.(result_q|result_saturated)$$=/' \
	  tests/mutant_proofs/mutant$(call revision_proof_edit,$*).args > $@
	grep -q 'result_saturated' $@

$(REVISION_PROOF_DIR)/m%/induction.json: $(REVISION_PROOF_DIR)/gold/cut.json $(REVISION_PROOF_DIR)/m%/cut.json \
    tests/mutant_proofs/build_miter.py $(REVISION_PROOF_DIR)/m%/share.args
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/build_miter.py $(REVISION_PROOF_DIR)/gold/cut.json \
	  $(@D)/cut.json $@ --share @$(@D)/share.args

$(REVISION_PROOF_DIR)/m%/status: $(REVISION_PROOF_DIR)/m%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/induction
	cp tests/mutant_proofs/induction.sby $(@D)/induction.sby
	cd $(@D) && status=0 && timeout $(MUTANT_PROOF_SECONDS) sby -f induction.sby > induction.log 2>&1 \
	  || status=$$?; echo "sby exit $$status" >> induction.log
	grep -h "DONE\|sby exit" $(@D)/induction.log > $@

$(REVISION_PROOF_DIR)/m%/proved: $(REVISION_PROOF_DIR)/m%/status
	@if grep -q "DONE (PASS" $<; then \
	  cp $< $@; cat $(@D)/src/mutant.txt $@; \
	else \
	  rm -f $@; cat $(@D)/src/mutant.txt $<; echo "1.3 mutant $*: not proved"; exit 1; \
	fi

$(REVISION_PROOF_DIR)/m%/refuted: $(REVISION_PROOF_DIR)/m%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/bmc $@
	sed -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth $(MUTANT_PROOF_BMC_DEPTH)/' \
	  tests/mutant_proofs/induction.sby > $(@D)/bmc.sby
	cd $(@D) && status=0 && timeout $(MUTANT_PROOF_SECONDS) sby -f bmc.sby > bmc.log 2>&1 || status=$$?; \
	  echo "sby exit $$status" >> bmc.log
	@if grep -q "DONE (FAIL" $(@D)/bmc.log; then \
	  grep -h "failed assertion\|DONE" $(@D)/bmc.log > $@; cat $(@D)/src/mutant.txt $@; \
	else \
	  tail -3 $(@D)/bmc.log; echo "1.3 mutant $*: no counterexample"; exit 1; \
	fi
