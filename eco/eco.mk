# RELEASE 1.1 SOURCES
# The 1.1 RTL, model and testbench are the frozen 1.0 files with the patches of eco/ applied, in a copy under
# build/. The copy is remade whenever a patch or a copied file changes. design_1_1.json names the copy's files
# from the project's root.
ECO_SOURCE := build/release_1_1
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_COPIED_FILES := $(shell find rtl model tb -type f -not -name '*.pyc') design.json tests/cases/gen_cases.py

.PHONY: release-1.1-source
release-1.1-source: $(ECO_SOURCE)/design_1_1.json

$(ECO_SOURCE)/design_1_1.json: $(call stamp,$(wildcard $(ECO_PATCHES)) $(ECO_COPIED_FILES) eco/design_json.py)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests/cases
	cp -r rtl model tb design.json $(ECO_SOURCE)/
	cp tests/cases/gen_cases.py $(ECO_SOURCE)/tests/cases/
	for patch in $(wildcard $(ECO_PATCHES)); do patch -p1 -s -d $(ECO_SOURCE) < $$patch; done
	python3 $(ECO_SOURCE)/tests/cases/gen_cases.py > $(ECO_SOURCE)/tests/cases/summary.txt
	python3 eco/design_json.py $(ECO_SOURCE) > $@.tmp
	mv $@.tmp $@

# RELEASE 1.1 SYNTHESIS
# The patched RTL is synthesized with the 1.0 script, so that every register keeps its 1.0 name and the
# ECO can take the new logic from this netlist.
ECO_RESULTS := build/trogon_psw_1_1
RELEASE_1_0 := build/$(DESIGN)
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

# The rules below build the 1.1 folder and exist only in the make that runs on the 1.0 folder, never in the
# makes that run the 1.0 rules on the 1.1 folder.
ifeq ($(RESULTS_DIR),$(RELEASE_1_0))

.PHONY: release-1.1-synth
release-1.1-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_RTL_FILES): $(ECO_SOURCE)/design_1_1.json

$(ECO_RESULTS)/1_synth.v: $(call stamp,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk flow/flow.mk $(FUNC_SDC))
	@mkdir -p $(ECO_RESULTS)/logs
	$(call run_synthesis,$(ECO_RESULTS),$(ECO_RTL_FILES)) 2>&1 | tee $(ECO_RESULTS)/logs/1_synth.log

# RELEASE 1.1 ECO
# The patch lists the added registers, the gates of their cones and the changed registers, taken from the
# 1.1 netlist against the 1.0 one. The stage applies it to the routed 1.0 database.
ECO_START := $(RELEASE_1_0)/6_6_eco.odb
ECO_LEFS = $(SC_LEFS) $(MACRO_LEFS)

$(ECO_RESULTS)/eco_patch.tcl: $(call stamp,$(RELEASE_1_0)/1_synth.v $(ECO_RESULTS)/1_synth.v eco/netlist_patch.py)
	python3 eco/netlist_patch.py $(RELEASE_1_0)/1_synth.v $(ECO_RESULTS)/1_synth.v --lef $(ECO_LEFS) --tcl $@ \
	  | tee $(ECO_RESULTS)/logs/eco_patch.log

$(ECO_RESULTS)/6_6_eco.odb $(ECO_RESULTS)/eco_added.txt &: $(call stamp,$(ECO_START) $(ECO_RESULTS)/eco_patch.tcl eco/saturation_eco.tcl \
    flow/lane_columns.tcl flow/reports.tcl $(SHIFT_SDC) $(LAYOUT_COMMON))
	RESULTS_DIR=$(ECO_RESULTS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl \
	  $(call run_layout,eco/saturation_eco.tcl) 2>&1 | tee $(ECO_RESULTS)/logs/6_6_eco.log

# RELEASE 1.1 FINISH
# Fill, checks, the final database and the GDS come from the 1.0 flow's own scripts, run on the ECO's folder.
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: \
    $(call stamp,$(ECO_RESULTS)/6_6_eco.odb flow/finish.tcl flow/reports.tcl flow/lane_columns.tcl $(SHIFT_SDC) \
    $(LAYOUT_COMMON))
	RESULTS_DIR=$(ECO_RESULTS) $(call run_layout,flow/finish.tcl) 2>&1 | tee $(ECO_RESULTS)/logs/6_final.log

$(ECO_RESULTS)/6_final.gds: $(call stamp,$(ECO_RESULTS)/6_final.def scripts/stream_gds.py flow/flow.mk)
	$(PYTHON_EXE) scripts/stream_gds.py $(ECO_RESULTS)/6_final.def $@ 2>&1 | tee $(ECO_RESULTS)/logs/6_final_gds.log

endif

# RELEASE 1.1 VIEWS AND OWN SCRIPTS
# The 1.0 rules run once more on the ECO's folder. Its final files are given as old, so that make never tries
# to rebuild them by the 1.0 stages.
ECO_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(ECO_RESULTS) STAMPS=$(STAMPS) \
  $(foreach file,1_synth.v 6_6_eco.odb 6_final.odb 6_final.def 6_final.v 6_final.gds,-o $(ECO_RESULTS)/$(file))
ECO_OWN := build/own_checks_1_1

.PHONY: release-1.1 release-1.1-views release-1.1-own release-1.1-clock-report release-1.1-handoff

release-1.1: release-1.1-views

release-1.1-views: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb
	$(ECO_MAKE) views

# The placed and floorplan DEFs are those of 1.0, which the ECO starts from.
release-1.1-own: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) signoff-own OWN=$(ECO_OWN) XPROP_RTL_FILES="$(ECO_RTL_FILES)" \
	  PLACED_DEF=$(RELEASE_1_0)/5_place.def FLOORPLAN_DEF=$(RELEASE_1_0)/2_floorplan.def

release-1.1-clock-report: $(ECO_RESULTS)/6_final.odb
	$(ECO_MAKE) clock-report

# The 1.1 abstract must be the 1.0 one pin for pin. The comparison must fail on a copy with one pin moved.
ECO_LEF := $(ECO_RESULTS)/views/$(DESIGN).lef

release-1.1-handoff: $(ECO_RESULTS)/6_final.def $(RELEASE_1_0)/views/$(DESIGN).lef
	status=0; \
	$(ECO_MAKE) views-readback || status=1; \
	$(ECO_MAKE) slice-placement-check slice-placement-check-fails SLICES=build/slices_work_1_1 || status=1; \
	python3 eco/compare_abstract.py $(RELEASE_1_0)/views/$(DESIGN).lef $(ECO_LEF) || status=1; \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(PIN ring_out_data\[3\].*?RECT\s+\S+\s+)(\S+)", lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 1), text, count=1, flags=re.S), end="")' \
	  $(ECO_LEF) > $(ECO_RESULTS)/views_pin_moved.lef; \
	! cmp -s $(ECO_LEF) $(ECO_RESULTS)/views_pin_moved.lef || status=1; \
	! python3 eco/compare_abstract.py $(RELEASE_1_0)/views/$(DESIGN).lef $(ECO_RESULTS)/views_pin_moved.lef \
	  > $(ECO_RESULTS)/views_pin_moved.log || status=1; \
	grep -q 'pin ring_out_data\[3\] differs' $(ECO_RESULTS)/views_pin_moved.log || status=1; \
	exit $$status

# RELEASE 1.1 SIGN-OFF
# SIGNOFF_1_1_ARGS passes options to the 1.1 run alone, such as --record, which leaves the 1.0 rows as they are.
.PHONY: signoff-1.1
SIGNOFF_1_1_ARGS ?= $(SIGNOFF_ARGS)

signoff-1.1: release-1.1-views
	status=0; \
	signoff run signoff/trogon_psw_1_1.toml -j 8 $(SIGNOFF_1_1_ARGS) || status=1; \
	$(MAKE) release-1.1-own || status=1; \
	$(MAKE) release-1.1-clock-report || status=1; \
	$(MAKE) release-1.1-handoff || status=1; \
	$(MAKE) release-1.1-mutant-proofs release-1.1-mutant-proof-fails || status=1; \
	exit $$status

# RELEASE 1.1 PICTURE
# The 1.1 layout with the cells that the ECO added drawn over it: make picture-1.1 PICTURE_RUN=rNN
.PHONY: picture-1.1

picture-1.1: doc/layout_1_1.png

$(PICTURE_WORK)/release_1_1.scene: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/eco_added.txt scripts/layout_picture.tcl \
    flow/lane_columns.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_SCENE=$@ PICTURE_FANOUT=$(PICTURE_FANOUT) PICTURE_ADDED=$(ECO_RESULTS)/eco_added.txt \
	  openroad -threads 4 -no_init -no_splash -exit scripts/layout_picture.tcl > $(PICTURE_WORK)/release_1_1.log 2>&1

doc/layout_1_1.png: $(PICTURE_WORK)/release_1_1.scene scripts/layout_picture_draw.py
	@test -n "$(PICTURE_RUN)" || { echo "name the run of the layout: make picture-1.1 PICTURE_RUN=rNN"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture_draw.py $< $@ \
	  --caption "Run $(PICTURE_RUN), release 1.1 layout (6_final of the ECO) drawn by make picture-1.1"

# RELEASE 1.1 MUTANT PROOFS
# The survivors of the 1.1 mutation check are the 1.0 survivors under new numbers, and are proved equal to
# the 1.1 RTL as those were to the 1.0 RTL. Each 1.1 number names the edit of tests/mutant_proofs/mutate.py
# that makes it. The lane flag loads with result_q, so the miter options let it differ while result_q may.
# The ring node is a box, whose event ports are a bit wider in 1.1.
ECO_PROOF_DIR := build/mut_proofs_1_1
ECO_PROOF_MUTANTS := 19:17 99:99 102:101
ECO_PROOF_KILLED := 3:3
eco_proof_edit = $(word 2,$(subst :, ,$(filter $(1):%,$(ECO_PROOF_MUTANTS) $(ECO_PROOF_KILLED))))
ECO_PROOF_NUMBERS := $(foreach entry,$(ECO_PROOF_MUTANTS),$(firstword $(subst :, ,$(entry))))
ECO_PROOF_RTL = $(filter-out $(MUTANT_PROOF_CUT_FILES),$(RTL_FILES))

eco_proof_read = yosys -q -l $(2).log -p 'read_verilog -sv -lib $(ECO_PROOF_DIR)/boxes.v; \
  read_slang --top trogon_psw --ignore-timing --ignore-assertions $(addprefix $(1),$(ECO_PROOF_RTL)); \
  proc; flatten; memory_map; opt_clean; write_json $(2).json'

.PHONY: release-1.1-mutant-proofs release-1.1-mutant-proof-fails
.PRECIOUS: $(ECO_PROOF_DIR)/gold/cut.json $(ECO_PROOF_DIR)/m%/src/mutant.txt $(ECO_PROOF_DIR)/m%/cut.json \
  $(ECO_PROOF_DIR)/m%/induction.json $(ECO_PROOF_DIR)/m%/status

release-1.1-mutant-proofs: $(foreach number,$(ECO_PROOF_NUMBERS),$(ECO_PROOF_DIR)/m$(number)/proved)
	@echo "1.1 mutant proofs: $(ECO_PROOF_NUMBERS) proved equal to the 1.1 RTL"

release-1.1-mutant-proof-fails: $(foreach entry,$(ECO_PROOF_KILLED),$(ECO_PROOF_DIR)/m$(firstword $(subst :, ,$(entry)))/refuted)
	@echo "1.1 mutant proofs: $(foreach entry,$(ECO_PROOF_KILLED),$(firstword $(subst :, ,$(entry)))) refuted, as it must be"

$(ECO_PROOF_DIR)/boxes.v: tests/mutant_proofs/boxes.v
	@mkdir -p $(@D)
	sed -E 's/\[1:0\]( +event_(req|ack))/[2:0]\1/' $< > $@
	test $$(grep -c '\[2:0\] *event_' $@) -eq 2

$(ECO_PROOF_DIR)/gold/cut.json: $(ECO_SOURCE)/design_1_1.json $(ECO_PROOF_DIR)/boxes.v tests/mutant_proofs/cut_design.py
	@mkdir -p $(@D)
	$(call eco_proof_read,$(ECO_SOURCE)/,$(@D)/read)
	$(call mutant_proof_cut,$(@D)/read,$@)

$(ECO_PROOF_DIR)/m%/src/mutant.txt: $(ECO_SOURCE)/design_1_1.json tests/mutant_proofs/mutate.py
	rm -rf $(@D)
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/mutate.py $(call eco_proof_edit,$*) $(@D) --root $(ECO_SOURCE)
	sed -i 's/^/1.1 mutant $* is /' $@

$(ECO_PROOF_DIR)/m%/cut.json: $(ECO_PROOF_DIR)/m%/src/mutant.txt $(ECO_PROOF_DIR)/boxes.v tests/mutant_proofs/cut_design.py
	$(call eco_proof_read,$(@D)/src/,$(@D)/read)
	$(call mutant_proof_cut,$(@D)/read,$@)

$(ECO_PROOF_DIR)/m%/share.args: $(wildcard tests/mutant_proofs/mutant*.args)
	@mkdir -p $(@D)
	sed -E 's/\\\.result_q\$$=/\\.(result_q|result_saturated)$$=/' \
	  tests/mutant_proofs/mutant$(call eco_proof_edit,$*).args > $@
	grep -q 'result_saturated' $@

$(ECO_PROOF_DIR)/m%/induction.json: $(ECO_PROOF_DIR)/gold/cut.json $(ECO_PROOF_DIR)/m%/cut.json \
    tests/mutant_proofs/build_miter.py $(ECO_PROOF_DIR)/m%/share.args
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/build_miter.py $(ECO_PROOF_DIR)/gold/cut.json \
	  $(@D)/cut.json $@ --share @$(@D)/share.args

$(ECO_PROOF_DIR)/m%/status: $(ECO_PROOF_DIR)/m%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/induction
	cp tests/mutant_proofs/induction.sby $(@D)/induction.sby
	cd $(@D) && status=0 && timeout $(MUTANT_PROOF_SECONDS) sby -f induction.sby > induction.log 2>&1 \
	  || status=$$?; echo "sby exit $$status" >> induction.log
	grep -h "DONE\|sby exit" $(@D)/induction.log > $@

$(ECO_PROOF_DIR)/m%/proved: $(ECO_PROOF_DIR)/m%/status
	@if grep -q "DONE (PASS" $<; then \
	  cp $< $@; cat $(@D)/src/mutant.txt $@; \
	else \
	  rm -f $@; cat $(@D)/src/mutant.txt $<; echo "1.1 mutant $*: not proved"; exit 1; \
	fi

$(ECO_PROOF_DIR)/m%/refuted: $(ECO_PROOF_DIR)/m%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/bmc $@
	sed -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth $(MUTANT_PROOF_BMC_DEPTH)/' \
	  tests/mutant_proofs/induction.sby > $(@D)/bmc.sby
	cd $(@D) && status=0 && timeout $(MUTANT_PROOF_SECONDS) sby -f bmc.sby > bmc.log 2>&1 || status=$$?; \
	  echo "sby exit $$status" >> bmc.log
	@if grep -q "DONE (FAIL" $(@D)/bmc.log; then \
	  grep -h "failed assertion\|DONE" $(@D)/bmc.log > $@; cat $(@D)/src/mutant.txt $@; \
	else \
	  tail -3 $(@D)/bmc.log; echo "1.1 mutant $*: no counterexample"; exit 1; \
	fi
