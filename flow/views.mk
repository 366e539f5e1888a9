# HAND-OFF VIEWS
# The models are written from constraints without set_driving_cell, which names the slow library.
VIEWS := $(RESULTS_DIR)/views
VIEW_CORNERS := SS TT FF
view_sdc = $(VIEWS)/constraints/$(notdir $(1))

$(VIEWS)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(call stamp,$(RESULTS_DIR)/6_final.odb flow/views.tcl \
    $(LAYOUT_COMMON)) $(call view_sdc,$(FUNC_SDC)) $(call view_sdc,$(SHIFT_SDC))
	VIEW_CORNER=$* FUNC_SDC=$(call view_sdc,$(FUNC_SDC)) SHIFT_SDC=$(call view_sdc,$(SHIFT_SDC)) \
	  $(call run_layout,flow/views.tcl) 2>&1 | tee $(LOGS)/views_$*.log

$(VIEWS)/$(DESIGN).gds: $(RESULTS_DIR)/6_final.gds
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(RESULTS_DIR)/6_final.v
	cp $< $@

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v

# The slow corner's session also writes the abstract and the constraints of each mode.
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_SS.lib
	test -s $@
