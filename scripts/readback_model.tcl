source flow/settings.tcl
source scripts/readback_ports.tcl
set corner $env(READBACK_CORNER)
set views $env(READBACK_VIEWS)
set readback $env(READBACK_DIR)
set readback_label "model $corner"
set tolerance 2.0                     ;# ps, model against the flat netlist on one port
file mkdir $readback

proc fail {message} {
  puts "FAIL readback $::readback_label: $message"
  exit 1
}

# FLAT RESULTS
set flat_path $readback/flat_$corner.txt
if {![file exists $flat_path]} {
  fail "no flat results $flat_path"
}
set flat {}
set flat_latency {}
set latency_ports {}
set stream [open $flat_path]
foreach line [split [read -nonewline $stream] \n] {
  switch [lindex $line 0] {
    port { dict set flat [lindex $line 1] [lrange $line 2 end] }
    latency { dict set flat_latency [lindex $line 1] [lrange $line 2 3] }
    latency_exception { lappend latency_ports [lindex $line 1] }
  }
}
close $stream

# ABSTRACT AND MODEL
# One library of cells comes along for its site, which the small top's floorplan needs.
read_lef $env(TECH_LEF)
read_lef [lindex $env(SC_LEFS) 0]
read_quietly abstract {
  read_lef $views/$design.lef
}
read_quietly model {
  read_liberty $views/${design}_$corner.lib
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  fail "the abstract has no block $design"
}

# PINS
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set model_pins {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  dict set model_pins [get_property $pin name] [get_property $pin direction]
}
set differences {}
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $model_pins]]] {
  set in_lef [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "missing"}]
  set in_model [expr {[dict exists $model_pins $name] ? [dict get $model_pins $name] : "missing"}]
  if {$in_lef ne $in_model} {
    lappend differences "$name (abstract $in_lef, model $in_model)"
  }
}
if {[llength $differences]} {
  fail "[llength $differences] pins differ between abstract and model, such as [lrange $differences 0 4]"
}

# SMALL TOP
# The top takes every signal pin of the block to a port of the same name.
set buses {}
set directions {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  set base $name
  set index {}
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  dict lappend buses $base {*}$index
  dict set directions $base [dict get $lef_pins $name]
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set top $readback/readback_top_$corner.v
set stream [open $top w]
puts $stream "module readback_top ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design u_block (\n[join $connections ,\n]\n  );"
puts $stream endmodule
close $stream
read_quietly top {
  read_verilog $top
  link_design readback_top
}
read_quietly constraints {
  read_sdc $readback/boundary_model_$corner.sdc
}

# TIMING THROUGH THE BLOCK
report_checks -path_delay max -format full_clock
report_checks -path_delay min -format full_clock
write_port_timing $readback/model_$corner.ports
set model {}
set stream [open $readback/model_$corner.ports]
foreach line [split [read -nonewline $stream] \n] {
  dict set model [lindex $line 1] [lrange $line 2 end]
}
close $stream

# AGREEMENT WITH THE FLAT NETLIST
# Exceptions with -ignore_clock_latency drop the block's insertion delay in the flat netlist but not in the
# model, so those ports are listed and left out.
set worst 0.0
set faults {}
set compared 0
set macro_ports {}
foreach port [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  if {$port in $latency_ports} {
    continue
  }
  if {![dict exists $flat $port] || ![dict exists $model $port]} {
    lappend faults "$port is missing on one side"
    continue
  }
  lassign [dict get $flat $port] - flat_setup flat_hold flat_arrival clock macro
  lassign [dict get $model $port] - model_setup model_hold model_arrival
  foreach {label a b} [list setup $flat_setup $model_setup hold $flat_hold $model_hold \
      arrival $flat_arrival $model_arrival] {
    if {($a eq "none") != ($b eq "none")} {
      lappend faults "$port $label flat $a, model $b"
    } elseif {$a ne "none"} {
      set worst [expr {max($worst, abs($a - $b))}]
      if {abs($a - $b) > $tolerance} {
        lappend faults "$port $label flat $a, model $b"
      }
    }
  }
  if {$macro} {
    lappend macro_ports $port
  }
  incr compared
}

# CLOCK INSERTION IN THE MODEL
# The clock pins carry the insertion delay as clock tree arcs, and no output may leave before the earliest
# register of its clock is clocked.
set stream [open $views/${design}_$corner.lib]
set liberty [read $stream]
close $stream
set insertion {}
dict for {clock range} $flat_latency {
  set start [string first "pin(\"$clock\")" $liberty]
  if {$start < 0} {
    lappend faults "the model has no clock pin $clock"
    continue
  }
  set stop [string first "pin(" $liberty [expr {$start + 4}]]
  set group [string range $liberty $start [expr {$stop < 0 ? "end" : $stop}]]
  set arcs {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $group]
    if {$at >= 0 && [regexp {values\("([-0-9.]+)} [string range $group $at end] -> value]} {
      lappend arcs [number $value]
    }
  }
  if {[llength $arcs] != 2 || [lindex $arcs 1] <= 0} {
    lappend faults "clock $clock has no clock tree arcs in the model"
    continue
  }
  lappend insertion "$clock [join $arcs { to }] ps (flat [join $range { to }] ps)"
  dict for {port values} $model {
    lassign $values direction - - arrival
    set launch none
    if {[dict exists $flat $port]} {
      set launch [lindex [dict get $flat $port] 4]
    }
    if {$direction eq "output" && $launch eq $clock && $arrival ne "none" && $arrival < [lindex $range 0]} {
      lappend faults "$port leaves at $arrival ps, before the insertion delay of $clock"
    }
  }
}

# ROUTING TO THE PINS
# The block is placed on the tracks with a margin all round, and each of its pins is routed to a port on the
# top's edge, so that every pin is seen to be reachable past the obstructions.
set margin 10.0                       ;# um
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
set_routing_layers -signal $signal_layers
global_route
detailed_route -output_drc $readback/route_$corner.rpt
# A clean route leaves the report empty, so any line in it counts against the abstract.
set stream [open $readback/route_$corner.rpt]
set violations [regexp -all -line {\S} [read $stream]]
close $stream
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$violations || [llength $unrouted]} {
  lappend faults "routing to the pins left $violations report lines and [llength $unrouted] nets open"
}
puts "routed [llength [[ord::get_db_block] getNets]] nets to the block's pins, report empty"

# RESULT
if {[llength $latency_ports]} {
  puts "not compared, under -ignore_clock_latency: [join [lsort -dictionary -unique $latency_ports] {, }]"
}
if {[llength $macro_ports]} {
  puts "estimates, paths through a correction macro: [join $macro_ports {, }]"
}
puts "clock tree arcs at the smallest slew: [join $insertion {; }]"
if {[llength $faults]} {
  fail "[llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
}
puts "PASS readback $readback_label: [dict size $lef_pins] pins alike in abstract and model and routed clean;\
  $compared ports agree with the flat netlist within [number $worst] ps (limit $tolerance ps)"
