set checkpoint $env(RESULTS_DIR)/4_gpl.odb
source flow/load.tcl
source flow/lane_columns.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs
repair_design

# DETAILED PLACEMENT
detailed_placement
legalize_in_columns $core_box $column_margin

# TIMING REPAIR
repair_timing -setup
detailed_placement
legalize_in_columns $core_box $column_margin

# CHECKS
global_connect
check_supply_pins
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
set reports $results/reports
file mkdir $reports
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_place_func_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/5_place_func_paths.txt
report_design_area

# CELLS BY KIND AND THRESHOLD
set kinds {}
set flavours {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  regexp {^([A-Za-z]+\d*).*_ASAP7_75t_(\w+)$} [$master getName] -> kind flavour
  dict incr kinds $kind
  dict incr flavours $flavour
  incr instances
}
set stream [open $reports/5_place_cells.txt w]
puts $stream "standard cells $instances"
foreach flavour [lsort [dict keys $flavours]] {
  puts $stream [format "flavour %-3s %6d %5.1f%%" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $instances}]]
}
foreach kind [lsort [dict keys $kinds]] {
  puts $stream [format "kind %-12s %6d" $kind [dict get $kinds $kind]]
}
close $stream
puts "standard cells: $instances"

# STATIC DROP ESTIMATE
# Each macro draws 3 mW and the inputs toggle at 0.2 of the clock, at the slow corner, with the grid fed on its
# top straps. It is an estimate only, as sign-off judges the drop at the typical corner under the workload.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
set_power_activity -input -activity $input_activity
report_power
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog -remove_cells {TAPCELL*} $results/5_place.v

# SHIFT MODE
# The shift mode is read last, since its constraints then time the session.
set_mode shift
read_constraints $env(SHIFT_SDC)
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/5_place_shift_ends.txt
