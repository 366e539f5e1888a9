# MUTANT 93 SCAN CYCLE
# The 2.0 proof of mutant 93 holds scan_en low (run r34). With scan_en free the mutant differs from the frozen
# RTL. One cycle of scan_en marks a stale beat in the skid final, and busy falls in the middle of a rebuild. A
# full-mask start then lets the mutant overwrite a row slot that no group has read. The bench in
# tests/mutant93_scan drives the 2.0 top through that sequence and writes every output in every cycle. It is
# built on the frozen RTL and on the mutant sources of the 2.0 proof rules, and the two traces are compared.
M93_SCAN := build/mutant93_scan
M93_SCAN_BENCH := tests/mutant93_scan/scan_cycle_tb.sv
M93_SCAN_MODELS = tests/rtl_smoke/ICGx1_ASAP7_75t_R.v $(R20_REVISION_DIR)/cells.v tb/release_2_0/fakeram_256x64.v \
  tb/release_2_0/psw_tb_reference.sv
M93_SCAN_MUTANT := $(R20_PROOF_DIR)/m93/src
M93_SCAN_SECONDS ?= 300
# A whole run is 5,060 cycles. A shorter trace than this comes from a bench that stopped early.
M93_SCAN_MIN_CYCLES := 5000
m93_scan_compare = python3 tests/mutant93_scan/compare_traces.py $(1) $(2) --min-cycles $(M93_SCAN_MIN_CYCLES) \
  --after-scan

.PHONY: release-2.0-mutant-93-kill release-2.0-mutant-93-kill-fails

# The mutant is killed when its trace differs from the frozen one after the scan_en cycle and not before, and the
# same stimulus without the scan_en cycle keeps to the interface note on the frozen RTL.
release-2.0-mutant-93-kill: $(M93_SCAN)/frozen_scan.trace $(M93_SCAN)/mutant_scan.trace \
    $(M93_SCAN)/frozen_functional.trace
	@$(call m93_scan_functional,$(M93_SCAN)/frozen_functional.log)
	@$(call m93_scan_verdict,$(M93_SCAN)/frozen_scan.trace,$(M93_SCAN)/mutant_scan.trace)

# The same verdict must fail on the traces without the scan_en cycle, on the frozen RTL against itself and on a
# trace cut short, each for its own reason.
release-2.0-mutant-93-kill-fails: $(M93_SCAN)/frozen_functional.trace $(M93_SCAN)/mutant_functional.trace \
    $(M93_SCAN)/frozen_scan.trace $(M93_SCAN)/frozen_scan_repeat.trace $(M93_SCAN)/mutant_scan.trace
	! ( $(call m93_scan_verdict,$(M93_SCAN)/frozen_functional.trace,$(M93_SCAN)/mutant_functional.trace) ) \
	  > $(M93_SCAN)/verdict_functional.log 2>&1
	cat $(M93_SCAN)/verdict_functional.log
	grep -q '^FAIL 2.0 mutant 93 not killed' $(M93_SCAN)/verdict_functional.log
	! ( $(call m93_scan_verdict,$(M93_SCAN)/frozen_scan.trace,$(M93_SCAN)/frozen_scan_repeat.trace) ) \
	  > $(M93_SCAN)/verdict_frozen.log 2>&1
	cat $(M93_SCAN)/verdict_frozen.log
	grep -q '^FAIL 2.0 mutant 93 not killed' $(M93_SCAN)/verdict_frozen.log
	head -n $$(( $$(wc -l < $(M93_SCAN)/mutant_scan.trace) / 2 )) $(M93_SCAN)/mutant_scan.trace \
	  > $(M93_SCAN)/mutant_scan_short.trace
	! ( $(call m93_scan_verdict,$(M93_SCAN)/frozen_scan.trace,$(M93_SCAN)/mutant_scan_short.trace) ) \
	  > $(M93_SCAN)/verdict_short.log 2>&1
	cat $(M93_SCAN)/verdict_short.log
	grep -q '^FAIL 2.0 mutant 93: no verdict' $(M93_SCAN)/verdict_short.log
	@echo "2.0 mutant 93: not killed without scan_en, the frozen RTL equal to itself and a short trace refused"

# VERDICTS
# $(1) frozen trace, $(2) trace of the mutant
define m93_scan_verdict
	status=0; $(call m93_scan_compare,$(1),$(2)) || status=$$?; \
	case $$status in \
	  0) echo "PASS 2.0 mutant 93 killed: $(notdir $(2)) differs from $(notdir $(1)) after the scan_en cycle" ;; \
	  1) echo "FAIL 2.0 mutant 93 not killed: $(notdir $(2)) equals $(notdir $(1))"; exit 1 ;; \
	  3) echo "FAIL 2.0 mutant 93: $(notdir $(2)) differs from $(notdir $(1)) before the scan_en cycle"; exit 1 ;; \
	  *) echo "FAIL 2.0 mutant 93: no verdict, a trace is missing or unreadable (exit $$status)"; exit 1 ;; \
	esac
endef

# $(1) log of the frozen run without the scan_en cycle
define m93_scan_functional
	if grep -q '^PROTOCOL 0 violations' $(1); then \
	  echo "frozen RTL without the scan_en cycle: no violation of the interface note"; \
	else \
	  grep '^PROTOCOL' $(1) || true; \
	  echo "FAIL 2.0 mutant 93: the stimulus breaks the interface note without scan_en"; exit 1; \
	fi
endef

# BENCHES
# $(1) folder, $(2) RTL sources as Verilator arguments
define m93_scan_build
	rm -rf $(1)
	mkdir -p $(1)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign 0 --x-initial 0 \
	  --top-module scan_cycle_tb -Mdir $(1) -o Vscan_cycle_tb $(M93_SCAN_MODELS) $(2) $(M93_SCAN_BENCH) \
	  > $(1)/verilator.log 2>&1 || { tail -20 $(1)/verilator.log; echo "FAIL 2.0 mutant 93: bench not built"; exit 1; }
endef

$(M93_SCAN)/frozen/Vscan_cycle_tb: $(R20_DESIGN) $(R20_RTL_FILES) $(M93_SCAN_MODELS) $(M93_SCAN_BENCH)
	@test -n "$(R20_RTL_FILES)" || { echo "no RTL files: $(R20_DESIGN) is missing or lists none"; exit 1; }
	$(call m93_scan_build,$(@D),$(R20_RTL_FILES))

# The mutant's sources must differ from the frozen RTL in the one line of the edit.
$(M93_SCAN)/mutant/Vscan_cycle_tb: $(M93_SCAN_MUTANT)/mutant.txt $(M93_SCAN_MODELS) $(M93_SCAN_BENCH)
	@mkdir -p $(M93_SCAN)
	diff -r rtl_2_0 $(M93_SCAN_MUTANT)/rtl > $(M93_SCAN)/mutant_source.diff || true
	test $$(grep -c '^[<>]' $(M93_SCAN)/mutant_source.diff) -eq 2
	grep -q '^diff -r rtl_2_0/psw_row_buffer.v ' $(M93_SCAN)/mutant_source.diff
	$(call m93_scan_build,$(@D),-f $(M93_SCAN_MUTANT)/files.f)

# RUNS
# $(1) bench folder, $(2) plusargs. The trace is kept only when the bench ran to its end.
define m93_scan_run
	rm -f $@ $@.partial
	status=0; timeout $(M93_SCAN_SECONDS) $(M93_SCAN)/$(1)/Vscan_cycle_tb +trace=$@.partial $(2) \
	  > $(basename $@).log 2>&1 || status=$$?; \
	grep -h -E '^(SCAN_EN|STATE|PROTOCOL [0-9]|BENCH)' $(basename $@).log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH DONE' $(basename $@).log; then \
	  tail -5 $(basename $@).log; echo "FAIL 2.0 mutant 93: run $(notdir $(basename $@)) ended with status $$status"; \
	  exit 1; \
	fi
	mv $@.partial $@
endef

$(M93_SCAN)/frozen_scan.trace $(M93_SCAN)/frozen_scan_repeat.trace: $(M93_SCAN)/frozen/Vscan_cycle_tb
	$(call m93_scan_run,frozen,)

$(M93_SCAN)/mutant_scan.trace: $(M93_SCAN)/mutant/Vscan_cycle_tb
	$(call m93_scan_run,mutant,)

$(M93_SCAN)/frozen_functional.trace: $(M93_SCAN)/frozen/Vscan_cycle_tb
	$(call m93_scan_run,frozen,+no_scan)

$(M93_SCAN)/mutant_functional.trace: $(M93_SCAN)/mutant/Vscan_cycle_tb
	$(call m93_scan_run,mutant,+no_scan)
