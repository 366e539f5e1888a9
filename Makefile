.DEFAULT_GOAL := place

include flow/flow.mk
include flow/build_guard.mk
include tools/tools.mk

.PHONY: synth floorplan place cts route eco final gds ci-flow check-floorplan check-floorplan-fails equivalence

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/5_place.odb
cts: $(RESULTS_DIR)/6_3_repair.odb
route: $(RESULTS_DIR)/6_5_route.odb
eco: $(RESULTS_DIR)/6_6_eco.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
# CI FLOW
ci-flow: $(RESULTS_DIR)/4_gpl.odb check-floorplan check-floorplan-fails

check-floorplan: $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/2_floorplan.def
	$(call run_layout,scripts/check_floorplan.tcl) 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must be seen to fail on a floorplan with one macro turned, one pin turned across its tracks and
# a taller die.
check-floorplan-fails: $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/2_floorplan.def
	sed -E '0,/(fakeram_256x64 \+ [A-Z]+ \([^)]*\)) FN /s//\1 N /' \
	  $(RESULTS_DIR)/4_gpl.def > $(RESULTS_DIR)/4_gpl.turned.def
	! cmp -s $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/4_gpl.turned.def
	! CHECK_DEF=$(RESULTS_DIR)/4_gpl.turned.def $(call run_layout,scripts/check_floorplan.tcl) \
	  > $(LOGS)/check_floorplan_turned.log 2>&1
	grep -q "FAIL macro orientation" $(LOGS)/check_floorplan_turned.log
	sed -E '0,/LAYER M4 \( -96 -12 \) \( 96 12 \)/s//LAYER M4 ( -12 -96 ) ( 12 96 )/' \
	  $(RESULTS_DIR)/4_gpl.def > $(RESULTS_DIR)/4_gpl.pin_turned.def
	! cmp -s $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/4_gpl.pin_turned.def
	! CHECK_DEF=$(RESULTS_DIR)/4_gpl.pin_turned.def $(call run_layout,scripts/check_floorplan.tcl) \
	  > $(LOGS)/check_floorplan_pin_turned.log 2>&1
	grep -q "across the tracks of M4" $(LOGS)/check_floorplan_pin_turned.log
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)/DIEAREA ( 0 0 ) ( \1 81000 )/' \
	  $(RESULTS_DIR)/4_gpl.def > $(RESULTS_DIR)/4_gpl.taller.def
	! cmp -s $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/4_gpl.taller.def
	! CHECK_DEF=$(RESULTS_DIR)/4_gpl.taller.def $(call run_layout,scripts/check_floorplan.tcl) \
	  > $(LOGS)/check_floorplan_taller.log 2>&1
	grep -q "FAIL outline" $(LOGS)/check_floorplan_taller.log

# ROUTING DEMAND
# Track use of the detailed routes against the global plan on each gcell edge, which the routing reserve
# is derived from.
.PHONY: route-demand
route-demand: $(RESULTS_DIR)/6_5_route.odb
	$(call run_layout,scripts/write_guides.tcl) > $(LOGS)/route_demand_files.log 2>&1
	python3 scripts/route_demand.py $(RESULTS_DIR)/6_5_route.guide $(RESULTS_DIR)/6_5_route.def \
	  | tee $(LOGS)/route_demand.log

include scripts/picture.mk

# TESTS
.PHONY: test

test:
	scripts/run_tests.sh

include tests/own_checks.mk
include tests/mutant_proofs.mk

# SIGN-OFF
# The release that ships is 2.1: make signoff lays out 2.0 and 2.1 and signs off 2.1 with its own scripts, its
# proofs and its comparison with 2.0 (flow/release_2_1.mk). make signoff-1.0 and make signoff-2.0 sign off those
# releases. The ECOs of 1.1 to 1.3 keep their rules in eco/ and are not part of the sign-off.
# SIGNOFF_ARGS passes options to the 1.0 run, such as --record after a change that moves the recorded figures.
.PHONY: signoff signoff-1.0
SIGNOFF_ARGS ?=

signoff: signoff-2.1

signoff-1.0: gds views
	status=0; \
	signoff run signoff/trogon_psw.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) mutant-proofs mutant-proof-fails || status=1; \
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

# ANALYSIS
# Any layout script of the project run with the flow's settings: make layout-script SCRIPT=scripts/NAME.tcl
.PHONY: layout-script
layout-script:
	test -n "$(SCRIPT)"
	$(call run_layout,$(SCRIPT))
include tests/handoff.mk
include eco/eco.mk
include eco/spares.mk
include tests/spares.mk
include eco/rehearsal.mk
include eco/revision.mk
include flow/release_2_0.mk
include flow/release_2_1.mk
include tests/release_2_0.mk
include tests/release_2_1.mk
include tests/power.mk
include tests/port_timing.mk
include tests/release_2_0_proof.mk
include tests/mutant93_scan.mk
include tests/ci.mk
