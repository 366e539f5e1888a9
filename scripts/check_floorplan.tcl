source flow/settings.tcl

set placed_def [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$results/4_gpl.def"}]
set floorplan_def [expr {[info exists env(CHECK_FLOORPLAN_DEF)] ? $env(CHECK_FLOORPLAN_DEF) : "$results/2_floorplan.def"}]

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc verdict {name faults} {
  global failures
  if {[llength $faults]} {
    puts "FAIL $name"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    if {[llength $faults] > 20} {
      puts "  ... [expr {[llength $faults] - 20}] more"
    }
    lappend failures $name
  } else {
    puts "PASS $name"
  }
}

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# UTILIZATION
# Cells, taps and macros of the floorplan with the scan netlist, before any repair, over the core.
set faults {}
set stream [open $floorplan_def]
set text [read $stream]
close $stream
set area 0.0
set in_components 0
foreach line [split $text \n] {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      lappend faults "unknown cell $master_name in $floorplan_def"
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$area / $core_area}]
puts [format "utilization at the floorplan: %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
if {abs($utilization - $core_utilization) > 0.01} {
  lappend faults [format "utilization %.2f%% is more than one point off %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}]]
}
verdict utilization $faults

# OUTLINE
# The core and die are the frozen figures, which the neighbours abut.
set faults {}
set core_size [list [um [$core dx]] [um [$core dy]]]
set die_size [list [um [$die dx]] [um [$die dy]]]
set frozen_core [list [format %.3f $core_width] [format %.3f $core_height]]
set frozen_die [list [format %.3f [expr {$core_width + 2 * $core_margin}]] \
  [format %.3f [expr {$core_height + 2 * $core_margin}]]]
puts "core [join $core_size { x }] um, die [join $die_size { x }] um"
if {$core_size ne $frozen_core} {
  lappend faults "core [join $core_size { x }] um, frozen at [join $frozen_core { x }]"
}
if {$die_size ne $frozen_die} {
  lappend faults "die [join $die_size { x }] um, frozen at [join $frozen_die { x }]"
}
verdict outline $faults

# KEEP-OUTS
# No row and no standard cell lies within the halo around a macro.
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set lx [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set ly [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
  set ux [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  set uy [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $ux && $lx < [$row_box xMax] && [$row_box yMin] < $uy && $ly < [$row_box yMax]} {
      lappend faults "row [$row getName] enters the halo of [$macro getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $ux && $lx < [$cell xMax] && [$cell yMin] < $uy && $ly < [$cell yMax]} {
      lappend faults "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
if {![llength $macros]} {
  lappend faults "no macros"
}
verdict keep-outs $faults

# PIN SIDES
# inv_* and corr_* on the north edge, out_* on the south edge, every other signal on the west edge.
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set prefix [regsub {_.*} $name _]
  set wanted [expr {$prefix in $north_prefixes ? "north" : ($prefix in $south_prefixes ? "south" : "west")}]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set along_x [expr {[$box getDX] > [$box getDY]}]
      if {$along_x != ([[$box getTechLayer] getDirection] eq "HORIZONTAL")} {
        lappend faults "$name across the tracks of [[$box getTechLayer] getName]"
      }
      if {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  if {![llength $sides]} {
    lappend faults "$name has no pin shape"
  } elseif {[lsort -unique $sides] ne $wanted} {
    lappend faults "$name on [lsort -unique $sides], not $wanted"
  }
}
verdict "pin sides" $faults

# MACRO ORIENTATION
# Back-to-back pairs flush with the north core edge: the west macro R0 with its pins west, the east macro
# mirrored (MY) with its pins east, pair b centred in slot column b.
set faults {}
set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
if {[llength $sorted] != 2 * $slot_columns} {
  lappend faults "[llength $sorted] macros, not [expr {2 * $slot_columns}]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_width [expr {double([$core dx]) / $slot_columns}]
for {set pair 0} {$pair < [llength $sorted] / 2} {incr pair} {
  set west [lindex $sorted [expr {2 * $pair}]]
  set east [lindex $sorted [expr {2 * $pair + 1}]]
  if {[$west getOrient] ne "R0"} {
    lappend faults "[$west getName] is [$west getOrient], not R0"
  }
  if {[$east getOrient] ne "MY"} {
    lappend faults "[$east getName] is [$east getOrient], not MY"
  }
  if {[[$west getBBox] xMax] != [[$east getBBox] xMin]} {
    lappend faults "pair $pair is not back to back"
  }
  foreach macro [list $west $east] {
    if {[$core yMax] - [[$macro getBBox] yMax] >= $row_height || [[$macro getBBox] yMax] > [$core yMax]} {
      lappend faults "[$macro getName] is not flush with the north core edge"
    }
  }
  set centre [expr {[$core xMin] + ($pair + 0.5) * $column_width}]
  if {abs([[$west getBBox] xMax] - $centre) > $row_height} {
    lappend faults "pair $pair is centred at [um [[$west getBBox] xMax]], not [um $centre]"
  }
}
verdict "macro orientation" $faults

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and the scan inputs of its flip-flops to its scan
# output. Seven run on clk with equal lengths, one on ring_clk, none mixes clocks, none ends on a
# synchronizer's first stage, and together they hold every scan flip-flop.
proc is_scan {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc passes_through {inst} {
  regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![passes_through [$driver getInst]]} {
      return ""
    }
    set net [input_net [$driver getInst]]
  }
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
    if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
      return [list register $inst]
    }
    if {![passes_through $inst]} {
      return {}
    }
    set net [input_net $inst]
  }
  return {}
}

proc next_in_chain {net} {
  set pending [list $net]
  set port {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $port
}

set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan $inst]} {
    dict set scan_flops $inst [clock_port [[$inst findITerm CLK] getNet]]
  }
}
set stitched {}
set core_lengths {}
for {set index 0} {$index < $scan_chains_core + 1} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set chain {}
  set end ""
  while {1} {
    set step [next_in_chain $net]
    if {[lindex $step 0] eq "flop"} {
      set inst [lindex $step 1]
      if {[dict exists $stitched $inst]} {
        lappend faults "chain $index comes back to [$inst getName]"
        break
      }
      dict set stitched $inst $index
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    } else {
      set end [lindex $step 1]
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends at '$end', not scan_out\[$index\]"
  }
  set clocks [lsort -unique [lmap inst $chain { dict get $scan_flops $inst }]]
  set wanted [expr {$index < $scan_chains_core ? "clk" : "ring_clk"}]
  if {$clocks ne $wanted} {
    lappend faults "chain $index runs on {$clocks}, not $wanted"
  }
  foreach inst [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {($kind eq "register" && [dict exists $scan_flops $source] &&
         [dict get $scan_flops $source] ne [dict get $scan_flops $inst]) ||
        ($kind eq "port" && $source in $asynchronous_inputs)} {
      if {[data_source [[$next findITerm D] getNet]] ne [list register $inst]} {
        lappend faults "chain $index: the synchronizer stage [$inst getName] feeds [$next getName]"
      }
    }
  }
  if {[llength $chain]} {
    set last [lindex $chain end]
    lassign [data_source [[$last findITerm D] getNet]] kind source
    if {($kind eq "register" && [dict exists $scan_flops $source] &&
         [dict get $scan_flops $source] ne [dict get $scan_flops $last]) ||
        ($kind eq "port" && $source in $asynchronous_inputs)} {
      lappend faults "chain $index ends on the synchronizer stage [$last getName]"
    }
  }
  if {$index < $scan_chains_core} {
    lappend core_lengths [llength $chain]
  }
  puts "chain $index: [llength $chain] flip-flops on {$clocks}"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
  lappend faults "clk chains are not balanced: $core_lengths"
}
set unstitched [expr {[dict size $scan_flops] - [dict size $stitched]}]
if {$unstitched} {
  lappend faults "$unstitched scan flip-flops are in no chain"
}
verdict "scan chains" $faults

# ROUTING LAYERS
# Signals route on M1 to M7, and M8 and M9 carry the supplies alone, with the supply pins on their straps.
set faults {}
set tech [$db getTech]
foreach range [list $signal_layers $clock_layers] {
  if {[[$tech findLayer [lindex [split $range -] end]] getRoutingLevel] > 7} {
    lappend faults "routing layers $range reach past M7"
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$bterm getName] [$box getTechLayer] 1
      } elseif {$level > 7} {
        lappend faults "signal pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply]} {
    lappend faults "$supply has no pins"
    continue
  }
  foreach layer [dict keys [dict get $supply_layers $supply]] {
    if {[$layer getRoutingLevel] < 8} {
      lappend faults "$supply has a pin on [$layer getName]"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7 && [$net getSigType] ni {POWER GROUND}} {
        lappend faults "special wire of [$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
      lappend faults "wire of [$net getName] on $layer"
    }
  }
}
verdict "routing layers" $faults

if {[llength $failures]} {
  error "floorplan checks failed: [join $failures {, }]"
}
puts "floorplan checks passed"
