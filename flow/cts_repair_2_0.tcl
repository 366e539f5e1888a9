# 2.0 copy of flow/cts_repair.tcl: each macro's clock gate is tapped for a lead against the earliest launching
# register.
source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(RESULTS_DIR)/6_2_scan.odb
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

# TREE NETS AND ARRIVALS
# Early arrivals are those of FF, where hold is decided. The tree was balanced at SS, and its wires and cells
# scale apart between the corners.
proc early_arrival {pin} {
  get_property $pin arrival_min_rise
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The nets of the ungated clk tree, with their drivers' places and the early arrival at their loads.
set clock_root [[$block findBTerm clk] getNet]
set tree_nets {}
set pending [list $clock_root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lappend loads $iterm
      if {[string match clkbuf* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [llength $loads]} {
    set load [lindex $loads 0]
    set arrival [early_arrival [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
    lappend tree_nets [list $net {*}[$driver getLocation] $arrival]
  }
}

# The nets of the tree within reach of a place, nearest in arrival to the one wanted first.
proc taps_near {x y wanted reach count} {
  set taps {}
  foreach entry $::tree_nets {
    lassign $entry net net_x net_y arrival
    if {abs($net_x - $x) + abs($net_y - $y) <= $reach * $::dbu} {
      lappend taps [list $net [expr {abs($arrival - $wanted)}]]
    }
  }
  lmap tap [lrange [lsort -real -index 1 $taps] 0 [expr {$count - 1}]] { lindex $tap 0 }
}

# Feeds a pin from each of the taps in turn and keeps the one whose measure comes closest to the goal.
proc choose_tap {iterm taps measure goal} {
  set best [list [$iterm getNet] [expr {abs([{*}$measure] - $goal)}]]
  foreach tap $taps {
    $iterm connect $tap
    estimate_parasitics -placement
    set error [expr {abs([{*}$measure] - $goal)}]
    if {$error < [lindex $best 1]} {
      set best [list $tap $error]
    }
  }
  $iterm connect [lindex $best 0]
  estimate_parasitics -placement
}

# MACRO CLOCK LEAD
# The macros' model asks 50 ps of hold at every input, which their launching registers only give with a chain
# of hold buffers at each pin. Their read and write paths have over 300 ps of setup slack, so each macro is
# clocked ahead of its launching registers instead: its clock gate's CLK is fed from the net of the ungated tree
# that brings the macro's early arrival closest to the lead. In 2.0 the lead is taken against the macro's
# earliest launching register, not their mean, and the arrival at the macro's pin counts the gate's own delay
# at FF with its derate, since the timer times the gate's CLK to GCLK arc.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_name [$macro getName]
  set macro_clock [get_pins -of_objects [get_cells $macro_name] -filter "name == clk"]
  set launching {}
  foreach pin [get_fanin -to [get_pins -of_objects [get_cells $macro_name] -filter "direction == input && name != clk"] \
      -startpoints_only] {
    if {![get_property $pin is_port]} {
      set inst [get_property $pin instance]
      set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
      if {[llength $clock_pin] == 1 && [get_full_name $inst] ne $macro_name} {
        dict set launching [get_full_name $clock_pin] [early_arrival $clock_pin]
      }
    }
  }
  if {![dict size $launching]} {
    error "$macro_name has no launching registers"
  }
  set earliest [tcl::mathfunc::min {*}[dict values $launching]]
  set target [expr {$earliest - $macro_clock_lead}]

  set gate [net_driver [[$macro findITerm clk] getNet]]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "$macro_name/clk is not driven by its clock gate"
  }
  set input [$gate findITerm CLK]
  set taps [taps_near {*}[$gate getLocation] [expr {$target + [early_arrival [get_pins "[$gate getName]/CLK"]] \
    - [early_arrival $macro_clock]}] $macro_clock_reach $clock_tap_tries]
  choose_tap $input $taps [list early_arrival $macro_clock] $target
  puts [format "%s/clk fed through %s from %s: %.1f ps at FF, %.1f ps ahead of the earliest of its %d launching registers" \
    $macro_name [$gate getName] [[$input getNet] getName] [early_arrival $macro_clock] \
    [expr {$earliest - [early_arrival $macro_clock]}] [dict size $launching]]
}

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
