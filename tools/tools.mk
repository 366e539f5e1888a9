# SYNTHESIS
SYNTH_EXE ?= gatesyn
run_synthesis = $(SYNTH_EXE) tools/synth.tcl $(1) $(2)

# PLACE AND ROUTE
# The layout scripts are plain OpenROAD Tcl, and each stage runs as one batch session.
PNR_EXE ?= laypnr
run_layout = $(PNR_EXE) -threads $(FLOW_THREADS) -no_init -no_splash -exit $(1)

# EQUIVALENCE
EQUIV_EXE ?= eqcheck
EQUIV_WALL_S ?= 1800
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. The scan outputs are taken off both designs, and scan_en is held low.
EQUIV_DIR = $(realpath $(RESULTS_DIR))/eqcheck
EQUIV_NETLIST ?= $(RESULTS_DIR)/4_gpl.v
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),'$(realpath $(lib))'))

equivalence: $(EQUIV_NETLIST) $(RESULTS_DIR)/1_synth.v tools/eqcheck.yaml
	test -d "$(realpath $(RESULTS_DIR))"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES)
	perl -0pe 's/,(\s*)scan_out(\s*[,)])/$$2/; s/\boutput (\[\d+:\d+\] )?scan_out;/wire $$1scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(realpath $(RESULTS_DIR)/synth_stages) $(EQUIV_DIR)/inputs/stages
	sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBERTY)|" \
	  -e "s|@WALL_S@|$(EQUIV_WALL_S)|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml
