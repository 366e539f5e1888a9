source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(RESULTS_DIR)/6_1_cts.odb
source flow/load.tcl
source flow/lane_columns.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]

# The chains and the scan enable tree were laid out by the first placement, which the timing-driven one
# and the bit-slice columns then undid. Their wires came to a third of the wire length and jammed the global
# route, so both are built again here from where the flip-flops now stand. This is done behind the clock
# tree: a link between two leaves of the tree loses the hold that the derates take on their separate
# branches, and whatever the capturing leaf is clocked later at FF. A chain therefore takes the registers of
# one leaf after another, and goes from late leaves to early ones.

# TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc passes_through {inst} {
  regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]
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

proc source_of {net} {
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
    if {[passes_through $inst]} {
      set net [input_net $inst]
    } elseif {[[$inst getMaster] isSequential]} {
      return [list register $inst]
    } else {
      return {}
    }
  }
  return {}
}

# The net behind a port's own buffer, if it has one.
proc inner_net {bterm} {
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# Buffers and inverters that drive nothing any more go, back to the first cell that still has a load.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $driver disconnect
        odb::dbNet_destroy $net
        return
      }
      set next [input_net $inst]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# FLIP-FLOPS AND UNITS
# A synchronizer's first stage stays right ahead of its second stage, so that it never ends a chain.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict set domain $inst [lindex [source_of [[$inst findITerm CLK] getNet]] 1]
    lappend flops $inst
  }
}
set first {}
set follower {}
set seconds {}
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  if {($kind eq "register" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])
      || ($kind eq "port" && $source in $asynchronous_inputs)} {
    dict set first $inst 1
  }
}
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  if {$kind eq "register" && [dict exists $first $source]} {
    dict set follower $source $inst
    lappend seconds $inst
  }
}
set units {clk {} ring_clk {}}
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  if {![dict exists $units [dict get $domain $inst]]} {
    error "scan flip-flop [$inst getName] is clocked from '[dict get $domain $inst]'"
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain $inst] [list $x $y $members [[$inst findITerm CLK] getNet]]
}

# LEAVES OF THE TREE
# Each leaf net is placed at the mean of its registers, and grouped by their mean early clock arrival at FF.
# A unit takes the height of its leaf, so that bands and strips cut between leaves and a leaf's registers
# stay together in one chain.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set leaf_sum {}
set leaf_height {}
set leaf_count {}
set leaf_arrival {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  dict incr leaf_count $net
  dict incr leaf_sum $net [lindex [$inst getLocation] 0]
  dict incr leaf_height $net [lindex [$inst getLocation] 1]
  set pin [get_pins "[$inst getName]/CLK"]
  dict set leaf_arrival $net [expr {([dict exists $leaf_arrival $net] ? [dict get $leaf_arrival $net] : 0) +
    [get_property $pin arrival_min_rise]}]
}
dict for {domain_name domain_units} $units {
  dict set units $domain_name [lmap unit $domain_units {
    set net [lindex $unit 3]
    set count [dict get $leaf_count $net]
    list [lindex $unit 0] [expr {[dict get $leaf_height $net] / $count}] [lindex $unit 2] \
      [expr {[dict get $leaf_sum $net] / $count}] \
      [expr {int(floor([dict get $leaf_arrival $net] / $count / $scan_arrival_group))}]
  }]
}
puts "leaves of the clock trees: [dict size $leaf_count]"

# CHAIN ORDER
# The units of a clock are cut into bands by the height of their leaves with equal counts, one band a chain.
# Each band is walked in strips by that height. Within a strip the arrival groups are taken from the latest,
# each along the length and each the other way from the one before, its leaves one after another and the
# registers of a leaf in order along the length. A chain starts at the west edge beside the scan pins.
proc band_order {band passes} {
  set ys [lsort -real [lmap unit $band { lindex $unit 1 }]]
  set order {}
  set turn 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set low [lindex $ys [expr {$pass * [llength $ys] / $passes}]]
    set high [expr {$pass == $passes - 1 ? "inf" : [lindex $ys [expr {($pass + 1) * [llength $ys] / $passes}]]}]
    set groups {}
    foreach unit $band {
      set y [lindex $unit 1]
      if {$y >= $low && ($high eq "inf" || $y < $high)} {
        dict lappend groups [lindex $unit 4] $unit
      }
    }
    foreach key [lsort -integer -decreasing [dict keys $groups]] {
      set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -real $direction -index 3 [lsort -real $direction -index 0 [dict get $groups $key]]]
      incr turn
    }
  }
  return $order
}

proc cut_into_bands {units count} {
  set sorted [lsort -real -decreasing -index 1 [lsort -real -index 0 $units]]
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
  lappend chains [concat {*}[lmap unit [band_order $band $scan_strips] { lindex $unit 2 }]]
}
lappend chains [concat {*}[lmap unit [band_order [dict get $units ring_clk] $scan_strips] { lindex $unit 2 }]]

# STITCHING
set old_nets {}
foreach inst $flops {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
}
set tails {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tail [[$driver getInst] findITerm A]
  } else {
    set tail $bterm
  }
  dict set old_nets [[$tail getNet] getName] 1
  $tail disconnect
  lappend tails $tail
}

set index 0
set scan_length 0.0
foreach chain $chains tail $tails {
  set net [inner_net [$block findBTerm "scan_in\[$index\]"]]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
      [$inst findITerm QN] connect $net
    }
    incr position
  }
  $tail connect $net
  foreach previous [lrange $chain 0 end-1] inst [lrange $chain 1 end] {
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set scan_length [expr {$scan_length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  puts "chain $index: [llength $chain] flip-flops on [dict get $domain [lindex $chain 0]]"
  incr index
}
puts [format "chain steps %.0f um" $scan_length]
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_drivers $net
  }
}

# SCAN ENABLE TREE
# The sinks are split at the median of the longer side until each group fits one buffer, which sits at the
# group's centre. The old tree goes first.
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

set root [$block findNet scan_en]
set sinks {}
set old_tree {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_tree $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_tree {
  $inst setDoNotTouch 0
}
foreach inst $old_tree {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set sinks [lmap iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  list $iterm $x $y
}]

set buffer_master [$db findMaster $scan_enable_cell]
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
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
global_connect

# LEGALIZATION
detailed_placement
legalize_in_columns $core_box $column_margin
check_placement -verbose
check_supply_pins

# TIMING
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns

write_db $results/6_2_scan.odb
