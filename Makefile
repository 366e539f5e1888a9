.DEFAULT_GOAL := place

include flow/flow.mk
include tools/tools.mk

.PHONY: synth floorplan place cts route final gds views ci-flow check-floorplan check-floorplan-fails equivalence

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/5_place.odb
cts: $(RESULTS_DIR)/6_3_repair.odb
route: $(RESULTS_DIR)/6_5_route.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v

# The slow corner's session also writes the abstract and the constraints of each mode.
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_SS.lib
	test -s $@

# CI FLOW
ci-flow: $(RESULTS_DIR)/4_gpl.odb check-floorplan check-floorplan-fails

check-floorplan: $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/2_floorplan.def
	$(call run_layout,scripts/check_floorplan.tcl) 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must be seen to fail on a floorplan with one macro turned.
check-floorplan-fails: $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/2_floorplan.def
	sed -E '0,/(fakeram_256x64 \+ [A-Z]+ \([^)]*\)) FN /s//\1 N /' \
	  $(RESULTS_DIR)/4_gpl.def > $(RESULTS_DIR)/4_gpl.turned.def
	! cmp -s $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/4_gpl.turned.def
	! CHECK_DEF=$(RESULTS_DIR)/4_gpl.turned.def $(call run_layout,scripts/check_floorplan.tcl) \
	  > $(LOGS)/check_floorplan_turned.log 2>&1
	grep -q "FAIL macro orientation" $(LOGS)/check_floorplan_turned.log

# LAYOUT PICTURE
.PHONY: picture picture-placed

picture: doc/layout.png
picture-placed: $(RESULTS_DIR)/5_place.png

doc/layout.png: $(RESULTS_DIR)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) openroad -no_init -no_splash -exit \
	  scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

$(RESULTS_DIR)/5_place.png: $(RESULTS_DIR)/5_place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) openroad -no_init -no_splash -exit \
	  scripts/layout_picture.tcl > $(LOGS)/picture_placed.log 2>&1

# TESTS
.PHONY: test

test:
	scripts/run_tests.sh

include tests/own_checks.mk

# SIGN-OFF
# The whole sign-off run and the project's own scripts, from the routed layout and its views.
.PHONY: signoff

signoff: gds views
	status=0; \
	signoff run signoff/trogon_psw.toml -j 8 || status=1; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) clock-report || status=1; \
	exit $$status

# CLOCK REPORT
# Insertion delay and skew of the registers on port paths, at each corner.
.PHONY: clock-report clock-report-fails

clock-report: $(RESULTS_DIR)/6_final.odb
	for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner $(call run_layout,scripts/clock_report.tcl) > $(LOGS)/clock_report_$$corner.log 2>&1 \
	    || { tail -3 $(LOGS)/clock_report_$$corner.log; exit 1; }; \
	  grep -E '^(PASS|FAIL) clock' $(LOGS)/clock_report_$$corner.log; \
	done

# The report must fail on the placed layout, whose clock nets have no tree yet.
clock-report-fails: $(RESULTS_DIR)/5_place.odb
	! CLOCK_CORNER=SS CLOCK_CHECKPOINT=$< $(call run_layout,scripts/clock_report.tcl) > $(LOGS)/clock_report_placed.log 2>&1
	grep -q '^FAIL clock clk' $(LOGS)/clock_report_placed.log
