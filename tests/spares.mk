# SPARE CELLS
# The spare check and the spare list read the 1.2 database. None of the targets builds it, so a missing
# database fails the check instead of starting the ECO.
SPARE_RESULTS ?= build/$(DESIGN)_1_2
SPARE_DB ?= $(SPARE_RESULTS)/6_final.odb
SPARE_WORK ?= build/spares_work
SPARE_LIST ?= $(SPARE_RESULTS)/views/$(DESIGN)_spares.txt
# A metal-only fix writes the list of spares it used, which the check and the list then read. Left empty, every
# spare is judged as the 1.2 ECO placed it.
SPARE_USED ?=
# SPARE_GATE_REACH, in um, has the check judge every gated spare flip-flop by the distance to the nearest register
# of its gate. Left empty, the item does not run.
SPARE_GATE_REACH ?=
# A database is only read and measured, so four threads are ample beside the flow's own runs.
spare-check spare-check-fails spare-check-used-fails spare-check-pair-fails spare-check-gate-fails spare-list: \
  FLOW_THREADS = 4

.PHONY: spare-check spare-check-fails spare-check-used-fails spare-check-pair-fails spare-check-gate-fails spare-list

spare-check:
	@mkdir -p $(SPARE_WORK)
	SPARE_DB=$(SPARE_DB) SPARE_USED=$(SPARE_USED) SPARE_GATE_REACH=$(SPARE_GATE_REACH) \
	  $(call run_layout,scripts/check_spares.tcl) 2>&1 \
	  | tee $(SPARE_WORK)/check_spares.log

# $(1) kind of spoil, $(2) name of the spoiled copy, $(3) expected FAIL line
define spare_check_fails
	SPARE_DB=$(SPARE_DB) SPARE_USED=$(SPARE_USED) SPARE_GATE_REACH=$(SPARE_GATE_REACH) SPOIL=$(1) \
	  SPOIL_DB=$(SPARE_WORK)/$(2).odb $(call run_layout,scripts/spoil_spares.tcl) > $(SPARE_WORK)/spoil_$(2).log 2>&1 \
	  || { tail -5 $(SPARE_WORK)/spoil_$(2).log; exit 1; }
	grep -E '^(removing|loading|moving|unstitching) ' $(SPARE_WORK)/spoil_$(2).log
	if SPARE_DB=$(SPARE_WORK)/$(2).odb SPARE_USED=$(SPARE_USED) SPARE_GATE_REACH=$(SPARE_GATE_REACH) \
	    $(call run_layout,scripts/check_spares.tcl) > $(SPARE_WORK)/check_$(2).log 2>&1; then \
	  grep -E '^(PASS|FAIL) ' $(SPARE_WORK)/check_$(2).log; echo "spare check passed on $(2).odb"; exit 1; \
	fi
	grep -E '^FAIL $(3)' $(SPARE_WORK)/check_$(2).log
endef

# The check must fail on a copy with one island removed, one with a spare output loaded, one with a lane
# spare on an ungated leaf and one with a spare out of its chain.
spare-check-fails:
	@mkdir -p $(SPARE_WORK)
	$(call spare_check_fails,island,island_removed,reach:)
	$(call spare_check_fails,load,output_loaded,outputs:)
	$(call spare_check_fails,clock,wrong_clock,clocks:)
	$(call spare_check_fails,chain,unstitched,scan chains:)

# With a used list, the check must fail on a copy where an unused input of a used gate is on the tie that
# controls the gate, and name that very pin.
controlling_fail := used gates: [^ ]+/[A-Z0-9]+ is on the tie-(low|high) [^ ]+, which controls the (NAND2|NOR2|AOI22|OAI22)$$

spare-check-used-fails:
	@test -n "$(SPARE_USED)" || { echo "FAIL spare-check-used-fails: no used list (SPARE_USED)"; exit 1; }
	@mkdir -p $(SPARE_WORK)
	$(call spare_check_fails,controlling,controlling_tie,$(controlling_fail))
	pin=$$(sed -n 's/^moving \([^ ]*\) from .*/\1/p' $(SPARE_WORK)/spoil_controlling_tie.log); \
	  test -n "$$pin" && grep -qF "FAIL used gates: $$pin is on the tie-" $(SPARE_WORK)/check_controlling_tie.log

spare-list:
	@mkdir -p $(SPARE_WORK)
	SPARE_DB=$(SPARE_DB) SPARE_USED=$(SPARE_USED) SPARE_LIST=$(SPARE_LIST) $(call run_layout,scripts/spare_list.tcl) \
	  2>&1 | tee $(SPARE_WORK)/spare_list.log

# Where the check guards the pair on the ungated clk too, it must fail on a copy in which every island's
# second ungated clk flip-flop has moved two rows away.
spare-check-pair-fails:
	@mkdir -p $(SPARE_WORK)
	$(call spare_check_fails,pair,clk_pair_split,clocks: no island has two clk flip-flops side by side)

# With the gate reach on, the check must fail on a copy in which a spare flip-flop behind a gate other than a
# lane's has its clock pin on a leaf of the gate whose registers lie farthest from it, and name that flip-flop
# with its new gate. The layout may fail the item already, so the line of the moved flip-flop is looked for.
spare-check-gate-fails:
	@test -n "$(SPARE_GATE_REACH)" || { echo "FAIL spare-check-gate-fails: no gate reach (SPARE_GATE_REACH)"; exit 1; }
	@mkdir -p $(SPARE_WORK)
	$(call spare_check_fails,gate,far_gate,gate reach: )
	expected=$$(sed -n 's/^moving \([^/]*\)\/CLK from .*, a leaf of \([^,]*\), whose .*/\1 behind \2 lies /p' \
	  $(SPARE_WORK)/spoil_far_gate.log); \
	  test -n "$$expected" && grep -E '^(FAIL gate reach: |  )' $(SPARE_WORK)/check_far_gate.log | grep -F "$$expected"
