source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(RESULTS_DIR)/6_5_route.odb
source flow/load.tcl
source flow/lane_columns.tcl
source flow/reports.tcl
add_mode shift $env(SHIFT_SDC)

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set reports $results/reports
file mkdir $reports

# EXTRACTED WIRES
read_extraction 6_6_eco_routed
report_scenes 6_6_routed

# REPAIR
# Only the cells that the repair adds or changes may move, and only their nets lose their wires.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin $hold_margin

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair changed [llength $changed] cells and unrouted [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $reports/6_6_eco_congestion.rpt

# ROUTING
detailed_route -output_drc $reports/6_6_eco_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
if {[check_antennas -report_file $reports/6_6_antennas.txt] > 0} {
  repair_antennas $antenna_cell -jumper_only
  detailed_route -output_drc $reports/6_6_eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  if {[set antennas [check_antennas -report_file $reports/6_6_antennas.txt]] > 0} {
    puts "antenna violations left: $antennas"
  }
}

# CHECKS
# Every post-route change is followed by the check of the bit-slice columns.
check_placement -verbose
global_connect
check_supply_pins
set missed [columns_missed $core_box]
if {[llength $missed]} {
  error "registers outside their columns after the ECO:\n[join $missed \n]"
}

write_db $results/6_6_eco.odb

# REPORTS
read_extraction 6_6_eco
report_scenes 6_6_eco
report_flavours 6_6_eco
report_design_area
