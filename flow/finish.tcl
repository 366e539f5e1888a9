source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(RESULTS_DIR)/6_6_eco.odb
source flow/load.tcl
source flow/lane_columns.tcl
source flow/reports.tcl
add_mode shift $env(SHIFT_SDC)

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set reports $results/reports
file mkdir $reports

# FILL
filler_placement $filler_cells
global_connect

# CHECKS
check_supply_pins
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set missed [columns_missed $core_box]
if {[llength $missed]} {
  error "registers outside their columns:\n[join $missed \n]"
}
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set stream [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "router violations: $violations"

# FINAL DATABASE
# Extraction drops the router's patches, so everything is written before it.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical_cells $results/6_final.v

# REPORTS
read_extraction 6_final
report_scenes 6_final
report_flavours 6_final
report_design_area
report_clocks
