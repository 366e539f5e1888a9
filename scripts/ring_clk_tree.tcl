source flow/settings.tcl
set corner [expr {[info exists env(TREE_CORNER)] ? $env(TREE_CORNER) : "SS"}]
set timing_corners [list $corner]
set clock_tree_built 1
set checkpoint $env(TREE_CHECKPOINT)
set clock_name [expr {[info exists env(TREE_CLOCK)] ? $env(TREE_CLOCK) : "ring_clk"}]
source flow/load.tcl

# PARASITICS
# A checkpoint before routing is timed on placement estimates, with the clock wire priced as the tree stage
# prices it.
if {[info exists env(TREE_ESTIMATE)]} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $env(EXTRACTION_RULES) -for_timing
}

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

proc arrival {inst_name term} {
  set pin [get_pins -quiet "$inst_name/$term"]
  if {![llength $pin]} {
    error "no timing pin $inst_name/$term"
  }
  get_property $pin arrival_max_rise
}

proc timing_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  um [$wire getLength]
}

proc sink_kind {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  return [lindex [split $name /] 0]
}

puts "checkpoint $checkpoint corner $corner clock $clock_name"

# CLOCK PORT
set root_net [$block findNet $clock_name]
if {$root_net eq "NULL"} {
  error "no net $clock_name"
}
foreach bterm [$root_net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts [format "port %s on %s at (%.3f, %.3f)" [$bterm getName] [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}
set port_arrival [get_property [get_ports $clock_name] arrival_max_rise]
puts [format "port arrival %.2f ps" $port_arrival]

# TREE WALK
# Each entry of the queue holds a net, its level and the chain of arrivals from the port to the net's driver,
# as pairs of input and output arrival of every buffer above.
set queue [list [list $root_net 0 {} port]]
set buffers {}
set sinks {}
set others {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level chain driver_name
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
  }
  set load_buffers 0
  set load_sinks 0
  set xs {}
  set ys {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [timing_name $inst]
    set term [[$iterm getMTerm] getName]
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
    set in [arrival $name $term]
    if {[string match BUF* $master] || [string match INV* $master]} {
      incr load_buffers
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set out_iterm $other
        }
      }
      set out [arrival $name [[$out_iterm getMTerm] getName]]
      set out_net [$out_iterm getNet]
      dict set buffers $name [list [expr {$level + 1}] $master $x $y $in $out [$out_net getName]]
      lappend queue [list $out_net [expr {$level + 1}] [concat $chain [list $in $out]] $name]
    } elseif {[[$inst getMaster] isSequential]} {
      incr load_sinks
      lappend sinks [list $name $master $x $y $level $driver_name $in $chain]
    } else {
      lappend others [list $name $master $term $x $y $in]
    }
  }
  set span ""
  if {[llength $xs]} {
    set span [format "loads in x %.2f..%.2f y %.2f..%.2f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  puts [format "net level %d %-28s driver %-26s wire %7.2f um  buffers %2d  registers %3d  %s" $level \
    [$net getName] $driver_name [wire_length $net] $load_buffers $load_sinks $span]
}

# BUFFERS
puts ""
puts [format "%-28s %5s %-22s %9s %9s %9s %9s %9s" buffer level cell x_um y_um in_ps out_ps cell_ps]
foreach name [lsort [dict keys $buffers]] {
  lassign [dict get $buffers $name] level master x y in out
  puts [format "%-28s %5d %-22s %9.2f %9.2f %9.2f %9.2f %9.2f" $name $level $master $x $y $in $out [expr {$out - $in}]]
}

# SINKS
puts ""
set total 0.0
set depth_count {}
set kinds {}
foreach sink $sinks {
  lassign $sink name master x y level driver in chain
  set total [expr {$total + $in}]
  dict incr depth_count $level
  set kind [sink_kind $name]
  dict lappend kinds $kind [list $x $y $in]
}
set count [llength $sinks]
if {!$count} {
  error "no registers on the tree of $clock_name"
}
puts [format "registers %d, mean arrival %.2f ps, buffers above them %s" $count [expr {$total / max($count, 1)}] $depth_count]
dict for {kind entries} $kinds {
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set ins [lmap entry $entries { lindex $entry 2 }]
  puts [format "  %-16s %3d in x %.2f..%.2f y %.2f..%.2f, arrival %.2f..%.2f mean %.2f ps" $kind [llength $entries] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    [tcl::mathfunc::min {*}$ins] [tcl::mathfunc::max {*}$ins] [expr {[tcl::mathop::+ {*}$ins] / [llength $ins]}]]
}
foreach sink [lsort -index 0 $sinks] {
  lassign $sink name master x y level driver in
  if {[string match spare_* $name]} {
    puts [format "  spare %-16s at (%.2f, %.2f) on %s, %.2f ps" $name $x $y $driver $in]
  }
}
foreach other $others {
  lassign $other name master term x y in
  puts [format "  other load %s/%s (%s) at (%.2f, %.2f), %.2f ps" $name $term $master $x $y $in]
}

# STAGES
# The mean over the registers of each stage from the port: each buffer's cell delay and the wire in front of
# it. The first wire also holds the delay of the port's driving cell, which the constraints set.
puts ""
set stages {}
foreach sink $sinks {
  lassign $sink name master x y level driver in chain
  set previous $port_arrival
  set index 0
  foreach {buffer_in buffer_out} $chain {
    incr index
    dict lappend stages "wire to level $index" [expr {$buffer_in - $previous}]
    dict lappend stages "buffer level $index" [expr {$buffer_out - $buffer_in}]
    set previous $buffer_out
  }
  dict lappend stages "wire to registers" [expr {$in - $previous}]
}
puts [format "%-20s %9s %8s" stage mean_ps count]
puts [format "%-20s %9.2f %8d" port $port_arrival $count]
dict for {stage values} $stages {
  puts [format "%-20s %9.2f %8d" $stage [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}
