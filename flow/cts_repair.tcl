source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(RESULTS_DIR)/6_2_cts.odb
source flow/load.tcl
source flow/lane_columns.tcl
source flow/reports.tcl
add_mode shift $env(SHIFT_SDC)

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]

# TIMING WITH THE TREE
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min

# DESIGN RULES
repair_design

# SETUP AND HOLD
# Setup and hold are repaired together, since a setup repair alone is taken back where it costs hold.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
legalize_in_columns $core_box $column_margin
check_placement -verbose

# CHECKS
global_connect
check_supply_pins

# REPORTS
report_scenes 6_3_repair
report_flavours 6_3_repair
report_design_area
report_clocks

write_db $results/6_3_repair.odb
