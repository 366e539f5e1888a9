# METAL-ONLY REHEARSAL
# One island's spares are brought into use on a scratch copy of the routed 1.2 database, in the metal layers
# alone, with the function unchanged. The result is no release. The rule exists only in the make that runs on
# the 1.0 folder, as those of 1.1 and 1.2 do.
REHEARSAL_RESULTS := build/rehearsal_1_2
REHEARSAL_START := $(SPARE_RESULTS)/6_final.odb
REHEARSAL_SPEF := $(SPARE_RESULTS)/6_final.spef

.PHONY: release-1.2-rehearsal signoff-rehearsal rehearsal-masks rehearsal-masks-fails

release-1.2-rehearsal: $(REHEARSAL_RESULTS)/6_final.gds $(REHEARSAL_RESULTS)/6_final.v

ifeq ($(RESULTS_DIR),$(RELEASE_1_0))

# The 1.2 database and the parasitics extracted from it are copied first, and only the copies are read.
$(REHEARSAL_RESULTS)/6_final.odb $(REHEARSAL_RESULTS)/6_final.def $(REHEARSAL_RESULTS)/6_final.v &: \
    $(call stamp,$(REHEARSAL_START) $(REHEARSAL_SPEF) eco/metal_rehearsal.tcl eco/spare_settings.tcl \
    flow/lane_columns.tcl flow/reports.tcl $(SHIFT_SDC) $(LAYOUT_COMMON))
	@mkdir -p $(REHEARSAL_RESULTS)/logs
	cp $(REHEARSAL_START) $(REHEARSAL_RESULTS)/6_start.odb
	cp $(REHEARSAL_SPEF) $(REHEARSAL_RESULTS)/6_start.spef
	RESULTS_DIR=$(REHEARSAL_RESULTS) REHEARSAL_START=$(REHEARSAL_RESULTS)/6_start.odb \
	  REHEARSAL_SPEF=$(REHEARSAL_RESULTS)/6_start.spef \
	  $(call run_layout,eco/metal_rehearsal.tcl) 2>&1 | tee $(REHEARSAL_RESULTS)/logs/6_final.log

$(REHEARSAL_RESULTS)/6_final.gds: $(call stamp,$(REHEARSAL_RESULTS)/6_final.def scripts/stream_gds.py flow/flow.mk)
	$(PYTHON_EXE) scripts/stream_gds.py $(REHEARSAL_RESULTS)/6_final.def $@ 2>&1 \
	  | tee $(REHEARSAL_RESULTS)/logs/6_final_gds.log

endif

# SIGN-OFF OF THE REHEARSAL
# Only the checks that a metal-only change can move are run, into a folder of their own, and nothing is
# recorded.
signoff-rehearsal: $(REHEARSAL_RESULTS)/6_final.gds $(REHEARSAL_RESULTS)/6_final.def $(SPARE_SOURCE)/design_1_2.json
	status=0; \
	signoff run signoff/trogon_psw_1_2_rehearsal.toml --only frozen,equiv,timing,routing,grid,drc,lvs -j 8 \
	  --out build/signoff/rehearsal_1_2 || status=1; \
	$(MAKE) rehearsal-masks rehearsal-masks-fails || status=1; \
	$(MAKE) release-1.2-equivalence SPARE_EQUIV_NETLIST=$(REHEARSAL_RESULTS)/6_final.v \
	  SPARE_EQUIV_DIR=$(realpath build)/eqcheck_rehearsal_1_2 || status=1; \
	exit $$status

# MASKS OF THE REHEARSAL
# Every GDS layer but V1 to M7 must be the same mask in the rehearsal as in 1.2, and the comparison must fail
# with one square drawn on M1.
rehearsal-masks: $(REHEARSAL_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/compare_masks.py $(SPARE_RESULTS)/6_final.gds $(REHEARSAL_RESULTS)/6_final.gds \
	  > $(REHEARSAL_RESULTS)/logs/masks.log 2>&1 || { tail -5 $(REHEARSAL_RESULTS)/logs/masks.log; exit 1; }
	grep -E '^(PASS|FAIL) masks' $(REHEARSAL_RESULTS)/logs/masks.log

rehearsal-masks-fails: $(REHEARSAL_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.gds
	! $(PYTHON_EXE) scripts/compare_masks.py $(SPARE_RESULTS)/6_final.gds $(REHEARSAL_RESULTS)/6_final.gds \
	  --spoil 19/0 > $(REHEARSAL_RESULTS)/logs/masks_spoiled.log 2>&1
	grep -E '^FAIL masks' $(REHEARSAL_RESULTS)/logs/masks_spoiled.log
	grep -q '^  19/0: ' $(REHEARSAL_RESULTS)/logs/masks_spoiled.log
