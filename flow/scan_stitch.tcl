set checkpoint $env(RESULTS_DIR)/4_1_place.odb
source flow/load.tcl

# TRACING
# Clock and data are followed back through buffers, inverters and clock gates, whose inputs are A and CLK.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master] ? 1 : 0}
}

proc input_net {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_port {net} {
  global clock_ports
  set start $net
  while {$net ne "NULL"} {
    if {[info exists clock_ports($net)]} {
      set clock_ports($start) $clock_ports($net)
      return $clock_ports($net)
    }
    foreach bterm [$net getBTerms] {
      set clock_ports($start) [$bterm getName]
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![passes_through [$driver getInst]]} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  set clock_ports($start) ""
  return ""
}

proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list register $inst]
    }
    if {![passes_through $inst]} {
      return {}
    }
    set net [input_net $inst]
  }
  return {}
}

# SCAN FLIP-FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk ring_clk}} {
      error "scan flip-flop [$inst getName] is clocked from '$port'"
    }
    dict set domain $inst $port
    lappend flops $inst
  }
}

# SYNCHRONIZERS
# A flip-flop whose data come from a register of the other clock, or straight from an asynchronous input, is
# a synchronizer's first stage. It is stitched together with the stage behind it, so that it feeds that stage
# alone and never ends a chain.
set follower {}
set first_stages {}
foreach inst $flops {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {($kind eq "register" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])
      || ($kind eq "port" && $source in $asynchronous_inputs)} {
    lappend first_stages $inst
  }
}
foreach inst $flops {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "register" && $source in $first_stages} {
    dict set follower $source $inst
  }
}
foreach stage $first_stages {
  if {![dict exists $follower $stage]} {
    error "synchronizer stage [$stage getName] has no second stage"
  }
}
puts "synchronizers: [llength $first_stages]"

# UNITS IN PLACE
# A unit is a flip-flop, or a synchronizer's first and second stage.
set seconds [dict values $follower]
set units {clk {} ring_clk {}}
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain $inst] [list $x $y $members]
}

# CHAIN ORDER
# The units of a clock are cut into bands by height, one band a chain with equal counts. Each chain runs east
# along the upper half of its band and back west along the lower half, so that it starts and ends near the
# scan pins on the west edge.
proc serpentine {band} {
  set ys [lsort -real [lmap unit $band { lindex $unit 1 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set upper {}
  set lower {}
  foreach unit $band {
    if {[lindex $unit 1] >= $middle} {
      lappend upper $unit
    } else {
      lappend lower $unit
    }
  }
  concat [lsort -real -index 0 $upper] [lsort -real -decreasing -index 0 $lower]
}

proc cut_into_bands {units count} {
  set sorted [lsort -real -index 1 [lsort -real -index 0 $units]]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 2]]
  }
  set bands {}
  set band {}
  set taken 0
  foreach unit $sorted {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= round(double($total) * ([llength $bands] + 1) / $count) && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band
  return $bands
}

set chains {}
foreach band [cut_into_bands [dict get $units clk] $scan_chains_core] {
  lappend chains [concat {*}[lmap unit [serpentine $band] { lindex $unit 2 }]]
}
lappend chains [concat {*}[lmap unit [serpentine [dict get $units ring_clk]] { lindex $unit 2 }]]

# STITCHING
# Each scan input takes the output of the flip-flop before it. The scan output port leaves its tie cell for
# the last output of the chain, and the tie cell and its buffers go once nothing reads them.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![regexp {^(BUF|INV|TIE)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      set next [input_net [$driver getInst]]
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] "scan_chain_${index}_$position"]
    incr position
  }
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_drivers $tie_net
  }
  $scan_out connect $net
  puts "chain $index: [llength $chain] flip-flops on [dict get $domain [lindex $chain 0]]"
  incr index
}

# SCAN ENABLE TREE
# scan_en reaches every scan flip-flop and clock gate, so it gets its own tree: the sinks are split at the
# median of the longer side until each group fits one buffer, which is placed at the group's centre.
proc split_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]
}

set db [ord::get_db]
set buffer_master [$db findMaster $scan_enable_cell]
set root [$block findNet scan_en]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
}
set level 0
set tree_buffers {}
while {[llength $sinks] > $scan_enable_fanout} {
  set drivers {}
  set group_index 0
  foreach group [split_groups $sinks $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_${group_index}"]
    set net [odb::dbNet_create $block "scan_enable_net_${level}_${group_index}"]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    lappend tree_buffers $buffer
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  puts "scan enable level $level: $group_index buffers"
  set sinks $drivers
  incr level
}
# Timing-driven placement would take the tree apart as inner buffers of a constant net.
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
global_connect

# CHAIN CHECK
# Each chain is traced again from its port, through the scan inputs, to its output port.
set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length != [llength $chain] || [$block findBTerm "scan_out\[$index\]"] ni [$net getBTerms]} {
    error "chain $index traces $length of [llength $chain] flip-flops"
  }
  incr index
}

write_db $results/4_2_scan.odb
