# STEP 2 EQUIVALENCE
# eqcheck proves the netlist of the recovered RTL against a reference of the baseline RTL, and may read a
# library clock gate as the enable of its flip-flops. A macro is a box compared at its pins, so a gated macro
# clock differs from clk by design and ends the run at its first frame with the rest undecided. Each netlist is
# therefore checked twice: as synthesized, where the points that differ are listed, and with the macro clock
# pins wired back to clk, which lets the checker decide the rest.
STEP2_EQUIV_WALL_S ?= 240
STEP2_EQUIV_THREADS := 4

# $(1) folder, $(2) RTL files. Writes $(1)/reference.v and its boxes.
define step2_reference
	@mkdir -p $(1)
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)) --remove-port scan_out \
	  --findings $(1)/findings.txt -o $(1)/reference.v $(2) > $(1)/reference.log 2>&1 \
	  || { tail -5 $(1)/reference.log; exit 1; }
endef

# $(1) folder of the run, $(2) reference, $(3) synthesized netlist with synth_stages beside it, $(4) anything to
# rewire the macro clocks. The checker's exit status is kept in $(1)/exit and its points in $(1)/points.txt.
define step2_equivalence
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp $(2) $(2).boxes $(1)/inputs/
	perl -0pe 's/,(\s*)scan_out(\s*[,)])/$$2/; s/\boutput (\[\d+:\d+\] )?scan_out;/wire $$1scan_out;/' \
	  $(3) > $(1)/inputs/netlist.v
	if [ -n "$(4)" ]; then \
	  perl -0pi -e '$$count = s/(\bfakeram_256x64\s+\S+\s*\((?:(?!\);).)*?\.clk\()[^)]*\)/$$1clk)/gs; \
	    die "no macro clock pin found\n" unless $$count; print STDERR "$$count macro clock pins wired to clk\n"' \
	    $(1)/inputs/netlist.v; \
	fi
	cp -r $(dir $(3))synth_stages $(1)/inputs/stages
	sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBERTY)|" -e "s|@WALL_S@|$(STEP2_EQUIV_WALL_S)|" \
	  -e "s|@THREADS@|$(STEP2_EQUIV_THREADS)|" tools/step2_eqcheck.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && status=0 && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  echo $$status > exit
	grep -h 'Verdict: ' $(1)/run.log || tail -5 $(1)/run.log
	python3 tools/equivalence_points.py $(1)/report.json $(1)/exit > $(1)/points.txt
endef
