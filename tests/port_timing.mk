# PORT TIMING
# The clock arrival at each interface's port registers and the views' arcs of its ports, at SS and FF, of one
# release against an earlier one. No layout is named as a prerequisite, so a missing one fails the comparison
# instead of starting the flow, and the layouts are only read.
PORT_TIMING := build/port_timing
PORT_TIMING_NEW ?= build/trogon_psw_2_0
PORT_TIMING_OLD ?= build/trogon_psw_1_3
PORT_TIMING_NEW_LABEL ?= 2.0
PORT_TIMING_OLD_LABEL ?= 1.3
PORT_TIMING_CORNERS := SS FF
port_timing_work = $(PORT_TIMING)/$(notdir $(1))

# The new release brings its own views. The old one's are written here by the views rule with the 1.0
# reference registers, as release 1.3's are, since its folder may hold none.
PORT_TIMING_NEW_VIEWS ?= $(PORT_TIMING_NEW)/views
PORT_TIMING_OLD_VIEWS ?= $(call port_timing_work,$(PORT_TIMING_OLD))/views
PORT_TIMING_OLD_REFERENCES ?= eco/view_references.tcl

port_timing_options = --limits signoff/trogon_psw.limits.toml --corners $(PORT_TIMING_CORNERS) \
  --old-label $(PORT_TIMING_OLD_LABEL) --old-source $(PORT_TIMING_OLD) \
  --new-label $(PORT_TIMING_NEW_LABEL) --new-source $(PORT_TIMING_NEW)

.PHONY: port-timing port-timing-arrivals port-timing-old-views port-timing-fails
port-timing port-timing-arrivals port-timing-old-views port-timing-fails: FLOW_THREADS = 4

port-timing: port-timing-arrivals $(if $(filter $(call port_timing_work,$(PORT_TIMING_OLD))/views,$(PORT_TIMING_OLD_VIEWS)),port-timing-old-views)
	python3 scripts/port_timing.py $(port_timing_options) \
	  --old-arrivals $(call port_timing_work,$(PORT_TIMING_OLD)) --old-views $(PORT_TIMING_OLD_VIEWS) \
	  --new-arrivals $(call port_timing_work,$(PORT_TIMING_NEW)) --new-views $(PORT_TIMING_NEW_VIEWS) \
	  -o $(PORT_TIMING)/table.txt
	@cat $(PORT_TIMING)/table.txt

# ARRIVALS
# One session a corner, so that each reads its own libraries alone.
port-timing-arrivals:
	for source in $(PORT_TIMING_OLD) $(PORT_TIMING_NEW); do \
	  test -f $$source/6_final.odb || { echo "FAIL port timing: no layout $$source/6_final.odb"; exit 1; }; \
	  work=$(PORT_TIMING)/$$(basename $$source); \
	  mkdir -p $$work/logs; \
	  for corner in $(PORT_TIMING_CORNERS); do \
	    rm -f $$work/arrivals_$$corner.txt; \
	    RESULTS_DIR=$$work PORT_TIMING_SOURCE=$$source PORT_TIMING_CORNER=$$corner \
	      PORT_TIMING_ARRIVALS=$$work/arrivals_$$corner.txt $(call run_layout,scripts/port_timing.tcl) \
	      > $$work/logs/port_timing_$$corner.log 2>&1 || { tail -3 $$work/logs/port_timing_$$corner.log; exit 1; }; \
	    grep '^interface' $$work/logs/port_timing_$$corner.log; \
	  done; \
	done

# OLD VIEWS
port-timing-old-views:
	@test -f $(PORT_TIMING_OLD)/6_final.odb || { echo "FAIL port timing: no layout $(PORT_TIMING_OLD)/6_final.odb"; exit 1; }
	$(MAKE) --no-print-directory RESULTS_DIR=$(call port_timing_work,$(PORT_TIMING_OLD)) VIEW_SOURCE=$(PORT_TIMING_OLD) \
	  VIEW_REFERENCES=$(PORT_TIMING_OLD_REFERENCES) FLOW_THREADS=4 -o $(PORT_TIMING_OLD)/6_final.odb \
	  $(foreach corner,$(PORT_TIMING_CORNERS),$(PORT_TIMING_OLD_VIEWS)/$(DESIGN)_$(corner).lib)

# BAD INPUTS
# The comparison runs once on copies of the inputs as they are, and must then fail on each of: the new SS
# view without the arcs of the corr_* pins, the new FF arrivals cut at half their lines, the new SS arrivals
# without the cmd_* registers (the count on the end line kept true) and the old FF arrivals with one arrival
# that is no number.
PORT_TIMING_BAD := $(PORT_TIMING)/bad
port_timing_bad = python3 scripts/port_timing.py $(port_timing_options) \
  --old-arrivals $(PORT_TIMING_BAD)/$(1)/old --old-views $(PORT_TIMING_BAD)/$(1)/old \
  --new-arrivals $(PORT_TIMING_BAD)/$(1)/new --new-views $(PORT_TIMING_BAD)/$(1)/new \
  -o $(PORT_TIMING_BAD)/$(1)/table.txt > $(PORT_TIMING_BAD)/$(1).log 2>&1

port-timing-fails: port-timing-arrivals $(if $(filter $(call port_timing_work,$(PORT_TIMING_OLD))/views,$(PORT_TIMING_OLD_VIEWS)),port-timing-old-views)
	rm -rf $(PORT_TIMING_BAD)
	for case in good no_arcs cut no_registers garbled; do \
	  for side in old new; do \
	    mkdir -p $(PORT_TIMING_BAD)/$$case/$$side; \
	  done; \
	  for corner in $(PORT_TIMING_CORNERS); do \
	    cp $(call port_timing_work,$(PORT_TIMING_OLD))/arrivals_$$corner.txt $(PORT_TIMING_OLD_VIEWS)/$(DESIGN)_$$corner.lib \
	      $(PORT_TIMING_BAD)/$$case/old/; \
	    cp $(call port_timing_work,$(PORT_TIMING_NEW))/arrivals_$$corner.txt $(PORT_TIMING_NEW_VIEWS)/$(DESIGN)_$$corner.lib \
	      $(PORT_TIMING_BAD)/$$case/new/; \
	  done; \
	done
	$(call port_timing_bad,good)
	awk '/^    pin\("corr_/ { pin = 1 } /^    \}/ { pin = 0 } \
	  pin && /^      timing\(\) \{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(PORT_TIMING_NEW_VIEWS)/$(DESIGN)_SS.lib > $(PORT_TIMING_BAD)/no_arcs/new/$(DESIGN)_SS.lib
	! grep -q 'timing_type' <(sed -n '/^    pin("corr_/,/^    }/p' $(PORT_TIMING_BAD)/no_arcs/new/$(DESIGN)_SS.lib)
	! $(call port_timing_bad,no_arcs)
	grep -F 'FAIL port timing: $(PORT_TIMING_BAD)/no_arcs/new/$(DESIGN)_SS.lib: pin corr_' $(PORT_TIMING_BAD)/no_arcs.log
	head -n $$(( $$(wc -l < $(PORT_TIMING_BAD)/good/new/arrivals_FF.txt) / 2 )) $(PORT_TIMING_BAD)/good/new/arrivals_FF.txt \
	  > $(PORT_TIMING_BAD)/cut/new/arrivals_FF.txt
	! $(call port_timing_bad,cut)
	grep -F 'FAIL port timing: $(PORT_TIMING_BAD)/cut/new/arrivals_FF.txt ends before its end line' $(PORT_TIMING_BAD)/cut.log
	awk '$$1 == "register" && $$2 == "cmd_" { dropped++; next } \
	  $$1 == "end" { $$5 -= dropped } { print }' $(PORT_TIMING_BAD)/good/new/arrivals_SS.txt \
	  > $(PORT_TIMING_BAD)/no_registers/new/arrivals_SS.txt
	! $(call port_timing_bad,no_registers)
	grep -F 'FAIL port timing: $(PORT_TIMING_BAD)/no_registers/new/arrivals_SS.txt: interface cmd_ has no port registers' \
	  $(PORT_TIMING_BAD)/no_registers.log
	sed '0,/^register out_ clk [0-9.]*/s//register out_ clk 3x5.0/' $(PORT_TIMING_BAD)/good/old/arrivals_FF.txt \
	  > $(PORT_TIMING_BAD)/garbled/old/arrivals_FF.txt
	! cmp -s $(PORT_TIMING_BAD)/good/old/arrivals_FF.txt $(PORT_TIMING_BAD)/garbled/old/arrivals_FF.txt
	! $(call port_timing_bad,garbled)
	grep -E 'FAIL port timing: $(PORT_TIMING_BAD)/garbled/old/arrivals_FF.txt line [0-9]+ cannot be parsed' \
	  $(PORT_TIMING_BAD)/garbled.log
	@echo "port timing failed on each bad input"
