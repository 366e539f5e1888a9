include tools/equivalence.mk

R20_TESTS := build/tests_$(R20_TAG)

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
# With REVISION set to 0x0103 the 2.0 baseline RTL must be equal to the 1.3 RTL, and with its default of 0x0200
# it must differ. The recovery's RTL is proved equal to the baseline's at the outputs over time by
# make release-2.0-step2-proof, since its gated registers differ from 1.3's by design. The checker takes no RTL
# as its candidate, so the baseline RTL is synthesized with each value in a folder of its own and compared with
# a reference of the 1.3 RTL, the stages of that synthesis serving as hints. An undecided run fails both
# targets.
R20_EQUIV_WORK := $(R20_TESTS)/rtl_equivalence
R20_SYNTH_THREADS := 4
# The refutation takes about two minutes alone. The budget bounds a CI run that would else wait half an hour.
R20_EQUIV_WALL_S ?= 600
R20_BASELINE_RTL_FILES = $(patsubst rtl_2_0/%,tests/release_2_0_proof/baseline/%,$(R20_RTL_FILES))
R20_SYNTH_INPUTS = $(call stamp,$(R20_BASELINE_RTL_FILES) tools/synth_parameter.tcl tools/synth.tcl tools/tools.mk \
  flow/flow.mk $(FUNC_SDC))

# $(1) folder, $(2) parameters of the top
define r20_synthesis
	@test -n "$(R20_RTL_FILES)" || { echo "no RTL files: $(R20_DESIGN) is missing or lists none"; exit 1; }
	@mkdir -p $(1)/logs
	SYNTH_PARAMETERS="$(2)" FLOW_THREADS=$(R20_SYNTH_THREADS) $(SYNTH_EXE) tools/synth_parameter.tcl $(1) \
	  $(R20_BASELINE_RTL_FILES) 2>&1 | tee $(1)/logs/1_synth.log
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
	  echo "PASS 2.0 baseline RTL with REVISION 0x0103 equal to the 1.3 RTL"; \
	else \
	  echo "FAIL 2.0 baseline RTL with REVISION 0x0103 not proved equal to the 1.3 RTL"; exit 1; \
	fi

release-2.0-rtl-equivalence-fails: $(R20_EQUIV_WORK)/revision_default/1_synth.v $(REVISION_SOURCE)/design_1_3.json
	$(call r20_equivalence,revision_default); \
	if [ $$status -ne 0 ] && $(call equivalence_refuted,$(R20_EQUIV_WORK)/revision_default/equivalence.log); then \
	  echo "PASS 2.0 baseline RTL with REVISION 0x0200 differs from the 1.3 RTL"; \
	else \
	  echo "FAIL 2.0 baseline RTL with REVISION 0x0200 not shown to differ from the 1.3 RTL"; exit 1; \
	fi

# 2.0 MUTANT PROOFS
# The 2.0 mutation check leaves 11, 20, 93, 99 and 102 (10 in place of 11 on the baseline, run r24). Mutants 20,
# 99 and 102 are the 1.3 survivors 19, 99 and 102, made by the edits of 1.0's 17, 99 and 101, and are proved equal
# to the 2.0 RTL by the 1.3 miter.
# Mutant 3, the same edit of result_q as in 1.3, must be refuted. Mutant 93 is proved with scan_en and test_mode
# held at 0, by rules of its own below.
R20_PROOF_DIR := build/mut_proofs_$(R20_TAG)
R20_REVISION_MUTANT ?= 11
R20_PROOF_MUTANTS := 20:17 99:99 102:101
R20_PROOF_KILLED := 3:3
R20_PROOF_FUNCTIONAL := 93:93 93s:93s
r20_proof_edit = $(word 2,$(subst :, ,$(filter $(1):%,$(R20_PROOF_MUTANTS) $(R20_PROOF_KILLED) $(R20_PROOF_FUNCTIONAL))))
R20_PROOF_NUMBERS := $(foreach entry,$(R20_PROOF_MUTANTS),$(firstword $(subst :, ,$(entry))))
R20_PROOF_KILLED_NUMBERS := $(foreach entry,$(R20_PROOF_KILLED),$(firstword $(subst :, ,$(entry))))

# mutate.py edits files under rtl/, so the 2.0 RTL is copied there with a design.json of its own.
R20_PROOF_SOURCE := $(R20_PROOF_DIR)/source
R20_PROOF_RTL = $(patsubst $(R20_RTL_DIR)/%,rtl/%,$(filter-out $(addprefix $(R20_RTL_DIR)/,psw_ring_node.v psw_reset_sync.v \
  psw_revision.v),$(R20_RTL_FILES)))

# The boxes are read by the SystemVerilog reader itself, because it ignores the parameters of a box read before
# and then rejects the REVISION override on the ring node.
r20_proof_read = yosys -q -l $(2).log -p 'read_slang --top trogon_psw --ignore-timing --ignore-assertions \
  --empty-blackboxes $(R20_PROOF_DIR)/boxes.v $(addprefix $(1),$(R20_PROOF_RTL)); \
  proc; flatten; memory_map; opt_clean; write_json $(2).json'

.PHONY: release-2.0-mutant-proofs release-2.0-mutant-proof-fails
.PRECIOUS: $(R20_PROOF_DIR)/gold/cut.json $(R20_PROOF_DIR)/m%/src/mutant.txt $(R20_PROOF_DIR)/m%/cut.json \
  $(R20_PROOF_DIR)/m%/induction.json $(R20_PROOF_DIR)/m%/status

release-2.0-mutant-proofs: $(foreach number,$(R20_PROOF_NUMBERS),$(R20_PROOF_DIR)/m$(number)/proved) \
    $(R20_PROOF_DIR)/revision/m11/proved
	@echo "$(R20_RELEASE) mutant proofs: $(R20_PROOF_NUMBERS) proved equal to the $(R20_RELEASE) RTL, $(R20_REVISION_MUTANT) proved equal in the ring node"

release-2.0-mutant-proof-fails: $(foreach number,$(R20_PROOF_KILLED_NUMBERS),$(R20_PROOF_DIR)/m$(number)/refuted) \
    $(R20_PROOF_DIR)/revision/high/unproved
	@echo "$(R20_RELEASE) mutant proofs: $(R20_PROOF_KILLED_NUMBERS) refuted and tie_low stuck at 1 not proved, as they must be"

# BOXES AND SOURCE
$(R20_PROOF_DIR)/boxes.v: tests/mutant_proofs/boxes.v
	@mkdir -p $(@D)
	sed -E -e 's/\[1:0\]( +event_(req|ack))/[2:0]\1/' -e 's/\[34:0\]( +cfg_snapshot)/[35:0]\1/' \
	  -e 's/^module psw_ring_node \(/module psw_ring_node #(parameter [15:0] REVISION = 0) (/' $< > $@
	test $$(grep -c '\[2:0\] *event_' $@) -eq 2
	test $$(grep -c '\[35:0\] *cfg_snapshot' $@) -eq 1
	grep -q 'module psw_ring_node #(parameter' $@

$(R20_PROOF_SOURCE)/design.json: $(R20_DESIGN) $(R20_RTL_FILES)
	@test -n "$(R20_RTL_FILES)" || { echo "no RTL files: $(R20_DESIGN) is missing or lists none"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(R20_RTL_FILES) $(@D)/rtl/
	sed 's|"$(R20_RTL_DIR)/|"rtl/|' $(R20_DESIGN) > $@

# 2.0 RTL AND MUTANTS
$(R20_PROOF_DIR)/gold/cut.json: $(R20_PROOF_SOURCE)/design.json $(R20_PROOF_DIR)/boxes.v tests/mutant_proofs/cut_design.py
	@mkdir -p $(@D)
	$(call r20_proof_read,$(R20_PROOF_SOURCE)/,$(@D)/read)
	$(call mutant_proof_cut,$(@D)/read,$@)

$(R20_PROOF_DIR)/m%/src/mutant.txt: $(R20_PROOF_SOURCE)/design.json tests/mutant_proofs/mutate.py
	rm -rf $(@D)
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/mutate.py $(call r20_proof_edit,$*) $(@D) --root $(R20_PROOF_SOURCE)
	sed -i 's/^/$(R20_RELEASE) mutant $* is /' $@

$(R20_PROOF_DIR)/m%/cut.json: $(R20_PROOF_DIR)/m%/src/mutant.txt $(R20_PROOF_DIR)/boxes.v tests/mutant_proofs/cut_design.py
	$(call r20_proof_read,$(@D)/src/,$(@D)/read)
	$(call mutant_proof_cut,$(@D)/read,$@)

# MITER AND PROOF
# The lanes are those of 1.3, so the miter takes the 1.3 form of the 1.0 options.
$(R20_PROOF_DIR)/m%/share.args: $(wildcard tests/mutant_proofs/mutant*.args)
	@mkdir -p $(@D)
	sed -E 's/\\\.result_q\$$=/\\.(result_q|result_saturated)$$=/' \
	  tests/mutant_proofs/mutant$(call r20_proof_edit,$*).args > $@
	grep -q 'result_saturated' $@

$(R20_PROOF_DIR)/m%/induction.json: $(R20_PROOF_DIR)/gold/cut.json $(R20_PROOF_DIR)/m%/cut.json \
    tests/mutant_proofs/build_miter.py $(R20_PROOF_DIR)/m%/share.args
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/build_miter.py $(R20_PROOF_DIR)/gold/cut.json \
	  $(@D)/cut.json $@ --share @$(@D)/share.args

$(R20_PROOF_DIR)/m%/status: $(R20_PROOF_DIR)/m%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/induction
	cp tests/mutant_proofs/induction.sby $(@D)/induction.sby
	cd $(@D) && status=0 && timeout $(MUTANT_PROOF_SECONDS) sby -f induction.sby > induction.log 2>&1 \
	  || status=$$?; echo "sby exit $$status" >> induction.log
	grep -h "DONE\|sby exit" $(@D)/induction.log > $@

$(R20_PROOF_DIR)/m%/proved: $(R20_PROOF_DIR)/m%/status
	@if grep -q "DONE (PASS" $<; then \
	  cp $< $@; cat $(@D)/src/mutant.txt $@; \
	else \
	  rm -f $@; cat $(@D)/src/mutant.txt $<; echo "$(R20_RELEASE) mutant $*: not proved"; exit 1; \
	fi

$(R20_PROOF_DIR)/m%/refuted: $(R20_PROOF_DIR)/m%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/bmc $@
	sed -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth $(MUTANT_PROOF_BMC_DEPTH)/' \
	  tests/mutant_proofs/induction.sby > $(@D)/bmc.sby
	cd $(@D) && status=0 && timeout $(MUTANT_PROOF_SECONDS) sby -f bmc.sby > bmc.log 2>&1 || status=$$?; \
	  echo "sby exit $$status" >> bmc.log
	@if grep -q "DONE (FAIL" $(@D)/bmc.log; then \
	  grep -h "failed assertion\|DONE" $(@D)/bmc.log > $@; cat $(@D)/src/mutant.txt $@; \
	else \
	  tail -3 $(@D)/bmc.log; echo "$(R20_RELEASE) mutant $*: no counterexample"; exit 1; \
	fi

# MUTANT 93
# In RTL scan_en opens every clock gate, and the scan multiplexers come only with layout, so a cycle of scan_en
# loads the gated registers with their functional D. In 2.0 the skid is gated, and such a cycle can mark a
# stale beat final, after which 93 differs at out_data (run r34). In silicon the same cycle shifts the chains.
# The miter therefore assumes scan_en and test_mode low in both designs, the functional mode in which the
# sign-off's equivalence compares as well, and takes the 1.0 options of 93 unchanged otherwise. The proof
# took 19 minutes in two runs, but its 1.0 twin varied between 30 and 40, so it is kept out of
# release-2.0-mutant-proofs and sign-off does not run it.
R20_PROOF_DEPTH_93 ?= 3

.PHONY: release-2.0-mutant-proof-93 release-2.0-mutant-proof-93-fails

release-2.0-mutant-proof-93: $(R20_PROOF_DIR)/m93/proved
	@echo "$(R20_RELEASE) mutant proofs: 93 proved equal to the $(R20_RELEASE) RTL with scan_en and test_mode at 0"

release-2.0-mutant-proof-93-fails: $(R20_PROOF_DIR)/m93s/refuted $(R20_PROOF_DIR)/m93s/unproved \
    $(R20_PROOF_DIR)/m93_scan_free/unproved
	@echo "$(R20_RELEASE) mutant proofs: 93s refuted and not proved, 93 not proved with scan_en free, as they must be"

$(R20_PROOF_DIR)/m93/share.args $(R20_PROOF_DIR)/m93s/share.args: tests/mutant_proofs/mutant93.args
	@mkdir -p $(@D)
	cat $< > $@
	printf '%s\n' --constant scan_en=0 --constant test_mode=0 >> $@

# The same miter of 93 without the constraint must not prove. Its induction step fails within a minute on the
# skid's final beat, with scan_en high in the cycle before.
$(R20_PROOF_DIR)/m93_scan_free/induction.json: $(R20_PROOF_DIR)/gold/cut.json $(R20_PROOF_DIR)/m93/cut.json \
    tests/mutant_proofs/build_miter.py tests/mutant_proofs/mutant93.args
	@mkdir -p $(@D)/src
	sed 's/$$/, scan_en and test_mode free/' $(R20_PROOF_DIR)/m93/src/mutant.txt > $(@D)/src/mutant.txt
	$(MUTANT_PROOF_PYTHON) tests/mutant_proofs/build_miter.py $(R20_PROOF_DIR)/gold/cut.json \
	  $(R20_PROOF_DIR)/m93/cut.json $@ --share @tests/mutant_proofs/mutant93.args

$(R20_PROOF_DIR)/m93/status $(R20_PROOF_DIR)/m93s/status $(R20_PROOF_DIR)/m93_scan_free/status: \
    $(R20_PROOF_DIR)/%/status: $(R20_PROOF_DIR)/%/induction.json tests/mutant_proofs/induction.sby
	rm -rf $(@D)/induction
	sed 's/^depth .*/depth $(R20_PROOF_DEPTH_93)/' tests/mutant_proofs/induction.sby > $(@D)/induction.sby
	cd $(@D) && status=0 && start=$$(date +%s) && timeout $(MUTANT_PROOF_SECONDS) sby -f induction.sby > induction.log 2>&1 \
	  || status=$$?; echo "sby exit $$status after $$(( $$(date +%s) - start )) s" >> induction.log
	grep -h "DONE\|sby exit" $(@D)/induction.log > $@

$(R20_PROOF_DIR)/m93s/unproved $(R20_PROOF_DIR)/m93_scan_free/unproved: $(R20_PROOF_DIR)/m%/unproved: \
    $(R20_PROOF_DIR)/m%/status
	@if grep -q "DONE (PASS" $<; then \
	  rm -f $@; cat $(@D)/src/mutant.txt $<; echo "$(R20_RELEASE) mutant $*: proved, so the proof of 93 cannot be trusted"; exit 1; \
	elif ! grep -q "DONE (FAIL\|DONE (UNKNOWN" $<; then \
	  rm -f $@; cat $<; echo "$(R20_RELEASE) mutant $*: the proof did not run to its end"; exit 1; \
	else \
	  cp $< $@; cat $(@D)/src/mutant.txt $@; \
	fi

# REVISION MUTANT
# Mutant 11 ties pin A of u_ring_node.u_revision.g_bit[6].u_bit to 0 in place of the tie-low net. It lies inside
# the ring node box, so the miter above cannot see it. Instead the ring node with the mutant is proved equal to
# the 2.0 ring node at every output, its registers matched by name, with the kit's models of the three cells.
# The same edit with the pin tied to 1 flips bit 6 of REVISION and must be left unproved at that bit.
R20_REVISION_DIR := $(R20_PROOF_DIR)/revision

# $(1) value of the pin
r20_revision_edit = sed 's/\(\.A (VALUE\[bit_index\] ? tie_high : \)tie_low)/\1(bit_index == 6) ? 1'\''b$(1) : tie_low)/'

# $(1) folder of the mutated psw_revision.v
r20_revision_equivalence = yosys -q -l $(1)/equivalence.log -p ' \
  read_slang --top psw_ring_node --ignore-timing --ignore-assertions $(R20_REVISION_DIR)/cells.v \
    $(R20_RTL_DIR)/psw_synchronizer.v $(R20_RTL_DIR)/psw_revision.v $(R20_RTL_DIR)/psw_ring_node.v; \
  proc; flatten; opt_clean; rename psw_ring_node gold; design -stash gold; \
  read_slang --top psw_ring_node --ignore-timing --ignore-assertions $(R20_REVISION_DIR)/cells.v \
    $(R20_RTL_DIR)/psw_synchronizer.v $(1)/psw_revision.v $(R20_RTL_DIR)/psw_ring_node.v; \
  proc; flatten; opt_clean; rename psw_ring_node mutant; design -stash mutant; \
  design -copy-from gold -as gold gold; design -copy-from mutant -as mutant mutant; \
  equiv_make gold mutant equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status'

$(R20_REVISION_DIR)/cells.v: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	awk '/^module (TIELOx1|TIEHIx1|BUFx2)_ASAP7_75t_R /,/^endmodule/' $(CELL_MODELS) > $@
	test $$(grep -c '^module' $@) -eq 3
	test $$(grep -c '^[[:space:]]*buf (' $@) -eq 3

$(R20_REVISION_DIR)/m11/psw_revision.v: $(R20_RTL_DIR)/psw_revision.v
	@mkdir -p $(@D)
	$(call r20_revision_edit,0) $< > $@
	! cmp -s $< $@

$(R20_REVISION_DIR)/high/psw_revision.v: $(R20_RTL_DIR)/psw_revision.v
	@mkdir -p $(@D)
	$(call r20_revision_edit,1) $< > $@
	! cmp -s $< $@

$(R20_REVISION_DIR)/%/equivalence.log: $(R20_REVISION_DIR)/%/psw_revision.v $(R20_REVISION_DIR)/cells.v \
    $(R20_RTL_DIR)/psw_ring_node.v $(R20_RTL_DIR)/psw_synchronizer.v
	$(call r20_revision_equivalence,$(@D)) && status=0 || status=$$?; echo "yosys exit $$status" >> $@

$(R20_REVISION_DIR)/m11/proved: $(R20_REVISION_DIR)/m11/equivalence.log
	@grep -h "^Found .* \$$equiv cells in equiv\|Of those cells\|yosys exit" $< | tee $@.tmp
	@if grep -q "yosys exit 0" $< && grep -q "Of those cells [1-9][0-9]* are proven and 0 are unproven" $<; then \
	  mv $@.tmp $@; echo "$(R20_RELEASE) mutant $(R20_REVISION_MUTANT): u_ring_node equal to the $(R20_RELEASE) ring node at every output"; \
	else \
	  rm -f $@.tmp $@; echo "$(R20_RELEASE) mutant $(R20_REVISION_MUTANT): not proved"; exit 1; \
	fi

$(R20_REVISION_DIR)/high/unproved: $(R20_REVISION_DIR)/high/equivalence.log
	@grep -h "Of those cells\|Unproven\|yosys exit" $< | tee $@.tmp
	@if grep -q "yosys exit 0" $< && grep -q 'Unproven .*\\u_revision\.value_gold \[6\]' $<; then \
	  mv $@.tmp $@; echo "tie_low stuck at 1 on g_bit[6]: ring node not proved equal at bit 6 of REVISION"; \
	else \
	  rm -f $@.tmp $@; echo "tie_low stuck at 1 on g_bit[6]: the check did not single out bit 6"; exit 1; \
	fi
