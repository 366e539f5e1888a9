# FLOW THROUGH GLOBAL PLACEMENT
# The stages stop on their own constraint, macro and supply checks. The floorplan check and its spoiled copies
# then read the placed DEF and the floorplan DEF of the front folder.
.PHONY: release-2.0-ci-flow release-2.0-flow-fails

release-2.0-ci-flow: $(addprefix $(R20_RESULTS)/4_gpl.,odb def v) $(R20_FRONT)/2_floorplan.def
	$(R20_FINAL_MAKE) check-floorplan check-floorplan-fails CHECK_FLOORPLAN_DEF=$(R20_FRONT)/2_floorplan.def

# SPOILED INPUTS OF GLOBAL PLACEMENT
# Global placement must stop on a constraint that names no object, on outputs left without a delay, on a macro
# moved out of the core and on a VDD pin moved onto VSS. Each copy runs the stage script in a folder of its
# own, from a copy of the scan-stitched database, so the stage results are left alone. The spoiled runs are
# only judged by where they stop, so four threads do.
R20_FLOW_SPOILED := $(R20_TESTS)/flow_spoiled
release-2.0-flow-fails: FLOW_THREADS = 4

# $(1) name of the copy, $(2) settings of the run. The log is $(R20_FLOW_SPOILED)/$(1)/global_place.log.
define r20_spoiled_place
	! RESULTS_DIR=$(R20_FLOW_SPOILED)/$(1) $(2) $(call run_layout,flow/global_place.tcl) \
	  > $(R20_FLOW_SPOILED)/$(1)/global_place.log 2>&1
	test ! -e $(R20_FLOW_SPOILED)/$(1)/4_gpl.odb
endef

# $(1) name of the copy, $(2) kind of spoil
define r20_spoiled_database
	rm -rf $(R20_FLOW_SPOILED)/$(1)
	mkdir -p $(R20_FLOW_SPOILED)/$(1)/logs
	SPOIL_FROM=$(R20_RESULTS)/4_2_scan.odb SPOIL=$(2) SPOIL_DB=$(R20_FLOW_SPOILED)/$(1)/4_2_scan.odb \
	  $(call run_layout,scripts/spoil_placement_input.tcl) > $(R20_FLOW_SPOILED)/$(1)/spoil.log 2>&1 \
	  || { tail -5 $(R20_FLOW_SPOILED)/$(1)/spoil.log; exit 1; }
	grep '^moving ' $(R20_FLOW_SPOILED)/$(1)/spoil.log
endef

# $(1) name of the copy, $(2) sed program that spoils the functional constraints
define r20_spoiled_constraints
	rm -rf $(R20_FLOW_SPOILED)/$(1)
	mkdir -p $(R20_FLOW_SPOILED)/$(1)/logs
	cp $(R20_RESULTS)/4_2_scan.odb $(R20_FLOW_SPOILED)/$(1)/
	sed $(2) $(FUNC_SDC) > $(R20_FLOW_SPOILED)/$(1)/func.sdc
	! cmp -s $(FUNC_SDC) $(R20_FLOW_SPOILED)/$(1)/func.sdc
endef

release-2.0-flow-fails: $(R20_RESULTS)/4_2_scan.odb
	$(call r20_spoiled_constraints,no_object,-e '$$a set_false_path -to [get_ports out_flag]')
	$(call r20_spoiled_place,no_object,FUNC_SDC=$(R20_FLOW_SPOILED)/no_object/func.sdc)
	grep -F 'constraints $(R20_FLOW_SPOILED)/no_object/func.sdc:' $(R20_FLOW_SPOILED)/no_object/global_place.log
	grep -q "out_flag" $(R20_FLOW_SPOILED)/no_object/global_place.log
	$(call r20_spoiled_constraints,no_output_delay,-e '/^set_output_delay .* \$$rebuilt_outputs$$/d')
	$(call r20_spoiled_place,no_output_delay,FUNC_SDC=$(R20_FLOW_SPOILED)/no_output_delay/func.sdc)
	grep -A1 'check_setup:' $(R20_FLOW_SPOILED)/no_output_delay/global_place.log
	grep -q '^ *out_valid$$' $(R20_FLOW_SPOILED)/no_output_delay/reports/4_gpl_check_setup_func.txt
	$(call r20_spoiled_database,macro_out,macro)
	$(call r20_spoiled_place,macro_out,)
	grep -A1 'illegal macros:' $(R20_FLOW_SPOILED)/macro_out/global_place.log | grep 'leaves the core'
	$(call r20_spoiled_database,supply_on_ground,supply)
	$(call r20_spoiled_place,supply_on_ground,)
	grep -E '1 supply pins off their nets, such as [^ ]+/VDD' $(R20_FLOW_SPOILED)/supply_on_ground/global_place.log
	@echo "PASS global placement stopped on each spoiled input of $(R20_RESULTS)"

# NETLIST EQUIVALENCE
# The netlist of global placement, scan chains and spare cells included, must be proved equal to the release's
# RTL, with the synthesis stages as hints. The spoiled copy swaps the inverter or buffer that drives out_valid
# for the other, which inverts the port, and must be refuted. An undecided run fails both targets.
R20_NETLIST_EQUIV := $(R20_TESTS)/netlist_equivalence

# $(1) netlist, $(2) name of the run. Leaves the make's exit status in status and its log in
# $(R20_NETLIST_EQUIV)/$(2).log.
define r20_netlist_equivalence
	mkdir -p $(R20_NETLIST_EQUIV)
	$(MAKE) --no-print-directory equivalence RESULTS_DIR=$(R20_RESULTS)/synth STAMPS=$(STAMPS) EQUIV_NETLIST=$(1) \
	  EQUIV_DIR="$$(realpath $(R20_NETLIST_EQUIV))/$(2)" RTL_FILES="$(R20_RTL_FILES)" -o $(R20_RESULTS)/synth/1_synth.v \
	  > $(R20_NETLIST_EQUIV)/$(2).log 2>&1 && status=0 || status=$$?; \
	$(call equivalence_verdict,$(R20_NETLIST_EQUIV)/$(2).log) \
	  || { tail -5 $(R20_NETLIST_EQUIV)/$(2).log; echo "no verdict: the check did not run to its end"; }; \
	if $(call equivalence_undecided,$(R20_NETLIST_EQUIV)/$(2).log); then \
	  echo "FAIL the checker could not decide (log $(R20_NETLIST_EQUIV)/$(2).log)"; exit 1; \
	fi
endef

.PHONY: release-2.0-netlist-equivalence release-2.0-netlist-equivalence-fails

release-2.0-netlist-equivalence: $(R20_RESULTS)/4_gpl.v $(R20_RESULTS)/synth/1_synth.v
	@test -n "$(R20_RTL_FILES)" || { echo "no RTL files: $(R20_DESIGN) is missing or lists none"; exit 1; }
	@grep -q -E '^ *[A-Za-z0-9_]+ spare_[0-9]+_' $(R20_RESULTS)/4_gpl.v || { echo "FAIL no spare cells in $(R20_RESULTS)/4_gpl.v"; exit 1; }
	$(call r20_netlist_equivalence,$(R20_RESULTS)/4_gpl.v,placed); \
	if [ $$status -eq 0 ] && $(call equivalence_proved,$(R20_NETLIST_EQUIV)/placed.log); then \
	  echo "PASS $(R20_RESULTS)/4_gpl.v proved equal to the RTL of $(R20_DESIGN)"; \
	else \
	  echo "FAIL $(R20_RESULTS)/4_gpl.v not proved equal to the RTL of $(R20_DESIGN)"; exit 1; \
	fi

release-2.0-netlist-equivalence-fails: $(R20_RESULTS)/4_gpl.v $(R20_RESULTS)/synth/1_synth.v
	@test -n "$(R20_RTL_FILES)" || { echo "no RTL files: $(R20_DESIGN) is missing or lists none"; exit 1; }
	mkdir -p $(R20_NETLIST_EQUIV)
	perl -0pe 's/\b(INV|BUF)x\w+?_ASAP7_75t_(R|L|SL)(\s+\S+\s+\(\.A\([^()]*\),\s*\.Y\(out_valid\)\);)/($$1 eq "INV" ? "BUF" : "INV") . "x2_ASAP7_75t_$$2$$3"/e' \
	  $(R20_RESULTS)/4_gpl.v > $(R20_NETLIST_EQUIV)/gate_changed.v
	! diff $(R20_RESULTS)/4_gpl.v $(R20_NETLIST_EQUIV)/gate_changed.v
	$(call r20_netlist_equivalence,$(R20_NETLIST_EQUIV)/gate_changed.v,gate_changed); \
	if [ $$status -ne 0 ] && $(call equivalence_refuted,$(R20_NETLIST_EQUIV)/gate_changed.log); then \
	  echo "PASS the netlist with the driver of out_valid swapped differs from the RTL of $(R20_DESIGN)"; \
	else \
	  echo "FAIL the netlist with the driver of out_valid swapped not shown to differ from the RTL"; exit 1; \
	fi

# EARLY SIGN-OFF WITHOUT TAPS
# The early run of sign-off must fail its tap rule on a copy of the placed DEF with every tap cell taken out.
R20_SIGNOFF_CONFIG := signoff/trogon_psw_$(R20_TAG).toml
R20_NO_TAPS := $(R20_TESTS)/early_no_taps
EARLY_CORES ?= 4

.PHONY: release-2.0-early-fails

release-2.0-early-fails: $(R20_RESULTS)/4_gpl.def
	mkdir -p $(R20_NO_TAPS)
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
	    else if (inside && /^ *- / && !/ TAPCELL_/) kept++; next } \
	  /^COMPONENTS / { inside = 1; print "COMPONENTS " kept " ;"; next } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && / TAPCELL_/ { next } { print }' $< $< > $(R20_NO_TAPS)/4_gpl.def
	grep -q ' TAPCELL_' $<
	! grep -q ' TAPCELL_' $(R20_NO_TAPS)/4_gpl.def
	! signoff run $(R20_SIGNOFF_CONFIG) --early $(R20_NO_TAPS)/4_gpl.def -j $(EARLY_CORES) --out $(R20_NO_TAPS)/signoff \
	  > $(R20_NO_TAPS)/signoff.log 2>&1
	grep -E '^(FAIL|SIGNOFF) ' $(R20_NO_TAPS)/signoff.log
	grep -q '^FAIL  placement' $(R20_NO_TAPS)/signoff.log
	grep -q '^SIGNOFF FAIL .*; failed: placement;' $(R20_NO_TAPS)/signoff.log

# RELEASE 2.1
# The rules above work on the folders of R20_TAG, as the 2.0 layout rules do, and CI runs them on 2.1.
R21_CI_GOALS := release-2.1-ci-flow release-2.1-flow-fails release-2.1-netlist-equivalence \
  release-2.1-netlist-equivalence-fails release-2.1-early-fails
.PHONY: $(R21_CI_GOALS)

$(R21_CI_GOALS): release-2.1-%:
	$(R21_MAKE) release-2.0-$*
