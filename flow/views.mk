# HAND-OFF VIEWS
# The views are written from the final database in VIEW_SOURCE. That is the flow's own result folder unless a
# copy is named (make views VIEW_SOURCE=FOLDER), which the flow's rules then leave alone.
VIEW_SOURCE ?= $(RESULTS_DIR)
VIEWS := $(RESULTS_DIR)/views
VIEW_PARTS := $(RESULTS_DIR)/view_parts
VIEW_CORNERS := SS TT FF
view_sdc = $(VIEW_PARTS)/constraints/$(notdir $(1))
view_env = VIEW_SOURCE=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS) VIEW_PARTS=$(VIEW_PARTS) \
  $(if $(VIEW_REFERENCES),VIEW_REFERENCES=$(VIEW_REFERENCES))
# The slice placement script goes with the views once it exists.
VIEW_SCRIPTS := $(patsubst scripts/%,$(VIEWS)/%,$(wildcard scripts/slice_placement.tcl))

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).gds \
  $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_chains.txt $(VIEWS)/notes.txt $(VIEW_SCRIPTS)

# The models are written from constraints without set_driving_cell, which names the slow library.
$(VIEW_PARTS)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# MODELS AND PARASITICS
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(call stamp,$(VIEW_SOURCE)/6_final.odb flow/views.tcl $(VIEW_REFERENCES) \
    $(LAYOUT_COMMON)) $(call view_sdc,$(FUNC_SDC)) $(call view_sdc,$(SHIFT_SDC))
	@mkdir -p $(LOGS) $(VIEWS)
	VIEW_CORNER=$* $(view_env) FUNC_SDC=$(call view_sdc,$(FUNC_SDC)) SHIFT_SDC=$(call view_sdc,$(SHIFT_SDC)) \
	  $(call run_layout,flow/views.tcl) 2>&1 | tee $(LOGS)/views_$*.log

# ABSTRACT AND CONSTRAINTS
# The slow corner's session also writes the abstract and the constraints of each mode. The constraints must
# stand alone, so a view that still sources a file is refused.
$(VIEW_PARTS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_SS.lib
	test -s $@

$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_SS.lib
	test -s $@
	! grep -nE '^\s*source\b|at_mean_arrival' $@

$(VIEWS)/$(DESIGN).lef: $(VIEW_PARTS)/$(DESIGN).lef $(call stamp,$(VIEW_SOURCE)/6_final.def) scripts/view_lef.py
	$(PYTHON_EXE) scripts/view_lef.py $< $(VIEW_SOURCE)/6_final.def $@ 2>&1 | tee $(LOGS)/views_lef.log

# LAYOUT AND NETLIST
$(VIEWS)/$(DESIGN).gds: $(VIEW_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEW_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_chains.txt: $(VIEWS)/$(DESIGN).v scripts/view_chains.py tests/scan/trace_chains.py
	$(PYTHON_EXE) scripts/view_chains.py $< $@ 2>&1 | tee $(LOGS)/views_chains.log

$(VIEWS)/slice_placement.tcl: scripts/slice_placement.tcl
	@mkdir -p $(@D)
	cp $< $@

# NOTES
# VIEW_NOTES_OPTIONS can name the reference registers (--references FILE) and a spare list (--spares NAME).
$(VIEWS)/notes.txt: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_chains.txt \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEW_SCRIPTS) scripts/view_notes.py
	$(PYTHON_EXE) scripts/view_notes.py $(VIEWS) $(DESIGN) $@ $(VIEW_NOTES_OPTIONS)

# READ-BACK
# Each view is read once more as the top will read it: the abstract and each model around a small top in the
# router and timer, the netlist with its parasitics and constraints alone, and the GDS in the open viewer.
# READBACK_VIEWS can name a copy of the views, which is then read as it stands.
READBACK_VIEWS ?= $(VIEWS)
READBACK ?= $(RESULTS_DIR)/readback
readback_env = READBACK_VIEWS=$(READBACK_VIEWS) READBACK_DIR=$(READBACK)
.PHONY: views-readback views-readback-fails

views-readback: $(if $(filter $(VIEWS),$(READBACK_VIEWS)),views)
	@mkdir -p $(READBACK)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  rm -f $(READBACK)/flat_$$corner.txt; \
	  READBACK_CORNER=$$corner $(readback_env) $(call run_layout,scripts/readback_flat.tcl) \
	    > $(READBACK)/flat_$$corner.log 2>&1 || { echo "FAIL readback flat $$corner: see $(READBACK)/flat_$$corner.log"; status=1; }; \
	  READBACK_CORNER=$$corner $(readback_env) $(call run_layout,scripts/readback_model.tcl) \
	    > $(READBACK)/model_$$corner.log 2>&1 || { echo "FAIL readback model $$corner: see $(READBACK)/model_$$corner.log"; status=1; }; \
	  grep -hE '^(PASS|FAIL) readback' $(READBACK)/flat_$$corner.log $(READBACK)/model_$$corner.log || true; \
	done; \
	$(PYTHON_EXE) scripts/view_readback.py $(READBACK_VIEWS) $(DESIGN) > $(READBACK)/gds.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) readback' $(READBACK)/gds.log || echo "FAIL readback gds: see $(READBACK)/gds.log"; \
	exit $$status

# The read-back must fail on a Liberty view cut off half-way.
views-readback-fails: views
	rm -rf $(RESULTS_DIR)/views_cut
	cp -al $(VIEWS) $(RESULTS_DIR)/views_cut
	rm $(RESULTS_DIR)/views_cut/$(DESIGN)_SS.lib
	head -c $$(( $$(stat -c %s $(VIEWS)/$(DESIGN)_SS.lib) / 2 )) $(VIEWS)/$(DESIGN)_SS.lib \
	  > $(RESULTS_DIR)/views_cut/$(DESIGN)_SS.lib
	! $(MAKE) --no-print-directory views-readback READBACK_VIEWS=$(RESULTS_DIR)/views_cut \
	  READBACK=$(RESULTS_DIR)/readback_cut > $(RESULTS_DIR)/readback_cut.log 2>&1
	grep -q '^FAIL readback model SS' $(RESULTS_DIR)/readback_cut.log
