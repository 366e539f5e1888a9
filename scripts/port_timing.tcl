source flow/settings.tcl
set corner $env(PORT_TIMING_CORNER)
set timing_corners [list $corner]
set clock_tree_built 1
set checkpoint $env(PORT_TIMING_SOURCE)/6_final.odb
source flow/load.tcl
extract_parasitics -ext_model_file $env(EXTRACTION_RULES) -for_timing

# INTERFACE PORTS
# Clocks, resets, scan and test mode are left out, as in the clock report.
set interfaces {inv_ corr_ cmd_ out_ ring_}
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in {rst_n ring_rst_n scan_en test_mode} || [string match scan_* $name]} {
    continue
  }
  set interface [lsearch -inline -glob $interfaces [regsub {_.*} $name _]]
  if {$interface eq ""} {
    error "port $name belongs to no interface"
  }
  dict lappend ports $interface $port
}

# PORT REGISTERS
# The walk forward also reaches the clock pins behind the clock gates that an input enables, so only data
# pins count there.
proc port_instances {inputs outputs} {
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      if {![get_property $pin is_port] && ![get_property $pin is_register_clock]} {
        dict set found [get_full_name [get_property $pin instance]] 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [get_property $pin instance]] 1
      }
    }
  }
  return $found
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1} {
    dict set clock_pins [get_full_name [get_property $pin instance]] \
      [list [get_full_name $pin] [get_full_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]]
  }
}

# ARRIVALS AND SLEWS
# Slews are those of the constraints' driving cell, which the views' arcs are read at.
set path $env(PORT_TIMING_ARRIVALS)
set stream [open $path.tmp w]
puts $stream "corner $corner"
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  puts $stream [format "clock %s slew %.3f %.3f" [get_full_name $clock] \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}

set port_count 0
set register_count 0
foreach interface $interfaces {
  if {![dict exists $ports $interface]} {
    error "interface $interface has no ports"
  }
  set inputs {}
  set outputs {}
  foreach port [dict get $ports $interface] {
    set direction [get_property $port direction]
    puts $stream [format "port %s %s %s slew %.3f %.3f" $interface $direction [get_full_name $port] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    if {$direction eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
    incr port_count
  }

  set counts {}
  foreach instance [lsort [dict keys [port_instances $inputs $outputs]]] {
    if {![dict exists $clock_pins $instance]} {
      continue
    }
    lassign [dict get $clock_pins $instance] pin clock arrival
    puts $stream [format "register %s %s %.3f %s" $interface $clock $arrival $pin]
    dict incr counts $clock
    incr register_count
  }
  if {![dict size $counts]} {
    error "interface $interface has no port registers at $corner"
  }
  puts "interface $interface at $corner: [llength $inputs] inputs, [llength $outputs] outputs, port registers $counts"
}
puts $stream "end ports $port_count registers $register_count"
close $stream
file rename -force $path.tmp $path
