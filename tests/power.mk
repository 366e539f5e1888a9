# POWER ON THE WORKLOAD
# The breakdown reads the out folder of the sign-off's power check of a release, which is written by
#   signoff run signoff/trogon_psw_1_3.toml --only power -j 4 --out build/signoff/power_1_3
# POWER_RELEASE is 1.3 or 2.0, and POWER_OTHER is the release that power-compare sets beside it.
POWER_RELEASE ?= 1.3
POWER_OTHER ?= 2.0
POWER_WORK := build/power_work
power_tag = $(subst .,_,$(1))
# POWER_OUT_1_3 or POWER_OUT_2_0 can name another out folder, such as that of a whole run.
power_out = $(or $(POWER_OUT_$(call power_tag,$(1))),build/signoff/power_$(call power_tag,$(1)))
power_netlist = build/trogon_psw_$(call power_tag,$(1))/6_final.v
power_config = signoff/trogon_psw_$(call power_tag,$(1)).toml
power_inputs = $(call power_out,$(1)) $(call power_netlist,$(1)) --config $(call power_config,$(1))

.PHONY: power-breakdown power-compare power-breakdown-fails power-duty

power-breakdown:
	@mkdir -p $(POWER_WORK)
	python3 scripts/power_breakdown.py $(call power_inputs,$(POWER_RELEASE)) \
	  | tee $(POWER_WORK)/breakdown_$(call power_tag,$(POWER_RELEASE)).txt

power-compare:
	@mkdir -p $(POWER_WORK)
	python3 scripts/power_breakdown.py $(call power_inputs,$(POWER_RELEASE)) \
	  --compare $(call power_out,$(POWER_OTHER)) $(call power_netlist,$(POWER_OTHER)) \
	  --compare-config $(call power_config,$(POWER_OTHER)) \
	  | tee $(POWER_WORK)/compare_$(call power_tag,$(POWER_RELEASE))_$(call power_tag,$(POWER_OTHER)).txt

# The breakdown must fail on an instance table cut off in the middle of a line, on one without its leakage
# column, and on one where a macro draws twice its power, which no longer adds up to the report.
POWER_SPOILED := $(POWER_WORK)/spoiled
POWER_SOURCE = $(call power_out,$(POWER_RELEASE))

# $(1) name of the spoiled copy, $(2) command that writes its instance table from the good one
define power_spoil
	rm -rf $(POWER_SPOILED)/$(1)
	mkdir -p $(POWER_SPOILED)/$(1)/power
	cp $(POWER_SOURCE)/report.json $(POWER_SPOILED)/$(1)/
	$(2) < $(POWER_SOURCE)/power/instances.tsv > $(POWER_SPOILED)/$(1)/power/instances.tsv
	! cmp -s $(POWER_SOURCE)/power/instances.tsv $(POWER_SPOILED)/$(1)/power/instances.tsv
	! python3 scripts/power_breakdown.py $(POWER_SPOILED)/$(1) $(call power_netlist,$(POWER_RELEASE)) \
	  --config $(call power_config,$(POWER_RELEASE)) > $(POWER_SPOILED)/$(1).log 2>&1
	grep '^FAIL power breakdown' $(POWER_SPOILED)/$(1).log
endef

power-breakdown-fails:
	test -f $(POWER_SOURCE)/power/instances.tsv
	$(call power_spoil,truncated,head -c $$(( $$(stat -c %s $(POWER_SOURCE)/power/instances.tsv) / 2 )))
	$(call power_spoil,no_leakage,cut -f 1-4$(comma)6)
	$(call power_spoil,macro_doubled,awk -F '\t' -v OFS='\t' \
	  '$$1 == "u_banks/g_macro[0].u_sram/u_ram" { $$3 *= 2; $$6 = $$3 + $$4 + $$5 } { print }')
	@echo "the power breakdown failed on each spoiled copy"

# DUTY ON THE WORKLOAD
# The RTL of a release runs the workload of its bench with a monitor beside it, which counts the clk cycles
# with each macro's chip enable and each clock gate's enable high. The power check simulates the whole run.
DUTY_DESIGN_1.3 := $(REVISION_SOURCE)/design_1_3.json
DUTY_DESIGN_2.0 := design_2_0.json
DUTY_DESIGN = $(DUTY_DESIGN_$(POWER_RELEASE))
DUTY_WORK = $(POWER_WORK)/duty_$(call power_tag,$(POWER_RELEASE))
DUTY_MONITOR := tests/power/duty_monitor.sv
# Release 2.0 adds a monitor of its own gates, which checks each gated edge against its enable cycle by cycle.
DUTY_MONITORS_1.3 := $(DUTY_MONITOR)
DUTY_MONITORS_2.0 := $(DUTY_MONITOR) tests/power/duty_monitor_2_0.sv
DUTY_TOPS_1.3 := trogon_psw_tb power_duty_monitor
DUTY_TOPS_2.0 := trogon_psw_tb power_duty_monitor power_duty_monitor_2_0
DUTY_MONITORS = $(DUTY_MONITORS_$(POWER_RELEASE))
DUTY_TOPS = $(DUTY_TOPS_$(POWER_RELEASE))
DUTY_PLUSARGS ?=

power-duty: $(DUTY_DESIGN) $(DUTY_MONITORS)
	@test -n "$(DUTY_DESIGN)" || { echo "FAIL power duty: no release $(POWER_RELEASE), take 1.3 or 2.0"; exit 1; }
	rm -rf $(DUTY_WORK)
	mkdir -p $(DUTY_WORK)
	files=$$(python3 tests/power/bench_files.py $(DUTY_DESIGN)) || { echo "$$files"; exit 1; }; \
	  printf '%s\n' $(CELL_MODELS) $$files $(DUTY_MONITORS) > $(DUTY_WORK)/files.f
	plusargs=$$(python3 tests/power/bench_files.py $(DUTY_DESIGN) --plusargs) || { echo "$$plusargs"; exit 1; }; \
	  status=0; $(call run_sim,$(DUTY_WORK)/files.f,$(DUTY_TOPS)) $$plusargs $(DUTY_PLUSARGS) \
	  > $(DUTY_WORK)/workload.log 2>&1 || status=$$?; \
	  sed -n '/^\(Duty over the workload\|Gates of release 2.0\)/,/^\(PASS\|FAIL\) power duty/p' $(DUTY_WORK)/workload.log; \
	  grep -h '^BENCH' $(DUTY_WORK)/workload.log || echo "FAIL power duty: the bench gave no result"; \
	  [ $$status -eq 0 ] || echo "FAIL power duty: the simulator ended with status $$status"; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(DUTY_WORK)/workload.log \
	    && grep -q '^PASS power duty' $(DUTY_WORK)/workload.log && ! grep -q '^FAIL power duty' $(DUTY_WORK)/workload.log

# The 2.0 gates' check must fail when each gated edge is set against the enable of the cycle before.
.PHONY: power-duty-fails
power-duty-fails:
	@mkdir -p $(POWER_WORK)
	! $(MAKE) --no-print-directory power-duty POWER_RELEASE=2.0 DUTY_PLUSARGS=+duty_delayed \
	  POWER_WORK=$(POWER_WORK)/delayed > $(POWER_WORK)/duty_delayed.log 2>&1
	grep -m1 '^FAIL power duty: u_banks/g_macro\[0\].u_clock_gate/u_icg pulsed against its enable' \
	  $(POWER_WORK)/duty_delayed.log
