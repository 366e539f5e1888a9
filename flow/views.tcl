source flow/settings.tcl
set corner $env(VIEW_CORNER)
set timing_corners [list $corner]
set clock_tree_built 1
set checkpoint $env(RESULTS_DIR)/6_final.odb
source flow/load.tcl
source flow/reports.tcl

# One corner a session, from constraints without driving cells, so that the slow library's driver does not
# creep into the fast and typical models.
set views $results/views
file mkdir $views

# PARASITICS
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_clocks

# TIMING MODEL
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# ABSTRACT AND CONSTRAINTS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_sdc -mode func $views/${design}_func.sdc
  add_mode shift $env(SHIFT_SDC)
  write_sdc -mode shift $views/${design}_shift.sdc
}
