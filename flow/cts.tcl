set checkpoint $env(RESULTS_DIR)/5_place.odb
source flow/load.tcl
source flow/lane_columns.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]

# CLOCK WIRES
# The platform prices clock wire at the resistance of the thin layers. The trunks run on M5, at less than
# half of that, so the tree is sized for M5.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# MACRO CLOCK PINS
# The macros come off the clock while the tree is built, since the builder would give them a separate tree
# with its own latency. They go back onto a leaf of the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew

# MACROS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own beside its clock pin, fed from the nearest net that feeds leaves
# of the register tree with no clock gate above them. It is then clocked with the registers, where a
# long leaf wire would make it well over 100 ps late. The clock pin of the macro loads 25 fF, hence the
# strong buffer.
proc clock_port_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $leaf_buffers [$iterm getInst]]} {
      dict set leaf_buffers [$iterm getInst] [clock_port_of $net]
    }
  }
}

# The candidates are the nets that feed leaf buffers, judged by the place of their own driver.
set feeds {}
dict for {leaf leaf_port} $leaf_buffers {
  set feed [[$leaf findITerm A] getNet]
  foreach feed_iterm [$feed getITerms] {
    if {[$feed_iterm isOutputSignal]} {
      dict set feeds $feed [list $leaf_port $leaf {*}[[$feed_iterm getInst] getLocation]]
    }
  }
}

set macro_index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest NULL
  dict for {feed place} $feeds {
    lassign $place feed_port leaf feed_x feed_y
    set reach [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$feed_port eq $port && ($nearest eq "NULL" || $reach < $nearest_reach)} {
      set nearest $leaf
      set nearest_reach $reach
    }
  }
  if {$nearest eq "NULL"} {
    error "no leaf of the $port tree for [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_macro_buffer] clock_macro_buffer_$macro_index]
  set net [odb::dbNet_create $block clock_macro_net_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s, fed from %s %.1f um away" [[$iterm getInst] getName] [$net getName] \
    [[[$nearest findITerm A] getNet] getName] \
    [expr {double($nearest_reach) / $dbu}]]
  incr macro_index
}

global_connect

# LEGALIZATION
detailed_placement
legalize_in_columns $core_box $column_margin
check_placement -verbose

# REPORTS
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_cts -out_file $reports/6_1_cts.txt
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

write_db $results/6_1_cts.odb
