include tools/equivalence.mk

R20_TESTS := build/tests_2_0

# BENCH COMPARISON
# The 2.0 bench must have the settings, runs and case data of the 1.3 bench, and its files may differ from
# the 1.3 ones in the lines of tests/release_2_0_bench.diff alone.
R20_BENCH_CHANGES := tests/release_2_0_bench.diff
R20_SPOILED := $(R20_TESTS)/bench_spoiled
r20_compare_bench = python3 scripts/compare_bench.py $(1) $(REVISION_SOURCE)/design_1_3.json \
  --changes $(R20_BENCH_CHANGES) --revisions 0103 0200

.PHONY: release-2.0-bench-compare release-2.0-bench-compare-fails

release-2.0-bench-compare: $(REVISION_SOURCE)/design_1_3.json $(ECO_SOURCE)/design_1_1.json
	@mkdir -p $(R20_TESTS)
	$(call r20_compare_bench,$(R20_DESIGN)) 2>&1 | tee $(R20_TESTS)/bench_compare.log

# The comparison must fail on a copy of the design file whose third run lost its test, naming that run, and
# on a copy of the bench with one line changed that does not hold REVISION.
release-2.0-bench-compare-fails: $(REVISION_SOURCE)/design_1_3.json $(ECO_SOURCE)/design_1_1.json
	rm -rf $(R20_SPOILED)
	mkdir -p $(R20_SPOILED)/tb
	sed 's/"+test=random +seed=1"/"+seed=4"/' $(R20_DESIGN) > $(R20_SPOILED)/plusarg.json
	! cmp -s $(R20_DESIGN) $(R20_SPOILED)/plusarg.json
	! $(call r20_compare_bench,$(R20_SPOILED)/plusarg.json) > $(R20_SPOILED)/plusarg.log 2>&1
	grep -E '^FAIL' $(R20_SPOILED)/plusarg.log
	grep -q "^FAIL plusargs: run 3 is '+seed=4'" $(R20_SPOILED)/plusarg.log
	cp tb/release_2_0/*.sv $(R20_SPOILED)/tb/
	sed -i 's/^  int seed = 1;$$/  int seed = 2;/' $(R20_SPOILED)/tb/trogon_psw_tb.sv
	! cmp -s tb/release_2_0/trogon_psw_tb.sv $(R20_SPOILED)/tb/trogon_psw_tb.sv
	sed 's|"tb/release_2_0/|"$(R20_SPOILED)/tb/|' $(R20_DESIGN) > $(R20_SPOILED)/bench_line.json
	! $(call r20_compare_bench,$(R20_SPOILED)/bench_line.json) > $(R20_SPOILED)/bench_line.log 2>&1
	grep -E '^(FAIL|  not )' $(R20_SPOILED)/bench_line.log
	grep -q '^  not allowed: +  int seed = 2;' $(R20_SPOILED)/bench_line.log

# 2.0 BENCH ON THE 1.3 RTL
# The status run reads REVISION. On the 1.3 RTL the 2.0 bench must fail it on the value read at address 04
# and on nothing else, while the same files with the 2.0 RTL pass it.
R20_BENCH_WORK := $(R20_TESTS)/bench_on_1_3
R20_BENCH_MODELS = $(CELL_MODELS) tb/release_2_0/fakeram_256x64.v
R20_TESTBENCH := tb/release_2_0/psw_tb_reference.sv tb/release_2_0/trogon_psw_tb.sv
R20_STATUS_RUN := +test=status +seed=1
R20_REVISION_ERROR := ERROR  register 04 read 0103, expected 0200

.PHONY: release-2.0-bench-fails-1.3

release-2.0-bench-fails-1.3: $(REVISION_SOURCE)/design_1_3.json $(ECO_SOURCE)/design_1_1.json
	@test -n "$(R20_RTL_FILES)" || { echo "no RTL files: $(R20_DESIGN) is missing or lists none"; exit 1; }
	rm -rf $(R20_BENCH_WORK)
	mkdir -p $(R20_BENCH_WORK)
	@printf '%s\n' $(R20_BENCH_MODELS) $(R20_RTL_FILES) $(R20_TESTBENCH) > $(R20_BENCH_WORK)/rtl_2_0.f
	@printf '%s\n' $(R20_BENCH_MODELS) $(REVISION_RTL_FILES) $(R20_TESTBENCH) > $(R20_BENCH_WORK)/rtl_1_3.f
	$(call run_sim,$(R20_BENCH_WORK)/rtl_2_0.f,trogon_psw_tb) $(R20_STATUS_RUN) > $(R20_BENCH_WORK)/rtl_2_0.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -h '^BENCH' $(R20_BENCH_WORK)/rtl_2_0.log || tail -5 $(R20_BENCH_WORK)/rtl_2_0.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(R20_BENCH_WORK)/rtl_2_0.log
	! $(call run_sim,$(R20_BENCH_WORK)/rtl_1_3.f,trogon_psw_tb) $(R20_STATUS_RUN) > $(R20_BENCH_WORK)/rtl_1_3.log 2>&1
	grep -h -E '^BENCH|  ERROR  ' $(R20_BENCH_WORK)/rtl_1_3.log || tail -5 $(R20_BENCH_WORK)/rtl_1_3.log
	grep -q '^BENCH FAIL' $(R20_BENCH_WORK)/rtl_1_3.log
	grep -q '$(R20_REVISION_ERROR)' $(R20_BENCH_WORK)/rtl_1_3.log
	! grep '  ERROR  ' $(R20_BENCH_WORK)/rtl_1_3.log | grep -v '$(R20_REVISION_ERROR)'

# 2.0 RTL EQUIVALENCE
# With REVISION set to 0x0103 the 2.0 RTL must be equal to the 1.3 RTL, and with its default of 0x0200 it
# must differ. The checker takes no RTL as its candidate, so the 2.0 RTL is synthesized with each value in a
# folder of its own and compared with a reference of the 1.3 RTL, the stages of that synthesis serving as
# hints. An undecided run fails both targets.
R20_EQUIV_WORK := $(R20_TESTS)/rtl_equivalence
R20_SYNTH_THREADS := 4
# The refutation takes about two minutes alone. The budget bounds a CI run that would else wait half an hour.
R20_EQUIV_WALL_S ?= 600
R20_SYNTH_INPUTS = $(call stamp,$(R20_RTL_FILES) tools/synth_parameter.tcl tools/synth.tcl tools/tools.mk \
  flow/flow.mk $(FUNC_SDC))

# $(1) folder, $(2) parameters of the top
define r20_synthesis
	@test -n "$(R20_RTL_FILES)" || { echo "no RTL files: $(R20_DESIGN) is missing or lists none"; exit 1; }
	@mkdir -p $(1)/logs
	SYNTH_PARAMETERS="$(2)" FLOW_THREADS=$(R20_SYNTH_THREADS) $(SYNTH_EXE) tools/synth_parameter.tcl $(1) \
	  $(R20_RTL_FILES) 2>&1 | tee $(1)/logs/1_synth.log
endef

# The flow's own rule for 1_synth.v takes over in the makes that run the equivalence on these folders.
ifeq ($(RESULTS_DIR),$(RELEASE_1_0))

$(R20_EQUIV_WORK)/revision_0103/1_synth.v: $(R20_SYNTH_INPUTS)
	$(call r20_synthesis,$(@D),REVISION=16'h0103)

$(R20_EQUIV_WORK)/revision_default/1_synth.v: $(R20_SYNTH_INPUTS)
	$(call r20_synthesis,$(@D),)

endif

# $(1) folder of the synthesis. Leaves the make's exit status in status and the log in $(1)/equivalence.log.
define r20_equivalence
	$(MAKE) --no-print-directory equivalence RESULTS_DIR=$(R20_EQUIV_WORK)/$(1) STAMPS=$(STAMPS) \
	  EQUIV_NETLIST=$(R20_EQUIV_WORK)/$(1)/1_synth.v RTL_FILES="$(REVISION_RTL_FILES)" EQUIV_WALL_S=$(R20_EQUIV_WALL_S) \
	  -o $(R20_EQUIV_WORK)/$(1)/1_synth.v > $(R20_EQUIV_WORK)/$(1)/equivalence.log 2>&1 && status=0 || status=$$?; \
	$(call equivalence_verdict,$(R20_EQUIV_WORK)/$(1)/equivalence.log) \
	  || { tail -5 $(R20_EQUIV_WORK)/$(1)/equivalence.log; echo "no verdict: the check did not run to its end"; }; \
	if $(call equivalence_undecided,$(R20_EQUIV_WORK)/$(1)/equivalence.log); then \
	  echo "FAIL the checker could not decide (log $(R20_EQUIV_WORK)/$(1)/equivalence.log)"; exit 1; \
	fi
endef

.PHONY: release-2.0-rtl-equivalence release-2.0-rtl-equivalence-fails

release-2.0-rtl-equivalence: $(R20_EQUIV_WORK)/revision_0103/1_synth.v $(REVISION_SOURCE)/design_1_3.json
	$(call r20_equivalence,revision_0103); \
	if [ $$status -eq 0 ] && $(call equivalence_proved,$(R20_EQUIV_WORK)/revision_0103/equivalence.log); then \
	  echo "PASS 2.0 RTL with REVISION 0x0103 equal to the 1.3 RTL"; \
	else \
	  echo "FAIL 2.0 RTL with REVISION 0x0103 not proved equal to the 1.3 RTL"; exit 1; \
	fi

release-2.0-rtl-equivalence-fails: $(R20_EQUIV_WORK)/revision_default/1_synth.v $(REVISION_SOURCE)/design_1_3.json
	$(call r20_equivalence,revision_default); \
	if [ $$status -ne 0 ] && $(call equivalence_refuted,$(R20_EQUIV_WORK)/revision_default/equivalence.log); then \
	  echo "PASS 2.0 RTL with REVISION 0x0200 differs from the 1.3 RTL"; \
	else \
	  echo "FAIL 2.0 RTL with REVISION 0x0200 not shown to differ from the 1.3 RTL"; exit 1; \
	fi
