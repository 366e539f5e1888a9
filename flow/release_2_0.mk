# RELEASE 2.0
# The 2.0 sources are whole files: rtl_2_0/ (the 1.3 function, REVISION a parameter reading 0x0200),
# model_2_0/ and the bench in tb/release_2_0/, all named by design_2_0.json. The bench reads its cases from
# the folder that make release-1.1-source writes, as the 1.3 bench does. The 2.0 layout is the 1.0 flow with
# the spare islands entering at a netlist stage of their own.
R20_TAG ?= 2_0
R20_RELEASE := $(subst _,.,$(R20_TAG))
R20_DESIGN := design_$(R20_TAG).json
R20_RTL_DIR := rtl_$(R20_TAG)
R20_RESULTS := build/trogon_psw_$(R20_TAG)
# The island table of 2.0 is flow/spare_islands.txt, and a later release's carries its tag. Every 2.x layout
# is placed with the spares on the clocks of the 2.0 table, and the clock tree stage moves those that the
# release's table puts elsewhere (flow/spare_clocks.tcl).
R20_SPARE_ISLANDS := flow/spare_islands$(if $(filter-out 2_0,$(R20_TAG)),_$(R20_TAG)).txt
R20_PLACE_ISLANDS := flow/spare_islands.txt
ifneq ($(R20_SPARE_ISLANDS),$(R20_PLACE_ISLANDS))
export SPARE_CLOCK_TABLE := $(R20_SPARE_ISLANDS)
endif
R20_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R20_DESIGN)"))["files"]))' 2>/dev/null)

ifeq ($(RESULTS_DIR),$(RELEASE_1_0))

# SYNTHESIS
# The 1.0 script, into a folder of its own; the netlist with the spares is the flow's 1_synth.v.
.PHONY: release-2.0-synth
release-2.0-synth: $(R20_RESULTS)/synth/1_synth.v

$(R20_RESULTS)/synth/1_synth.v: $(call stamp,$(R20_RTL_FILES) tools/synth.tcl tools/tools.mk flow/flow.mk $(FUNC_SDC))
	@test -n "$(R20_RTL_FILES)" || { echo "no RTL files: $(R20_DESIGN) is missing or lists none"; exit 1; }
	@mkdir -p $(R20_RESULTS)/synth/logs
	$(call run_synthesis,$(R20_RESULTS)/synth,$(R20_RTL_FILES)) 2>&1 | tee $(R20_RESULTS)/synth/logs/1_synth.log

# SPARE NETLIST
# The spare islands enter the synthesized netlist as cells of their own, each flip-flop on the clock that the
# table gives its island. This netlist is the synthesized netlist of sign-off, so equivalence meets every
# spare in both designs.
$(R20_RESULTS)/1_synth.v: $(call stamp,$(R20_RESULTS)/synth/1_synth.v flow/spare_netlist.py $(R20_SPARE_ISLANDS))
	python3 flow/spare_netlist.py $(R20_RESULTS)/synth/1_synth.v $(R20_SPARE_ISLANDS) -o $@.tmp \
	  | tee $(R20_RESULTS)/synth/logs/spare_netlist.log
	mv $@.tmp $@

# LAYOUT STAGES
# The 1.0 stage scripts, with the rules written out for the 2.0 folders. Floorplan, scan swap and power grid
# run in a folder of their own, so that the spares can be placed between the power grid and the first
# placement. $(1) folder, $(2) targets, $(3) script, $(4) other inputs, $(5) log
R20_FRONT := $(R20_RESULTS)/front

define r20_stage
$(2) &: $$(call stamp,$(4) $(3) $$(LAYOUT_COMMON))
	@mkdir -p $(1)/logs
	RESULTS_DIR=$(1) $$(call run_layout,$(3)) 2>&1 | tee $(1)/logs/$(5).log
endef

$(R20_FRONT)/1_synth.v: $(call stamp,$(R20_RESULTS)/synth/1_synth.v flow/spare_netlist.py $(R20_PLACE_ISLANDS))
	@mkdir -p $(R20_FRONT)/logs
	python3 flow/spare_netlist.py $(R20_RESULTS)/synth/1_synth.v $(R20_PLACE_ISLANDS) -o $@.tmp \
	  | tee $(R20_FRONT)/logs/spare_netlist.log
	mv $@.tmp $@

$(eval $(call r20_stage,$(R20_FRONT),$(R20_FRONT)/2_1_floorplan.odb,flow/floorplan.tcl,$(R20_FRONT)/1_synth.v,2_1_floorplan))
$(eval $(call r20_stage,$(R20_FRONT),$(R20_FRONT)/2_floorplan.odb $(R20_FRONT)/2_floorplan.def,flow/scan_swap.tcl,\
  $(R20_FRONT)/2_1_floorplan.odb,2_floorplan))
$(eval $(call r20_stage,$(R20_FRONT),$(R20_FRONT)/3_pdn.odb,flow/pdn.tcl,$(R20_FRONT)/2_floorplan.odb,3_pdn))

# SPARE PLACEMENT
# Each island's cells are placed at its point and fixed, before any other cell is placed.
$(R20_RESULTS)/3_pdn.odb: $(call stamp,$(R20_FRONT)/3_pdn.odb flow/spare_place.tcl $(R20_PLACE_ISLANDS) \
    $(LAYOUT_COMMON))
	@mkdir -p $(R20_RESULTS)/logs $(R20_RESULTS)/reports
	RESULTS_DIR=$(R20_RESULTS) SPARE_FRONT=$(R20_FRONT)/3_pdn.odb SPARE_ISLANDS=$(R20_PLACE_ISLANDS) \
	  $(call run_layout,flow/spare_place.tcl) 2>&1 | tee $(R20_RESULTS)/logs/3_spares.log

# PLACEMENT TO GDS
R20_LATE := flow/lane_columns.tcl $(SHIFT_SDC)
R20_REPORTED := flow/reports.tcl $(R20_LATE)
$(eval $(call r20_stage,$(R20_RESULTS),$(R20_RESULTS)/4_1_place.odb,flow/global_place_first.tcl,$(R20_RESULTS)/3_pdn.odb,4_1_place))
$(eval $(call r20_stage,$(R20_RESULTS),$(R20_RESULTS)/4_2_scan.odb,flow/scan_stitch.tcl,$(R20_RESULTS)/4_1_place.odb,4_2_scan))
$(eval $(call r20_stage,$(R20_RESULTS),$(addprefix $(R20_RESULTS)/4_gpl.,odb def v),flow/global_place.tcl,\
  $(R20_RESULTS)/4_2_scan.odb $(R20_LATE),4_gpl))
$(eval $(call r20_stage,$(R20_RESULTS),$(addprefix $(R20_RESULTS)/5_place.,odb def v),flow/place.tcl,\
  $(R20_RESULTS)/4_gpl.odb $(R20_LATE),5_place))
$(eval $(call r20_stage,$(R20_RESULTS),$(R20_RESULTS)/6_1_cts.odb,flow/cts_2_0.tcl,$(R20_RESULTS)/5_place.odb flow/lane_columns.tcl \
  flow/spare_clocks.tcl $(R20_SPARE_ISLANDS),6_1_cts))
$(eval $(call r20_stage,$(R20_RESULTS),$(R20_RESULTS)/6_2_scan.odb,flow/scan_reorder.tcl,\
  $(R20_RESULTS)/6_1_cts.odb flow/lane_columns.tcl,6_2_scan))
$(eval $(call r20_stage,$(R20_RESULTS),$(R20_RESULTS)/6_3_repair.odb,flow/cts_repair_2_0.tcl,$(R20_RESULTS)/6_2_scan.odb $(R20_REPORTED),6_3_repair))
$(eval $(call r20_stage,$(R20_RESULTS),$(R20_RESULTS)/6_4_grt.odb,flow/global_route.tcl,$(R20_RESULTS)/6_3_repair.odb $(R20_REPORTED),6_4_grt))
$(eval $(call r20_stage,$(R20_RESULTS),$(R20_RESULTS)/6_5_route.odb,flow/detail_route.tcl,$(R20_RESULTS)/6_4_grt.odb $(R20_REPORTED),6_5_route))
$(eval $(call r20_stage,$(R20_RESULTS),$(R20_RESULTS)/6_6_eco.odb,flow/eco.tcl,$(R20_RESULTS)/6_5_route.odb $(R20_REPORTED),6_6_eco))
$(eval $(call r20_stage,$(R20_RESULTS),$(addprefix $(R20_RESULTS)/6_final.,odb def v),flow/finish.tcl,\
  $(R20_RESULTS)/6_6_eco.odb $(R20_REPORTED),6_final))

$(R20_RESULTS)/6_final.gds: $(call stamp,$(R20_RESULTS)/6_final.def scripts/stream_gds.py flow/flow.mk)
	$(PYTHON_EXE) scripts/stream_gds.py $(R20_RESULTS)/6_final.def $@ 2>&1 | tee $(R20_RESULTS)/logs/6_final_gds.log

# The synthesized netlist of sign-off is built with the layout, since no stage reads it.
.PHONY: release-2.0-layout
release-2.0-layout: $(R20_RESULTS)/6_final.gds $(R20_RESULTS)/1_synth.v

endif

# RELEASE 2.0 VIEWS, OWN CHECKS AND HAND-OFF
# The 1.0 rules run on the 2.0 folder with its layout given as old. The spare check guards a side-by-side
# pair on ring_clk and one on the ungated clk.
# Every stage file is named old, so that the 1.0 rules that the sub-make holds for this folder never rebuild a
# stage with the 1.0 scripts.
R20_STAGE_FILES := 1_synth.v 2_1_floorplan.odb 2_floorplan.odb 2_floorplan.def 3_pdn.odb 4_1_place.odb 4_2_scan.odb \
  4_gpl.odb 4_gpl.def 4_gpl.v 5_place.odb 5_place.def 5_place.v 6_1_cts.odb 6_2_scan.odb 6_3_repair.odb 6_4_grt.odb \
  6_5_route.odb 6_6_eco.odb 6_final.odb 6_final.def 6_final.v 6_final.gds
R20_FINAL_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(R20_RESULTS) STAMPS=$(STAMPS) \
  $(foreach file,$(R20_STAGE_FILES),-o $(R20_RESULTS)/$(file))
R20_OWN := build/own_checks_$(R20_TAG)
R20_SPARES := SPARE_DB=$(R20_RESULTS)/6_final.odb SPARE_WORK=build/spares_work_$(R20_TAG) SPARE_PAIRS="ring_clk clk"

.PHONY: release-2.0-views release-2.0-own release-2.0-spares release-2.0-clock-report release-2.0-handoff

release-2.0-views: $(R20_RESULTS)/6_final.gds $(R20_RESULTS)/6_final.odb
	$(R20_FINAL_MAKE) spare-list $(R20_SPARES) SPARE_LIST=$(R20_RESULTS)/views/$(DESIGN)_spares.txt
	$(R20_FINAL_MAKE) views VIEW_NOTES_OPTIONS="--spares $(DESIGN)_spares.txt"

# Every gated spare flip-flop must lie within the lane reach (12 um) of a register of its own gate. The spoiled
# copies are judged even where the layout fails the check, so that each item is still seen to fail.
release-2.0-spares: $(R20_RESULTS)/6_final.odb
	status=0; \
	$(R20_FINAL_MAKE) spare-check $(R20_SPARES) SPARE_GATE_REACH=12 || status=1; \
	$(R20_FINAL_MAKE) spare-check-fails spare-check-pair-fails spare-check-gate-fails $(R20_SPARES) \
	  SPARE_GATE_REACH=12 || status=1; \
	exit $$status

release-2.0-own: $(R20_RESULTS)/6_final.def
	status=0; \
	$(R20_FINAL_MAKE) signoff-own OWN=$(R20_OWN) XPROP_RTL_FILES="$(R20_RTL_FILES)" \
	  PLACED_DEF=$(R20_RESULTS)/5_place.def FLOORPLAN_DEF=$(R20_FRONT)/2_floorplan.def || status=1; \
	$(MAKE) --no-print-directory release-2.0-spares || status=1; \
	exit $$status

release-2.0-clock-report: $(R20_RESULTS)/6_final.odb
	$(R20_FINAL_MAKE) clock-report

# The abstract is compared pin for pin with an earlier release's, by default 1.0's, which the 1.0 views give.
R20_ABSTRACT_REFERENCE ?= $(RELEASE_1_0)/views/$(DESIGN).lef

release-2.0-handoff: $(R20_RESULTS)/6_final.def $(R20_ABSTRACT_REFERENCE)
	status=0; \
	$(R20_FINAL_MAKE) views-readback || status=1; \
	$(R20_FINAL_MAKE) slice-placement-check slice-placement-check-fails SLICES=build/slices_work_$(R20_TAG) || status=1; \
	python3 eco/compare_abstract.py $(R20_ABSTRACT_REFERENCE) $(R20_RESULTS)/views/$(DESIGN).lef || status=1; \
	exit $$status

# STAGES LEFT ALONE
# A dry run of the rules that the final sub-makes run must name no stage script, and must name one once a
# stage file is left off the list of old files.
R20_STAGE_NAMES := floorplan scan_swap pdn global_place_first scan_stitch global_place place cts scan_reorder \
  cts_repair global_route detail_route eco finish
r20_empty :=
R20_STAGE_SCRIPTS = $(subst $(r20_empty) $(r20_empty),|,$(strip $(R20_STAGE_NAMES)))
R20_FINAL_GOALS = views clock-report views-readback slice-placement-check SLICES=build/slices_work_$(R20_TAG) \
  signoff-own OWN=$(R20_OWN) XPROP_RTL_FILES="$(R20_RTL_FILES)" PLACED_DEF=$(R20_RESULTS)/5_place.def \
  FLOORPLAN_DEF=$(R20_FRONT)/2_floorplan.def

# $(1) stage files named old, $(2) log
define r20_final_dry_run
	@mkdir -p $(R20_RESULTS)/logs
	$(MAKE) -n --no-print-directory RESULTS_DIR=$(R20_RESULTS) STAMPS=$(STAMPS) \
	  $(foreach file,$(1),-o $(R20_RESULTS)/$(file)) $(R20_FINAL_GOALS) > $(2) 2>&1
endef

.PHONY: release-2.0-final-make-check release-2.0-final-make-check-fails

release-2.0-final-make-check:
	$(call r20_final_dry_run,$(R20_STAGE_FILES),$(R20_RESULTS)/logs/final_make_dry.log)
	! grep -E -- '-exit flow/($(R20_STAGE_SCRIPTS))\.tcl' $(R20_RESULTS)/logs/final_make_dry.log
	@echo "PASS final sub-makes: no stage of $(R20_RESULTS) would be rebuilt by the 1.0 rules"

release-2.0-final-make-check-fails:
	$(call r20_final_dry_run,$(filter-out 5_place.odb,$(R20_STAGE_FILES)),$(R20_RESULTS)/logs/final_make_dry_spoiled.log)
	grep -m1 -E -- '-exit flow/place\.tcl' $(R20_RESULTS)/logs/final_make_dry_spoiled.log
	@echo "PASS final sub-makes: with 5_place.odb left off, the dry run rebuilds the placement"

# SPARE NETLIST CHECK
# The netlist with the spares must hold every synthesized cell as it was and add only spares, each on its own
# island's tie-low net and its flip-flops' clocks. The check must fail on a copy whose first spare inverter
# reads a net of the design.
.PHONY: release-2.0-spare-netlist release-2.0-spare-netlist-fails

release-2.0-spare-netlist: $(R20_RESULTS)/1_synth.v
	python3 scripts/check_spare_netlist.py $(R20_RESULTS)/synth/1_synth.v $(R20_RESULTS)/1_synth.v

release-2.0-spare-netlist-fails: $(R20_RESULTS)/1_synth.v
	perl -0pe 's/(spare_0_inv_0 \(\n\s*\.A\()spare_0_low/$${1}_00001_/' $(R20_RESULTS)/1_synth.v \
	  > $(R20_RESULTS)/synth/spoiled_spares.v
	! cmp -s $(R20_RESULTS)/1_synth.v $(R20_RESULTS)/synth/spoiled_spares.v
	! python3 scripts/check_spare_netlist.py $(R20_RESULTS)/synth/1_synth.v $(R20_RESULTS)/synth/spoiled_spares.v \
	  > $(R20_RESULTS)/synth/spoiled_spares.log 2>&1
	grep -F 'FAIL spare netlist: spare_0_inv_0/A is on _00001_, outside its island' $(R20_RESULTS)/synth/spoiled_spares.log

# HOLD AT THE MACRO PINS
# The worst hold slack at FF into each macro's pin groups, over the macro's own 50 ps requirement with the
# SDC's uncertainty and derates. Each must keep the flow's 6 ps hold margin. The judge must fail on a copy of the
# table with one slack under the floor.
MACRO_HOLD_FLOOR ?= 6
.PHONY: release-2.0-macro-hold release-2.0-macro-hold-fails
release-2.0-macro-hold: FLOW_THREADS = 4

release-2.0-macro-hold: $(R20_RESULTS)/6_final.odb
	RESULTS_DIR=$(R20_RESULTS) $(call run_layout,scripts/macro_pin_hold.tcl) \
	  > $(R20_RESULTS)/logs/macro_pin_hold.log 2>&1 || { tail -3 $(R20_RESULTS)/logs/macro_pin_hold.log; exit 1; }
	sed -n '/^macro /,$$p' $(R20_RESULTS)/logs/macro_pin_hold.log
	python3 scripts/check_macro_hold.py $(R20_RESULTS)/logs/macro_pin_hold.log --floor $(MACRO_HOLD_FLOOR)

release-2.0-macro-hold-fails: release-2.0-macro-hold
	awk '/^u_banks.g_macro.2./ && !done { $$5 = "5.00"; done = 1 } { print }' $(R20_RESULTS)/logs/macro_pin_hold.log \
	  > $(R20_RESULTS)/logs/macro_pin_hold_spoiled.log
	! python3 scripts/check_macro_hold.py $(R20_RESULTS)/logs/macro_pin_hold_spoiled.log --floor $(MACRO_HOLD_FLOOR) \
	  > $(R20_RESULTS)/logs/macro_pin_hold_spoiled.judged 2>&1
	grep -F 'FAIL macro hold: u_banks/g_macro[2].u_sram/u_ram/addr_in 5.00 ps' $(R20_RESULTS)/logs/macro_pin_hold_spoiled.judged

# RELEASE 2.0 SIGN-OFF
# The whole run, the own checks with the spare check, the clock report, the hand-off checks, the mutant proofs,
# the proof of the recovery against the baseline, the checks of the 2.0 sources against 1.3 and the port timing
# against 1.3, whose layout must stand in build/trogon_psw_1_3 (make signoff builds it first). The case data of
# the bench come from the 1.1 sources.
# SIGNOFF_2_0_ARGS passes options to the run, such as --record.
.PHONY: signoff-2.0
SIGNOFF_2_0_ARGS ?=

signoff-2.0: release-2.0-layout release-2.0-views release-1.1-source
	status=0; \
	signoff run signoff/trogon_psw_2_0.toml -j 8 $(SIGNOFF_2_0_ARGS) || status=1; \
	$(MAKE) --no-print-directory release-2.0-own release-2.0-spare-netlist release-2.0-spare-netlist-fails || status=1; \
	$(MAKE) --no-print-directory release-2.0-clock-report release-2.0-macro-hold release-2.0-macro-hold-fails || status=1; \
	$(MAKE) --no-print-directory release-2.0-final-make-check release-2.0-final-make-check-fails || status=1; \
	$(MAKE) --no-print-directory release-2.0-handoff || status=1; \
	$(MAKE) --no-print-directory release-2.0-mutant-proofs release-2.0-mutant-proof-fails || status=1; \
	$(MAKE) --no-print-directory release-2.0-step2-proof release-2.0-step2-proof-fails || status=1; \
	$(MAKE) --no-print-directory release-2.0-bench-compare release-2.0-bench-compare-fails \
	  release-2.0-bench-fails-1.3 release-2.0-rtl-equivalence release-2.0-rtl-equivalence-fails || status=1; \
	$(MAKE) --no-print-directory port-timing port-timing-fails || status=1; \
	exit $$status

# RELEASE 2.0 PICTURE
# The 2.0 layout with its spare islands in black: make picture-2.0 PICTURE_RUN=rNN
.PHONY: picture-2.0

picture-2.0: doc/layout_2_0.png

$(PICTURE_WORK)/release_2_0.scene: $(R20_RESULTS)/6_final.def scripts/layout_picture.tcl flow/lane_columns.tcl
	@mkdir -p $(@D)
	awk '$$1 == "-" && $$2 ~ /^spare_[0-9]+_/ && $$4 == "+" { print $$2 }' $< > $(PICTURE_WORK)/release_2_0_spares.txt
	PICTURE_DEF=$< PICTURE_SCENE=$@ PICTURE_FANOUT=$(PICTURE_FANOUT) PICTURE_ADDED=$(PICTURE_WORK)/release_2_0_spares.txt \
	  openroad -threads 4 -no_init -no_splash -exit scripts/layout_picture.tcl > $(PICTURE_WORK)/release_2_0.log 2>&1

doc/layout_2_0.png: $(PICTURE_WORK)/release_2_0.scene scripts/layout_picture_draw.py
	@test -n "$(PICTURE_RUN)" || { echo "name the run of the layout: make picture-2.0 PICTURE_RUN=rNN"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture_draw.py $< $@ --added-label "spare islands" \
	  --caption "Run $(PICTURE_RUN), release 2.0 (6_final), spare islands in black, drawn by make picture-2.0"
