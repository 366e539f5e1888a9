# LAYOUT PICTURE
.PHONY: picture picture-placed

picture: doc/layout.png
picture-placed: $(RESULTS_DIR)/5_place.png

doc/layout.png: $(RESULTS_DIR)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) openroad -no_init -no_splash -exit \
	  scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

$(RESULTS_DIR)/5_place.png: $(RESULTS_DIR)/5_place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) openroad -no_init -no_splash -exit \
	  scripts/layout_picture.tcl > $(LOGS)/picture_placed.log 2>&1
