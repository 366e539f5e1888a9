# LAYOUT PICTURE
# The layout is written out as cells, macros, columns and connections, and then drawn by the open viewer.
# A picture names the run whose layout it shows: make picture PICTURE_RUN=rNN
.PHONY: picture picture-placed

PICTURE_WORK ?= build/picture_work
PICTURE_FANOUT ?= 12

picture: doc/layout.png
picture-placed: doc/layout_placed.png

$(PICTURE_WORK)/%.scene: $(RESULTS_DIR)/%.def scripts/layout_picture.tcl flow/lane_columns.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_SCENE=$@ PICTURE_FANOUT=$(PICTURE_FANOUT) \
	  openroad -threads 4 -no_init -no_splash -exit scripts/layout_picture.tcl > $(PICTURE_WORK)/$*.log 2>&1

doc/layout.png: $(PICTURE_WORK)/6_final.scene scripts/layout_picture_draw.py
	@test -n "$(PICTURE_RUN)" || { echo "name the run of the layout: make picture PICTURE_RUN=rNN"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture_draw.py $< $@ --caption "Run $(PICTURE_RUN), routed layout (6_final) drawn by make picture"

doc/layout_placed.png: $(PICTURE_WORK)/5_place.scene scripts/layout_picture_draw.py
	@test -n "$(PICTURE_RUN)" || { echo "name the run of the layout: make picture-placed PICTURE_RUN=rNN"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture_draw.py $< $@ --caption "Run $(PICTURE_RUN), placed design (5_place) drawn by make picture-placed"
