# 2.0 copy of flow/cts.tcl: the macros' own clock gates take the place of the 1.0 flow's leaf buffers.
set checkpoint $env(RESULTS_DIR)/5_place.odb
source flow/load.tcl
source flow/lane_columns.tcl

# A release whose island table moves spare flip-flops off the clocks of the 2.0 table does it first.
if {[info exists env(SPARE_CLOCK_TABLE)]} {
  source flow/spare_clocks.tcl
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]

# CLOCK WIRES
# The platform prices clock wire at the resistance of the thin layers. The trunks run on M5, at less than
# half of that, so the tree is sized for M5.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# MACRO CLOCK GATES
# In 2.0 each macro's clock pin is driven by a clock gate of its own from the RTL (g_macro[m].u_clock_gate),
# enabled by the macro's registered chip enable and sized before placement (flow/spare_place.tcl). The gate
# takes the place of the buffer of the 1.0 flow. Its clock pin comes off the clock while the tree is built, so
# that the gate is no sink of the tree and the builder makes no separate tree below it, and it goes back onto a
# leaf of the register tree afterwards, placed beside the macro's clock pin and fixed there.

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set driver [net_driver_iterm [$iterm getNet]]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/clk is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    set port_net [$gate_clock getNet]
    if {[llength [$port_net getBTerms]] != 1} {
      error "[$gate getName]/CLK is not on a clock port's net"
    }
    lappend macro_clock_pins [list $iterm [[lindex [$port_net getBTerms] 0] getName] $gate]
    $gate_clock disconnect
  }
}

# TREES
# The leaves aim at the slew that the 50 ps limit at the sinks leaves (40 ps, four fifths of it) in place of the
# 37.5 ps that the builder takes from the libraries' pace, which measured 0.09 mW less in the tree (run r29).
set clock_leaf_slew 45                ;# ps
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -max_slew $clock_leaf_slew

# MACRO GATES ON THE REGISTER TREE
# Each macro's gate is fed from the nearest net that feeds leaves of the register tree with no clock gate
# above them, as the leaf buffer of the 1.0 flow was. The macro is then clocked with the registers, where a
# long leaf wire would make it well over 100 ps late. The clock pin of the macro loads 25 fF, hence the
# strong gate.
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

foreach entry $macro_clock_pins {
  lassign $entry iterm port gate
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
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "%s/clk on %s (%s), fed from %s %.1f um away" [[$iterm getInst] getName] [$gate getName] \
    [[$gate getMaster] getName] [[[$nearest findITerm A] getNet] getName] [expr {double($nearest_reach) / $dbu}]]
}

global_connect

# LEGALIZATION
detailed_placement
legalize_in_columns $core_box $column_margin
check_placement -verbose

# The macro gates stay where they were legalized, beside their pins, through the later stages.
foreach entry $macro_clock_pins {
  set gate [lindex $entry 2]
  $gate setPlacementStatus FIRM
  lassign [$gate getLocation] gate_x gate_y
  set pin [[lindex $entry 0] getBBox]
  puts [format "%s fixed at (%.2f, %.2f) um, %.1f um from the pin" [$gate getName] \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] \
    [expr {double(abs($gate_x - [$pin xMin]) + abs($gate_y - [$pin yMin])) / $dbu}]]
}

# REPORTS
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_cts -out_file $reports/6_1_cts.txt
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

write_db $results/6_1_cts.odb
