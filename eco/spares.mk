# RELEASE 1.2 SOURCES
# The function and RTL are those of 1.1. The 1.2 bench is the 1.1 bench with the run of eco/tb_1_2.patch,
# in a copy of the 1.1 bench under build/. design_1_2.json names the 1.1 RTL and the 1.2 bench.
SPARE_SOURCE := build/release_1_2
SPARE_PATCHES := eco/tb_1_2.patch

.PHONY: release-1.2-source
release-1.2-source: $(SPARE_SOURCE)/design_1_2.json

$(SPARE_SOURCE)/design_1_2.json: $(ECO_SOURCE)/design_1_1.json $(call stamp,$(SPARE_PATCHES) eco/bench_json.py)
	rm -rf $(SPARE_SOURCE)
	mkdir -p $(SPARE_SOURCE)
	cp -r $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json $(SPARE_SOURCE)/
	for patch in $(SPARE_PATCHES); do patch -p1 -s -d $(SPARE_SOURCE) < $$patch; done
	python3 eco/bench_json.py $< $(SPARE_SOURCE) > $@.tmp
	mv $@.tmp $@

# STROBE PHASE OF THE 1.2 BENCH
# The phase that ends each core_reset run of the 1.2 bench must pass on the 1.1 RTL and fail on a copy with
# the reset request of the sequencer's strobe register stuck at 1, the survivor of the second mutation draw.
STROBE_WORK := build/strobe_phase_1_2
STROBE_BENCH = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SPARE_SOURCE)/tb/fakeram_256x64.v
STROBE_TESTBENCH = $(addprefix $(SPARE_SOURCE)/tb/,psw_tb_reference.sv trogon_psw_tb.sv)
STROBE_MUTANT_FILES = $(addprefix $(STROBE_WORK)/mutant/,$(notdir $(RTL_FILES)))

.PHONY: release-1.2-strobe-phase

release-1.2-strobe-phase: $(SPARE_SOURCE)/design_1_2.json
	rm -rf $(STROBE_WORK)
	mkdir -p $(STROBE_WORK)/mutant
	cp $(ECO_RTL_FILES) $(STROBE_WORK)/mutant/
	python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); \
	  edited = text.replace("strobe <= cmd_strobe & ~reset_request & ~core_reset;", "strobe <= cmd_strobe & 1'"'"'b1 & ~core_reset;"); \
	  assert edited != text; open(path, "w").write(edited)' $(STROBE_WORK)/mutant/psw_sequencer.v
	printf '%s\n' $(STROBE_BENCH) $(ECO_RTL_FILES) $(STROBE_TESTBENCH) > $(STROBE_WORK)/rtl.f
	printf '%s\n' $(STROBE_BENCH) $(STROBE_MUTANT_FILES) $(STROBE_TESTBENCH) > $(STROBE_WORK)/mutant.f
	$(call run_sim,$(STROBE_WORK)/rtl.f,trogon_psw_tb) +test=reset_strobe +seed=1 > $(STROBE_WORK)/rtl.log 2>&1 || true
	grep -h '^BENCH' $(STROBE_WORK)/rtl.log
	grep -q '^BENCH PASS' $(STROBE_WORK)/rtl.log
	! $(call run_sim,$(STROBE_WORK)/mutant.f,trogon_psw_tb) +test=reset_strobe +seed=1 > $(STROBE_WORK)/mutant.log 2>&1
	grep -h '^BENCH' $(STROBE_WORK)/mutant.log
	grep -q '^BENCH FAIL' $(STROBE_WORK)/mutant.log

# RELEASE 1.2 ECO
# Spare islands are added to the routed 1.1 database before its fill. The rules exist only in the make that
# runs on the 1.0 folder, as those of 1.1 do.
SPARE_RESULTS := build/trogon_psw_1_2
SPARE_START := $(ECO_RESULTS)/6_6_eco.odb

ifeq ($(RESULTS_DIR),$(RELEASE_1_0))

# The netlist of the function is that of 1.1.
$(SPARE_RESULTS)/1_synth.v: $(ECO_RESULTS)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

$(SPARE_RESULTS)/6_6_eco.odb $(SPARE_RESULTS)/eco_added.txt $(SPARE_RESULTS)/spare_islands.txt &: \
    $(call stamp,$(SPARE_START) eco/spare_eco.tcl eco/spare_settings.tcl flow/lane_columns.tcl flow/reports.tcl \
    $(SHIFT_SDC) $(LAYOUT_COMMON))
	@mkdir -p $(SPARE_RESULTS)/logs
	RESULTS_DIR=$(SPARE_RESULTS) SPARE_START=$(SPARE_START) \
	  $(call run_layout,eco/spare_eco.tcl) 2>&1 | tee $(SPARE_RESULTS)/logs/6_6_eco.log

$(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.v &: \
    $(call stamp,$(SPARE_RESULTS)/6_6_eco.odb flow/finish.tcl flow/reports.tcl flow/lane_columns.tcl $(SHIFT_SDC) \
    $(LAYOUT_COMMON))
	RESULTS_DIR=$(SPARE_RESULTS) $(call run_layout,flow/finish.tcl) 2>&1 | tee $(SPARE_RESULTS)/logs/6_final.log

$(SPARE_RESULTS)/6_final.gds: $(call stamp,$(SPARE_RESULTS)/6_final.def scripts/stream_gds.py flow/flow.mk)
	$(PYTHON_EXE) scripts/stream_gds.py $(SPARE_RESULTS)/6_final.def $@ 2>&1 | tee $(SPARE_RESULTS)/logs/6_final_gds.log

endif

# RELEASE 1.2 VIEWS AND OWN SCRIPTS
# The 1.0 rules run on the 1.2 folder, with the final files given as old. The views count the port budgets
# from the registers that 1.0's views named, and the spare list joins them.
SPARE_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(SPARE_RESULTS) STAMPS=$(STAMPS) \
  $(foreach file,1_synth.v 6_6_eco.odb 6_final.odb 6_final.def 6_final.v 6_final.gds,-o $(SPARE_RESULTS)/$(file))
SPARE_OWN := build/own_checks_1_2
SPARE_LEF := $(SPARE_RESULTS)/views/$(DESIGN).lef

.PHONY: release-1.2 release-1.2-views release-1.2-own release-1.2-clock-report release-1.2-handoff

release-1.2: release-1.2-views

release-1.2-views: $(SPARE_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/1_synth.v
	$(SPARE_MAKE) views VIEW_REFERENCES=eco/view_references.tcl
	$(SPARE_MAKE) spare-list SPARE_DB=$(SPARE_RESULTS)/6_final.odb SPARE_LIST=$(SPARE_RESULTS)/views/$(DESIGN)_spares.txt

release-1.2-own: $(SPARE_RESULTS)/6_final.def
	status=0; \
	$(SPARE_MAKE) signoff-own OWN=$(SPARE_OWN) XPROP_RTL_FILES="$(ECO_RTL_FILES)" \
	  PLACED_DEF=$(RELEASE_1_0)/5_place.def FLOORPLAN_DEF=$(RELEASE_1_0)/2_floorplan.def || status=1; \
	$(SPARE_MAKE) spare-check spare-check-fails SPARE_DB=$(SPARE_RESULTS)/6_final.odb || status=1; \
	exit $$status

release-1.2-clock-report: $(SPARE_RESULTS)/6_final.odb
	$(SPARE_MAKE) clock-report

release-1.2-handoff: $(SPARE_RESULTS)/6_final.def $(RELEASE_1_0)/views/$(DESIGN).lef
	status=0; \
	$(SPARE_MAKE) views-readback VIEW_REFERENCES=eco/view_references.tcl || status=1; \
	$(SPARE_MAKE) slice-placement-check slice-placement-check-fails SLICES=build/slices_work_1_2 || status=1; \
	python3 eco/compare_abstract.py $(RELEASE_1_0)/views/$(DESIGN).lef $(SPARE_LEF) || status=1; \
	exit $$status

# RELEASE 1.2 EQUIVALENCE
# The netlist of 1.2 is proved equal to the 1.1 RTL by the equivalence rule of the 1.0 flow, with the 1.1
# synthesis stages as hints. It stands in for the sign-off's equivalence, which leaves the spare flip-flops
# on gated leaves undecided.
SPARE_EQUIV_NETLIST ?= $(SPARE_RESULTS)/6_final.v
SPARE_EQUIV_DIR ?= $(realpath build)/eqcheck_1_2

.PHONY: release-1.2-equivalence
release-1.2-equivalence: $(SPARE_EQUIV_NETLIST) $(ECO_SOURCE)/design_1_1.json
	$(MAKE) --no-print-directory equivalence RESULTS_DIR=$(ECO_RESULTS) STAMPS=$(STAMPS) \
	  EQUIV_NETLIST=$(SPARE_EQUIV_NETLIST) EQUIV_DIR=$(SPARE_EQUIV_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  -o $(ECO_RESULTS)/1_synth.v -o $(SPARE_EQUIV_NETLIST) > $(SPARE_EQUIV_DIR).log 2>&1 \
	  || { tail -3 $(SPARE_EQUIV_DIR).log; exit 1; }
	grep -h 'Verdict' $(SPARE_EQUIV_DIR).log

# RELEASE 1.2 SIGN-OFF
# The RTL is that of 1.1, so its mutant proofs serve 1.2.
.PHONY: signoff-1.2
SIGNOFF_1_2_ARGS ?= $(SIGNOFF_ARGS)

# The frozen check compares with the routed 1.1 DEF, which the 1.2 ECO itself does not need.
signoff-1.2: release-1.2-views $(SPARE_SOURCE)/design_1_2.json $(ECO_RESULTS)/6_final.def
	status=0; \
	signoff run signoff/trogon_psw_1_2.toml -j 8 $(SIGNOFF_1_2_ARGS) || status=1; \
	$(MAKE) release-1.2-own || status=1; \
	$(MAKE) release-1.2-clock-report || status=1; \
	$(MAKE) release-1.2-handoff || status=1; \
	$(MAKE) release-1.2-equivalence || status=1; \
	$(MAKE) release-1.1-mutant-proofs release-1.1-mutant-proof-fails || status=1; \
	exit $$status

# RELEASE 1.2 PICTURE
# The 1.2 layout with the spare islands drawn over it: make picture-1.2 PICTURE_RUN=rNN
.PHONY: picture-1.2

picture-1.2: doc/layout_1_2.png

$(PICTURE_WORK)/release_1_2.scene: $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/eco_added.txt scripts/layout_picture.tcl \
    flow/lane_columns.tcl
	@mkdir -p $(@D)
	grep '^spare_' $(SPARE_RESULTS)/eco_added.txt > $(PICTURE_WORK)/release_1_2_spares.txt
	PICTURE_DEF=$< PICTURE_SCENE=$@ PICTURE_FANOUT=$(PICTURE_FANOUT) PICTURE_ADDED=$(PICTURE_WORK)/release_1_2_spares.txt \
	  openroad -threads 4 -no_init -no_splash -exit scripts/layout_picture.tcl > $(PICTURE_WORK)/release_1_2.log 2>&1

doc/layout_1_2.png: $(PICTURE_WORK)/release_1_2.scene scripts/layout_picture_draw.py
	@test -n "$(PICTURE_RUN)" || { echo "name the run of the layout: make picture-1.2 PICTURE_RUN=rNN"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture_draw.py $< $@ \
	  --caption "Run $(PICTURE_RUN), release 1.2 layout (6_final of the spare ECO), spare cells in black, drawn by make picture-1.2"
