source flow/settings.tcl
set corner $env(CLOCK_CORNER)
set timing_corners [list $corner]
set clock_tree_built 1
set checkpoint [expr {[info exists env(CLOCK_CHECKPOINT)] ? $env(CLOCK_CHECKPOINT) : "$env(RESULTS_DIR)/6_final.odb"}]
source flow/load.tcl
extract_parasitics -ext_model_file $env(EXTRACTION_RULES) -for_timing

# PORT REGISTERS
set scan_ports [get_ports {scan_* test_mode}]
set inputs {}
foreach port [all_inputs] {
  if {[get_property $port is_clock] || [get_full_name $port] in {rst_n ring_rst_n scan_en test_mode}} {
    continue
  }
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}

set port_instances {}
# The walk forward also reaches the clock pins behind the clock gates that an input enables, so only data
# pins count there.
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {![get_property $pin is_port] && ![get_property $pin is_register_clock]} {
    dict set port_instances [get_full_name [get_property $pin instance]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set port_instances [get_full_name [get_property $pin instance]] 1
  }
}

# ARRIVALS
proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_full_name [lindex $clocks 0]]
}

set failures 0
foreach clock {clk ring_clk} {
  set all {}
  set ports {}
  foreach pin [all_registers -clock_pins] {
    if {[clock_of $pin] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if {[dict exists $port_instances [get_full_name [get_property $pin instance]]]} {
      lappend ports $arrival
    }
  }
  if {![llength $all] || ![llength $ports]} {
    puts "FAIL clock $clock at $corner: no register clock pins found"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
  set deviation [tcl::mathfunc::max {*}[lmap value $ports { expr {abs($value - $port_mean)} }]]
  set period [get_property [get_clocks $clock] period]
  # The port registers may lie 5% of the period or 30 ps from their mean, whichever is more.
  set limit [expr {max(0.05 * $period, 30.0)}]
  set verdict [expr {$deviation <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s clock %s at %s: insertion %.1f ps mean over %d registers (%.1f to %.1f), port registers %d with mean %.1f ps and skew %.1f ps (limit %.1f)" \
    $verdict $clock $corner $mean [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [llength $ports] $port_mean $deviation $limit]
}

if {$failures} {
  error "clock report: $failures clocks off their limit at $corner"
}
