include tools/sim.mk

# INPUTS
# The checks read the final layout unless OWN_LAYOUT names another stage (5_place for the placed design).
# None of them builds its input, so a missing layout fails the check instead of starting the flow.
OWN_LAYOUT ?= 6_final
OWN_NETLIST ?= $(RESULTS_DIR)/$(OWN_LAYOUT).v
OWN_DEF ?= $(RESULTS_DIR)/$(OWN_LAYOUT).def
PLACED_DEF ?= $(RESULTS_DIR)/5_place.def
FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_floorplan.def
SLVT_LIMIT_PCT ?= 28
OWN := build/own_checks
OWN_RUN ?= $(OWN)/$(OWN_LAYOUT)
FAULTY := $(OWN)/faulty
# A layout may hold cells of every threshold, so it is read with all three libraries of cells.
ALL_VT_LEFS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
OWN_CHECKS := scan-shift xprop-rtl xprop-netlist check-vt check-columns check-utilization
# A layout is only read and measured, so four threads are ample beside the flow's own runs.
check-columns check-utilization: FLOW_THREADS = 4

.PHONY: signoff-own own-checks-fail $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS))

signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed on $(OWN_LAYOUT)"

# CELL MODELS
# The kit gives models of its RVT cells alone. LVT and SLVT cells have the same functions, so the models are
# copied under their names, without the primitives that the RVT files already hold.
# Taps, fill and decaps come from the kit's empty models, in case the final netlist keeps them.
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
GATE_MODELS = $(CELL_MODELS) $(OWN)/cells/cells_L.v $(OWN)/cells/cells_SL.v $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(OWN)/cells/cells_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@for model in $(CELL_MODELS); do \
	  perl -0pe 's/^primitive\b.*?^endprimitive\b//gms; s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$model; \
	done > $@

# SIMULATION RESULT
# $(1) top, $(2) folder, $(3) name of the result line. A run passes when the simulator exits cleanly and the
# bench prints its PASS line.
define judge_sim
	$(call run_sim,$(2)/files.f,$(1),$(2)) > $(2)/$(1).log 2>&1 && status=0 || status=$$?; \
	grep -E '^(PASS|FAIL) $(3)' $(2)/$(1).log || echo "FAIL $(3): no result (log $(2)/$(1).log)"; \
	[ $$status -eq 0 ] && grep -q '^PASS $(3)' $(2)/$(1).log
endef

# SCAN SHIFT
scan-shift: $(OWN)/cells/cells_L.v $(OWN)/cells/cells_SL.v
	@mkdir -p $(OWN_RUN)/scan
	python3 tests/scan/trace_chains.py $(OWN_NETLIST) --header $(OWN_RUN)/scan/chains.svh \
	  --list $(OWN_RUN)/scan/chains.txt
	@printf '%s\n' $(GATE_MODELS) tb/fakeram_256x64.v $(OWN_NETLIST) tests/scan/scan_shift_tb.sv \
	  > $(OWN_RUN)/scan/files.f
	$(call judge_sim,scan_shift_tb,$(OWN_RUN)/scan,scan shift)

# FOUR-STATE RESET
XPROP_RTL_FILES ?= $(RTL_FILES)

xprop-rtl:
	@mkdir -p $(OWN_RUN)/xprop_rtl
	@printf '%s\n' $(XPROP_RTL_FILES) $(CELL_MODELS) tb/fakeram_256x64.v tests/xprop/xprop_tb.sv +design=RTL \
	  > $(OWN_RUN)/xprop_rtl/files.f
	$(call judge_sim,xprop_tb,$(OWN_RUN)/xprop_rtl,four-state reset)

xprop-netlist: $(OWN)/cells/cells_L.v $(OWN)/cells/cells_SL.v
	@mkdir -p $(OWN_RUN)/xprop_netlist
	@test -f $(OWN_NETLIST) || { echo "FAIL four-state reset: no netlist $(OWN_NETLIST)"; exit 1; }
	@printf '%s\n' $(GATE_MODELS) tb/fakeram_256x64.v $(OWN_NETLIST) tests/xprop/xprop_tb.sv \
	  +design=$(notdir $(OWN_NETLIST)) > $(OWN_RUN)/xprop_netlist/files.f
	$(call judge_sim,xprop_tb,$(OWN_RUN)/xprop_netlist,four-state reset)

# SLVT SHARE
VT_DESIGN ?= $(OWN_DEF)

check-vt:
	python3 scripts/check_vt.py $(VT_DESIGN) --limit $(SLVT_LIMIT_PCT)

# BIT-SLICE COLUMNS
COLUMNS_DEFS ?= $(sort $(PLACED_DEF) $(OWN_DEF))

check-columns:
	@mkdir -p $(OWN_RUN)
	@failed=0; \
	for def in $(COLUMNS_DEFS); do \
	  log=$(OWN_RUN)/columns_$$(basename $$def .def).log; \
	  COLUMNS_DEF=$$def SC_LEFS="$(ALL_VT_LEFS)" $(call run_layout,scripts/check_columns.tcl) > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) columns|^  ' $$log || { echo "FAIL columns: no result (log $$log)"; failed=1; }; \
	  grep -q '^PASS columns' $$log || failed=1; \
	done; \
	exit $$failed

# STARTING UTILIZATION
# The floorplan check measures utilization on the floorplan DEF and holds the layout to the other floorplan
# and scan targets as well. Any of its checks that fails fails this one.
check-utilization:
	@mkdir -p $(OWN_RUN)
	@for def in $(FLOORPLAN_DEF) $(OWN_DEF); do \
	  test -f $$def || { echo "FAIL utilization: no DEF $$def"; exit 1; }; \
	done
	@log=$(OWN_RUN)/floorplan.log; \
	CHECK_DEF=$(OWN_DEF) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) SC_LEFS="$(ALL_VT_LEFS)" \
	  $(call run_layout,scripts/check_floorplan.tcl) > $$log 2>&1 && status=0 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $$log | grep -v ' utilization$$' | sed 's/^/  /' || true; \
	figure=$$(sed -n 's/^utilization at the floorplan: //p' $$log); \
	if grep -q '^PASS utilization' $$log; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict utilization: $${figure:-not measured} in $(notdir $(FLOORPLAN_DEF))"; \
	[ $$status -eq 0 ] || echo "FAIL floorplan checks on $(notdir $(OWN_DEF)) (log $$log)"; \
	[ $$status -eq 0 ] && [ $$verdict = PASS ]

# FAILURES ON BAD INPUTS
# Each check is run by make once more on a spoiled copy of its input and must fail there with its FAIL line.
own-checks-fail: $(addsuffix -fails,$(OWN_CHECKS))
	@echo "every own check failed on its bad input"

# $(1) make goal and its spoiled input, $(2) log, $(3) name of the result line
define expect_failure
	@echo "make $(1)"
	@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
	  cat $(2); echo "passed on a bad input"; exit 1; \
	fi; \
	grep -E '^(FAIL|PASS|chain|  [^-])' $(2); grep -q '^FAIL $(3)' $(2)
endef

scan-shift-fails: $(OWN)/cells/cells_L.v $(OWN)/cells/cells_SL.v
	@mkdir -p $(FAULTY)
	python3 tests/scan/trace_chains.py $(OWN_NETLIST) --header $(FAULTY)/chains.svh --list $(FAULTY)/chains.txt \
	  > /dev/null
	python3 tests/scan/break_chain.py $(OWN_NETLIST) $(FAULTY)/chains.txt $(FAULTY)/swapped.v --swap 1:600 2:600
	$(call expect_failure,scan-shift OWN_NETLIST=$(FAULTY)/swapped.v OWN_RUN=$(FAULTY)/swapped,\
	  $(FAULTY)/swapped.log,scan shift)
	python3 tests/scan/break_chain.py $(OWN_NETLIST) $(FAULTY)/chains.txt $(FAULTY)/cut.v --cut 3:500
	$(call expect_failure,scan-shift OWN_NETLIST=$(FAULTY)/cut.v OWN_RUN=$(FAULTY)/cut,$(FAULTY)/cut.log,scan shift)

# The packer's out_valid register loses its reset, so it stays unknown while out_ready is low.
FAULTY_PACKER := $(FAULTY)/rtl/psw_output_packer.v

xprop-rtl-fails:
	@mkdir -p $(dir $(FAULTY_PACKER))
	perl -0pe 's/if \(reset_request \|\| core_reset\) begin\s*out_valid_q <= 1.b0;\s*end else if/if/' \
	  rtl/psw_output_packer.v > $(FAULTY_PACKER)
	! cmp -s rtl/psw_output_packer.v $(FAULTY_PACKER)
	$(call expect_failure,xprop-rtl OWN_RUN=$(FAULTY)/reset \
	  XPROP_RTL_FILES="$(filter-out rtl/psw_output_packer.v,$(RTL_FILES)) $(FAULTY_PACKER)",$(FAULTY)/reset.log,four-state)

# A netlist cannot lose a reset by an edit of one line, so the out_valid register is left with an open data
# input instead.
xprop-netlist-fails:
	@mkdir -p $(FAULTY)
	test -f $(OWN_NETLIST)
	perl -0pe 's/(\s\\?u_packer\/out_valid_q\S*\s+\([^;]*?\.D\()[^)]*/$$1/' $(OWN_NETLIST) > $(FAULTY)/open_data.v
	! cmp -s $(OWN_NETLIST) $(FAULTY)/open_data.v
	$(call expect_failure,xprop-netlist OWN_NETLIST=$(FAULTY)/open_data.v OWN_RUN=$(FAULTY)/open_data,\
	  $(FAULTY)/open_data.log,four-state)

check-vt-fails:
	@mkdir -p $(FAULTY)
	test -f $(OWN_NETLIST)
	perl -pe 's/^(\s*(?:INV|BUF)\w*_ASAP7_75t_)[RL]\b/$${1}SL/' $(OWN_NETLIST) > $(FAULTY)/slvt.v
	! cmp -s $(OWN_NETLIST) $(FAULTY)/slvt.v
	$(call expect_failure,check-vt VT_DESIGN=$(FAULTY)/slvt.v,$(FAULTY)/slvt.log,SLVT share)

# The first lane 0 register is moved 100 um east, past the 63 um width of a lane column.
check-columns-fails:
	@mkdir -p $(FAULTY)
	perl -pe 'if (!$$moved && /^\s*- g_lane\\\[0\\\]\S*\s+SDF/) {' \
	  -e 's/PLACED \( (\d+)/"PLACED ( " . ($$1 + 100000)/e; $$moved = 1 }' $(OWN_DEF) > $(FAULTY)/moved.def
	! cmp -s $(OWN_DEF) $(FAULTY)/moved.def
	$(call expect_failure,check-columns COLUMNS_DEFS=$(FAULTY)/moved.def OWN_RUN=$(FAULTY),$(FAULTY)/moved.log,columns)

# A floorplan without its macros is 23 points short.
check-utilization-fails:
	@mkdir -p $(FAULTY)
	sed '/ fakeram_256x64 /d' $(FLOORPLAN_DEF) > $(FAULTY)/no_macros.def
	! cmp -s $(FLOORPLAN_DEF) $(FAULTY)/no_macros.def
	$(call expect_failure,check-utilization FLOORPLAN_DEF=$(FAULTY)/no_macros.def OWN_RUN=$(FAULTY),\
	  $(FAULTY)/no_macros.log,utilization)
