source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(RESULTS_DIR)/6_4_grt.odb
source flow/load.tcl
source flow/lane_columns.tcl
source flow/reports.tcl
add_mode shift $env(SHIFT_SDC)

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set reports $results/reports
file mkdir $reports

# DETAILED ROUTE
detailed_route -output_drc $reports/6_5_route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# ANTENNAS
# The router cures antennas as it goes. What is left gets metal bridges and one more route.
if {[check_antennas -report_file $reports/6_5_antennas.txt] > 0} {
  repair_antennas $antenna_cell -jumper_only
  detailed_route -output_drc $reports/6_5_route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  if {[set antennas [check_antennas -report_file $reports/6_5_antennas.txt]] > 0} {
    puts "antenna violations left: $antennas"
  }
}

# COLUMNS
set missed [columns_missed $core_box]
if {[llength $missed]} {
  error "registers outside their columns after routing:\n[join $missed \n]"
}

write_db $results/6_5_route.odb

