set checkpoint $env(RESULTS_DIR)/4_2_scan.odb
source flow/load.tcl
source flow/lane_columns.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]

# COLUMN REGISTERS
# The lane, row-buffer and output registers are set in their bit-slice columns first, and held there while
# the logic is placed around them.
puts "registers in columns: [place_in_columns $core_box $column_margin $macro_halo_x LOCKED]"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# LEGALIZATION
# The column registers are freed for the legalizer, so that the checks below see a legal placement.
foreach entry [column_registers] {
  [lindex $entry 0] setPlacementStatus PLACED
}
detailed_placement
legalize_in_columns $core_box $column_margin
check_placement -verbose

# CONSTRAINT CHECK
# An unconstrained endpoint, a port without a delay, an unclocked register or a loop stops the flow.
# The note that the mode left behind has no scene (STA-3373) is expected once the session moves to shift.
proc check_constraints {report} {
  check_setup -verbose > $report
  set stream [open $report]
  set findings [lsearch -all -inline -not -regexp [split [string trim [read $stream]] \n] {STA-3373|^$}]
  close $stream
  if {[llength $findings]} {
    error "check_setup:\n[join $findings \n]"
  }
}
file mkdir $results/reports
check_constraints $results/reports/4_gpl_check_setup_func.txt

# MACRO CHECK
# Every macro is fixed inside the core, on the manufacturing grid and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    lappend faults "[$inst getName] is not fixed"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $faults]} {
  error "illegal macros:\n[join $faults \n]"
}

# SUPPLY CHECK
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING AT GLOBAL PLACEMENT
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_gpl.odb
write_def $results/4_gpl.def
write_verilog -remove_cells {TAPCELL*} $results/4_gpl.v

# SHIFT CONSTRAINTS
# The shift mode is read last, since its constraints then time the session.
set_mode shift
read_constraints $env(SHIFT_SDC)
check_constraints $results/reports/4_gpl_check_setup_shift.txt
