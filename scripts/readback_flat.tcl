source flow/settings.tcl
source scripts/readback_ports.tcl
set corner $env(READBACK_CORNER)
set views $env(READBACK_VIEWS)
set readback $env(READBACK_DIR)
set readback_label "flat $corner"
set libraries [concat $env([dict get $corner_libraries $corner]) $env(MACRO_LIB_FILES)]
file mkdir $readback

# CELLS
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# NETLIST AND CONSTRAINTS AS HANDED OFF
read_quietly netlist {
  read_verilog $views/$design.v
  link_design $design
}
set_mode func
read_quietly func {
  read_sdc $views/${design}_func.sdc
}
set_mode shift
define_scene shift -mode shift -liberty $libraries
read_quietly shift {
  read_sdc $views/${design}_shift.sdc
}

# BOUNDARY CONSTRAINTS
# The model cannot show the register that the port budgets count from, so the flat netlist and the model are
# compared under the same budgets counted from the clock ports. The top reaches no cell inside the model, so
# its copy keeps only what names ports and clocks, the plain derates among them.
set stream [open $views/${design}_func.sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set flat_lines {}
set model_lines {}
set latency_ports {}
foreach line [split $text \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  regsub -all {\s+-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  lappend flat_lines $line
  if {[regexp {^current_design|get_pins|get_cells|get_nets|get_lib_cells} $line]} {
    continue
  }
  lappend model_lines $line
  if {[string match *-ignore_clock_latency* $line]} {
    foreach {- port} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      lappend latency_ports $port
    }
  }
}
foreach {kind lines} [list flat $flat_lines model $model_lines] {
  set stream [open $readback/boundary_${kind}_$corner.sdc w]
  puts $stream [join $lines \n]
  close $stream
}
set_mode boundary
define_scene boundary -mode boundary -liberty $libraries
read_quietly boundary {
  read_sdc $readback/boundary_flat_$corner.sdc
}

# PARASITICS
# Drivers without parasitics are let through only where nothing reads their net, such as the spare outputs of
# full adders.
read_quietly parasitics {
  read_spef $views/${design}_$corner.spef
}
set capture $readback/annotation.[pid].log
log_begin $capture
report_parasitic_annotation -report_unannotated
log_end
set stream [open $capture]
set unannotated [regexp -all -inline -line {^ (\S+)$} [read $stream]]
close $stream
file delete $capture
set loaded {}
foreach {- name} $unannotated {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  puts "FAIL readback $readback_label: [llength $loaded] loaded drivers without parasitics, such as [lrange $loaded 0 4]"
  exit 1
}
puts "drivers without parasitics: [expr {[llength $unannotated] / 2}], none of them loaded"

# TIMING IN EACH MODE
# A worst path that passes a correction macro rests on the macro's typical view, so its slack is marked as an
# estimate.
proc worst_slack {scene delay} {
  set worst none
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
    if {$worst eq "none" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq "none"} {
    puts "FAIL readback $::readback_label: no $delay paths in scene $scene"
    exit 1
  }
  set text "[number [get_property $worst slack]] ps"
  if {[through_macro $worst]} {
    append text " (estimate, through a macro)"
  }
  return $text
}

set summary {}
foreach {mode scene} [list func $corner shift shift] {
  report_checks -scenes $scene -path_delay max -format end
  report_checks -scenes $scene -path_delay min -format end
  lappend summary "$mode setup [worst_slack $scene max], hold [worst_slack $scene min]"
}

# CLOCK INSERTION
# The correction macros' clock pins are kept apart, because their load comes from the typical view.
set latency {}
set macro_latency {}
foreach pin [all_registers -clock_pins] {
  set kind latency
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
    set kind macro_latency
  }
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![dict exists [set $kind] $name]} {
      dict set $kind $name [list $early $late]
    }
    lassign [dict get [set $kind] $name] low high
    dict set $kind $name [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
  }
}

# RESULTS
write_port_timing $readback/flat_$corner.ports boundary
set stream [open $readback/flat_$corner.txt w]
dict for {name range} $latency {
  puts $stream "latency $name [number [lindex $range 0]] [number [lindex $range 1]]"
  puts "clock $name insertion [number [lindex $range 0]] to [number [lindex $range 1]] ps"
}
dict for {name range} $macro_latency {
  puts "clock $name at the macros [number [lindex $range 0]] to [number [lindex $range 1]] ps (estimate)"
}
foreach port [lsort -unique $latency_ports] {
  puts $stream "latency_exception $port"
}
set ports [open $readback/flat_$corner.ports]
puts -nonewline $stream [read $ports]
close $ports
close $stream
file delete $readback/flat_$corner.ports
puts "PASS readback $readback_label: netlist, parasitics and both modes' constraints read clean; [join $summary {; }]"
