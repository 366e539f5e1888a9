source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(RESULTS_DIR)/6_3_repair.odb
source flow/load.tcl
source flow/lane_columns.tcl
source flow/reports.tcl
add_mode shift $env(SHIFT_SDC)

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set reports $results/reports
file mkdir $reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $routing_adjustment
global_route -congestion_report_file $reports/6_4_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# REPAIR ON THE ROUTES
global_route -start_incremental
repair_design
# Hold is left to the repair on extracted wires after routing, because the routes' estimate of the clock
# branches reads hold worse than extraction does.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
legalize_in_columns $core_box $column_margin
global_route -end_incremental -congestion_report_file $reports/6_4_congestion_repaired.rpt

# CHECKS
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
report_scenes 6_4_grt
report_flavours 6_4_grt
report_design_area

write_db $results/6_4_grt.odb
