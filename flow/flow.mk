# DESIGN
DESIGN := trogon_psw
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc

# PLATFORM
export PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= RVT LVT
vt_tag = $(patsubst %VT,%,$(subst SLVT,SL,$(1)))
corner_libs = $(foreach vt,$(VT_LIST),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
export SLOW_LIB_FILES = $(call corner_libs,SS)
export TYPICAL_LIB_FILES = $(call corner_libs,TT)
export FAST_LIB_FILES = $(call corner_libs,FF)
export MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x64.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
PYTHON_EXE ?= python3
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
# Scan cells come in by the swap and clock gates from the RTL alone. DFFHQx4 has no scan twin, and the
# smallest cells crowd the pins.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# RUNS
# Every layout stage runs on exactly eight threads, so that a run repeats.
export FLOW_THREADS := 8
export RESULTS_DIR := build/$(DESIGN)
LOGS := $(RESULTS_DIR)/logs
STAMPS := $(RESULTS_DIR)/stamps
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# CONTENT STAMPS
# A stage depends on the checksums of its inputs, and a checksum file is rewritten only when the content
# changes, so a touched but unchanged file redoes nothing.
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

LAYOUT_COMMON := flow/settings.tcl flow/load.tcl flow/flow.mk tools/tools.mk $(FUNC_SDC)
log_stage = $(LOGS)/$(basename $(notdir $(1))).log

# STAGES
$(RESULTS_DIR)/1_synth.v: $(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk flow/flow.mk $(FUNC_SDC))
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	@mkdir -p $(LOGS)
	$(call run_synthesis,$(RESULTS_DIR),$(RTL_FILES)) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/2_1_floorplan.odb: $(call stamp,$(RESULTS_DIR)/1_synth.v flow/floorplan.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/floorplan.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def &: \
    $(call stamp,$(RESULTS_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/scan_swap.tcl) 2>&1 | tee $(LOGS)/2_floorplan.log

$(RESULTS_DIR)/3_pdn.odb: $(call stamp,$(RESULTS_DIR)/2_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/pdn.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/4_1_place.odb: $(call stamp,$(RESULTS_DIR)/3_pdn.odb flow/global_place_first.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/global_place_first.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/4_2_scan.odb: $(call stamp,$(RESULTS_DIR)/4_1_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/scan_stitch.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/4_gpl.odb $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/4_gpl.v &: \
    $(call stamp,$(RESULTS_DIR)/4_2_scan.odb flow/global_place.tcl flow/lane_columns.tcl $(SHIFT_SDC) $(LAYOUT_COMMON))
	$(call run_layout,flow/global_place.tcl) 2>&1 | tee $(LOGS)/4_gpl.log

$(RESULTS_DIR)/5_place.odb $(RESULTS_DIR)/5_place.def $(RESULTS_DIR)/5_place.v &: \
    $(call stamp,$(RESULTS_DIR)/4_gpl.odb flow/place.tcl flow/lane_columns.tcl $(SHIFT_SDC) $(LAYOUT_COMMON))
	$(call run_layout,flow/place.tcl) 2>&1 | tee $(LOGS)/5_place.log

$(RESULTS_DIR)/6_1_cts.odb: $(call stamp,$(RESULTS_DIR)/5_place.odb flow/cts.tcl flow/lane_columns.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/cts.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/6_2_scan.odb: $(call stamp,$(RESULTS_DIR)/6_1_cts.odb flow/scan_reorder.tcl flow/lane_columns.tcl \
    $(LAYOUT_COMMON))
	$(call run_layout,flow/scan_reorder.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/6_3_repair.odb: $(call stamp,$(RESULTS_DIR)/6_2_scan.odb flow/cts_repair.tcl flow/reports.tcl \
    flow/lane_columns.tcl $(SHIFT_SDC) $(LAYOUT_COMMON))
	$(call run_layout,flow/cts_repair.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/6_4_grt.odb: $(call stamp,$(RESULTS_DIR)/6_3_repair.odb flow/global_route.tcl flow/reports.tcl \
    flow/lane_columns.tcl $(SHIFT_SDC) $(LAYOUT_COMMON))
	$(call run_layout,flow/global_route.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/6_5_route.odb: $(call stamp,$(RESULTS_DIR)/6_4_grt.odb flow/detail_route.tcl flow/reports.tcl \
    flow/lane_columns.tcl $(SHIFT_SDC) $(LAYOUT_COMMON))
	$(call run_layout,flow/detail_route.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/6_6_eco.odb: $(call stamp,$(RESULTS_DIR)/6_5_route.odb flow/eco.tcl flow/reports.tcl \
    flow/lane_columns.tcl $(SHIFT_SDC) $(LAYOUT_COMMON))
	$(call run_layout,flow/eco.tcl) 2>&1 | tee $(call log_stage,$@)

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: \
    $(call stamp,$(RESULTS_DIR)/6_6_eco.odb flow/finish.tcl flow/reports.tcl flow/lane_columns.tcl $(SHIFT_SDC) \
    $(LAYOUT_COMMON))
	$(call run_layout,flow/finish.tcl) 2>&1 | tee $(LOGS)/6_final.log

# GDS
# The cells keep their own layouts as instances, merged by an open tool.
$(RESULTS_DIR)/6_final.gds: $(call stamp,$(RESULTS_DIR)/6_final.def scripts/stream_gds.py flow/flow.mk)
	$(PYTHON_EXE) scripts/stream_gds.py $(RESULTS_DIR)/6_final.def $@ 2>&1 | tee $(LOGS)/6_final_gds.log

include flow/views.mk
