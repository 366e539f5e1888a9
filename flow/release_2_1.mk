# RELEASE 2.1
# Release 2.1 is release 2.0 with the core reset repaired and REVISION reading 0x0201. Its RTL is whole files in
# rtl_2_1/ and its bench is tb/release_2_1/trogon_psw_tb.sv with the other 2.0 bench files, all named by
# design_2_1.json. The 2.0 rules lay it out and check it, given R20_TAG=2_1, which points them at the 2.1
# design file, the 2.1 island table (flow/spare_islands_2_1.txt) and folders of its own.
R21_MAKE = $(MAKE) --no-print-directory R20_TAG=2_1
R21_RESULTS := build/trogon_psw_2_1
R21_REFERENCE := build/trogon_psw_2_0

.PHONY: release-2.1-layout release-2.1-views

release-2.1-layout:
	$(R21_MAKE) release-2.0-layout

release-2.1-views:
	$(R21_MAKE) release-2.0-views

# RELEASE 2.1 SIGN-OFF
# The whole run, the own checks with the spare check, the clock report, the hold at the macro pins, the
# hand-off checks with the abstract compared with 2.0's, the mutant proofs, the bench's comparison with the 2.0
# bench and its short core reset against the 2.0 reset, and the port timing against 2.0. The 2.0 layout and views
# are built first for the comparisons, and the 1.1 sources for the bench's case data.
# SIGNOFF_2_1_ARGS passes options to the run, such as --record.
.PHONY: signoff-2.1
SIGNOFF_2_1_ARGS ?=
R21_PORT_TIMING := PORT_TIMING_NEW=$(R21_RESULTS) PORT_TIMING_OLD=$(R21_REFERENCE) PORT_TIMING_NEW_LABEL=2.1 \
  PORT_TIMING_OLD_LABEL=2.0 PORT_TIMING_OLD_VIEWS=$(R21_REFERENCE)/views

signoff-2.1: release-2.0-views release-2.1-layout release-2.1-views release-1.1-source
	status=0; \
	signoff run signoff/trogon_psw_2_1.toml -j 8 $(SIGNOFF_2_1_ARGS) || status=1; \
	$(R21_MAKE) release-2.0-own release-2.0-spare-netlist release-2.0-spare-netlist-fails || status=1; \
	$(R21_MAKE) release-2.0-clock-report release-2.0-macro-hold release-2.0-macro-hold-fails || status=1; \
	$(R21_MAKE) release-2.0-final-make-check release-2.0-final-make-check-fails || status=1; \
	$(R21_MAKE) release-2.0-handoff R20_ABSTRACT_REFERENCE=$(R21_REFERENCE)/views/$(DESIGN).lef || status=1; \
	$(R21_MAKE) release-2.0-mutant-proofs release-2.0-mutant-proof-fails || status=1; \
	$(MAKE) --no-print-directory release-2.1-bench-compare release-2.1-bench-compare-fails release-2.1-short-reset \
	  || status=1; \
	$(MAKE) --no-print-directory port-timing port-timing-fails $(R21_PORT_TIMING) || status=1; \
	exit $$status

# RELEASE 2.1 PICTURE
# The 2.1 layout with its spare islands in black: make picture-2.1 PICTURE_RUN=rNN
.PHONY: picture-2.1

picture-2.1: doc/layout_2_1.png

$(PICTURE_WORK)/release_2_1.scene: $(R21_RESULTS)/6_final.def scripts/layout_picture.tcl flow/lane_columns.tcl
	@mkdir -p $(@D)
	awk '$$1 == "-" && $$2 ~ /^spare_[0-9]+_/ && $$4 == "+" { print $$2 }' $< > $(PICTURE_WORK)/release_2_1_spares.txt
	PICTURE_DEF=$< PICTURE_SCENE=$@ PICTURE_FANOUT=$(PICTURE_FANOUT) PICTURE_ADDED=$(PICTURE_WORK)/release_2_1_spares.txt \
	  openroad -threads 4 -no_init -no_splash -exit scripts/layout_picture.tcl > $(PICTURE_WORK)/release_2_1.log 2>&1

doc/layout_2_1.png: $(PICTURE_WORK)/release_2_1.scene scripts/layout_picture_draw.py
	@test -n "$(PICTURE_RUN)" || { echo "name the run of the layout: make picture-2.1 PICTURE_RUN=rNN"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture_draw.py $< $@ --added-label "spare islands" \
	  --caption "Run $(PICTURE_RUN), release 2.1 (6_final), spare islands in black, drawn by make picture-2.1"
