R21_DESIGN := design_2_1.json
R21_TESTS := build/tests_2_1
R21_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R21_DESIGN)"))["files"]))' 2>/dev/null)
R21_TESTBENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R21_DESIGN)"))["bench"]["files"]))' 2>/dev/null)

# BENCH COMPARISON
# The 2.1 bench must have the settings, runs and case data of the 2.0 bench, and its files may differ from
# the 2.0 ones in the lines of tests/release_2_1_bench.diff alone. Those lines hold the short core reset phase
# as well as REVISION, so the comparison takes --more-changes.
R21_BENCH_CHANGES := tests/release_2_1_bench.diff
R21_SPOILED := $(R21_TESTS)/bench_spoiled
r21_compare_bench = python3 scripts/compare_bench.py $(1) design_2_0.json --changes $(2) --revisions 0200 0201 \
  --more-changes

.PHONY: release-2.1-bench-compare release-2.1-bench-compare-fails

release-2.1-bench-compare: $(ECO_SOURCE)/design_1_1.json
	@mkdir -p $(R21_TESTS)
	$(call r21_compare_bench,$(R21_DESIGN),$(R21_BENCH_CHANGES)) 2>&1 | tee $(R21_TESTS)/bench_compare.log

# The comparison must fail on a copy of the design file whose third run lost its test, naming that run, on a
# copy of the bench with one line changed that the diff does not hold, and on a copy of the diff without its
# REVISION lines.
release-2.1-bench-compare-fails: $(ECO_SOURCE)/design_1_1.json
	rm -rf $(R21_SPOILED)
	mkdir -p $(R21_SPOILED)/tb
	sed 's/"+test=random +seed=1"/"+seed=4"/' $(R21_DESIGN) > $(R21_SPOILED)/plusarg.json
	! cmp -s $(R21_DESIGN) $(R21_SPOILED)/plusarg.json
	! $(call r21_compare_bench,$(R21_SPOILED)/plusarg.json,$(R21_BENCH_CHANGES)) > $(R21_SPOILED)/plusarg.log 2>&1
	grep -E '^FAIL' $(R21_SPOILED)/plusarg.log
	grep -q "^FAIL plusargs: run 3 is '+seed=4'" $(R21_SPOILED)/plusarg.log
	cp tb/release_2_1/trogon_psw_tb.sv $(R21_SPOILED)/tb/
	sed -i 's/^  int seed = 1;$$/  int seed = 2;/' $(R21_SPOILED)/tb/trogon_psw_tb.sv
	! cmp -s tb/release_2_1/trogon_psw_tb.sv $(R21_SPOILED)/tb/trogon_psw_tb.sv
	sed 's|"tb/release_2_1/|"$(R21_SPOILED)/tb/|' $(R21_DESIGN) > $(R21_SPOILED)/bench_line.json
	! $(call r21_compare_bench,$(R21_SPOILED)/bench_line.json,$(R21_BENCH_CHANGES)) > $(R21_SPOILED)/bench_line.log 2>&1
	grep -E '^(FAIL|  not )' $(R21_SPOILED)/bench_line.log
	grep -q '^  not allowed: +  int seed = 2;' $(R21_SPOILED)/bench_line.log
	grep -v 'REVISION' $(R21_BENCH_CHANGES) > $(R21_SPOILED)/no_revision.diff
	! cmp -s $(R21_BENCH_CHANGES) $(R21_SPOILED)/no_revision.diff
	! $(call r21_compare_bench,$(R21_DESIGN),$(R21_SPOILED)/no_revision.diff) > $(R21_SPOILED)/no_revision.log 2>&1
	grep -E '^FAIL' $(R21_SPOILED)/no_revision.log
	grep -q '^FAIL changes: no removed line holds REVISION 0200' $(R21_SPOILED)/no_revision.log
	grep -q '^FAIL changes: no added line holds REVISION 0201' $(R21_SPOILED)/no_revision.log

# SHORT CORE RESET
# The short_reset run must pass on the 2.1 RTL. With the 2.0 psw_core_reset.v in its place each of the four
# cases (+short_case=N) must fail on the short reset checks and on nothing else: corr_ready high at edge E + 4
# after a reset of one edge or E + 5 after one of two, the write offered from E + 3 taken there, and the next
# rebuild's beats that read the lost pair.
R21_SHORT_WORK := $(R21_TESTS)/short_reset
R21_BENCH_MODELS = $(CELL_MODELS) tb/release_2_0/fakeram_256x64.v
R21_UNREPAIRED_FILES = $(patsubst rtl_2_1/psw_core_reset.v,rtl_2_0/psw_core_reset.v,$(R21_RTL_FILES))
R21_READY_ERROR = ERROR  handshake output[a-z_ ]* corr_ready[a-z_ ]* not low at edge E \+ $(1) of the core reset
R21_WRITE_ERROR_1 := ERROR  short core reset of 1 edge: write offered from E + 3 taken at edge E + 4, not X + 6 (E + 7)
R21_WRITE_ERROR_2 := ERROR  short core reset of 2 edges: write offered from E + 3 taken at edge E + 5, not X + 6 (E + 8)
R21_LOST_WRITE_ERROR := ERROR  rebuild [0-9]+ mask [0-9a-f]{4} pattern 0 beat [0-9]+ \(tone
R21_SHORT_ERRORS := ERROR  (handshake output[a-z_ ]* not low at edge E \+ [3-7] |short core reset of |rebuild [0-9]+ mask )

.PHONY: release-2.1-short-reset

release-2.1-short-reset: $(ECO_SOURCE)/design_1_1.json
	@test -n "$(R21_RTL_FILES)" || { echo "no RTL files: $(R21_DESIGN) is missing or lists none"; exit 1; }
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(R21_SHORT_WORK)
	mkdir -p $(R21_SHORT_WORK)
	@printf '%s\n' $(R21_BENCH_MODELS) $(R21_RTL_FILES) $(R21_TESTBENCH) > $(R21_SHORT_WORK)/repaired.f
	@printf '%s\n' $(R21_BENCH_MODELS) $(R21_UNREPAIRED_FILES) $(R21_TESTBENCH) > $(R21_SHORT_WORK)/unrepaired.f
	grep -qx 'rtl_2_0/psw_core_reset.v' $(R21_SHORT_WORK)/unrepaired.f
	! grep -qx 'rtl_2_1/psw_core_reset.v' $(R21_SHORT_WORK)/unrepaired.f

	$(call run_sim,$(R21_SHORT_WORK)/repaired.f,trogon_psw_tb) +test=short_reset > $(R21_SHORT_WORK)/repaired.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -h -E '^BENCH|  ERROR  |short core reset of' $(R21_SHORT_WORK)/repaired.log || tail -5 $(R21_SHORT_WORK)/repaired.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(R21_SHORT_WORK)/repaired.log

	for case in 0 1 2 3; do \
	  edges=$$((case % 2 + 1)); log=$(R21_SHORT_WORK)/unrepaired_$$case.log; \
	  if $(call run_sim,$(R21_SHORT_WORK)/unrepaired.f,trogon_psw_tb) +test=short_reset +short_case=$$case > $$log 2>&1; then \
	    echo "FAIL case $$case passed on the unrepaired core reset"; exit 1; \
	  fi; \
	  grep -h -E '^BENCH|  ERROR  |short core reset of' $$log | cut -c1-150; \
	  if [ $$edges -eq 1 ]; then ready='$(call R21_READY_ERROR,4)'; write='$(R21_WRITE_ERROR_1)'; \
	  else ready='$(call R21_READY_ERROR,5)'; write='$(R21_WRITE_ERROR_2)'; fi; \
	  grep -q '^BENCH FAIL' $$log && grep -q -E "$$ready" $$log && grep -q -F "$$write" $$log \
	    && grep -q -E '$(R21_LOST_WRITE_ERROR)' $$log \
	    || { echo "FAIL case $$case: an expected error is missing"; exit 1; }; \
	  if grep '  ERROR  ' $$log | grep -v -E '$(R21_SHORT_ERRORS)'; then \
	    echo "FAIL case $$case: errors besides the short reset checks"; exit 1; \
	  fi; \
	done
	@echo "PASS short_reset passes on the 2.1 core reset and fails in each case on the 2.0 one"
