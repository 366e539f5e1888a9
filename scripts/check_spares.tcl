source flow/settings.tcl
source flow/lane_columns.tcl

set spare_db [expr {[info exists env(SPARE_DB)] ? $env(SPARE_DB) : ""}]
if {$spare_db eq "" || ![file readable $spare_db]} {
  puts "FAIL spares: no database '$spare_db' (SPARE_DB)"
  exit 1
}
read_db $spare_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set failures {}

proc verdict {name faults summary} {
  global failures
  if {[llength $faults]} {
    puts "FAIL $name: [lindex $faults 0]"
    foreach fault [lrange $faults 1 19] {
      puts "  $fault"
    }
    if {[llength $faults] > 20} {
      puts "  ... [expr {[llength $faults] - 20}] more"
    }
    lappend failures $name
  } else {
    puts "PASS $name: $summary"
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ISLAND MIX
# cell name, master, class
set island_mix {
  inv_0 INVx1_ASAP7_75t_R inverter
  inv_1 INVx1_ASAP7_75t_R inverter
  buf_0 BUFx2_ASAP7_75t_R buffer
  buf_1 BUFx2_ASAP7_75t_R buffer
  nand_0 NAND2x1_ASAP7_75t_R nand2
  nand_1 NAND2x1_ASAP7_75t_R nand2
  nor_0 NOR2x1_ASAP7_75t_R nor2
  nor_1 NOR2x1_ASAP7_75t_R nor2
  aoi AOI22x1_ASAP7_75t_R aoi22
  oai OAI22x1_ASAP7_75t_R oai22
  xor XOR2x1_ASAP7_75t_R xor2
  hold HB1xp67_ASAP7_75t_R hold
  dff_0 SDFHx1_ASAP7_75t_R flip-flop
  dff_1 SDFHx1_ASAP7_75t_R flip-flop
  tie_low TIELOx1_ASAP7_75t_R tie-low
  tie_high TIEHIx1_ASAP7_75t_R tie-high
}
set mix_master {}
foreach {cell master class} $island_mix {
  dict set mix_master $cell $master
}
set optional_cells {dff_1}
set classes {inverter buffer nand2 nor2 aoi22 oai22 xor2 hold flip-flop tie-low tie-high}
set reach_limit 30.0                  ;# um, Manhattan
set pair_gap 3.0                      ;# um between the boxes of a side-by-side pair
set lane_reach 12.0                   ;# um from an island to its lane's registers

# SPARE CELLS
set islands {}
set class_counts {}
set faults {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> island cell]} {
    continue
  }
  set island [scan $island %d]
  if {![dict exists $mix_master $cell]} {
    lappend faults "$name is no cell of the island mix"
    continue
  }
  if {[dict exists $islands $island $cell]} {
    lappend faults "$name is there twice"
    continue
  }
  dict set islands $island $cell $inst
}
if {![dict size $islands]} {
  lappend faults "no spare cells (spare_<island>_<cell>) in [file tail $spare_db]"
}

# A full island holds every cell of the mix on its own master, placed.
set full {}
set island_box {}
foreach island [lsort -integer [dict keys $islands]] {
  set cells [dict get $islands $island]
  set missing {}
  set complete 1
  foreach {cell master class} $island_mix {
    if {![dict exists $cells $cell]} {
      if {$cell ni $optional_cells} {
        lappend missing $cell
      }
      continue
    }
    set inst [dict get $cells $cell]
    dict incr class_counts $class
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "spare_${island}_$cell is [[$inst getMaster] getName], not $master"
      set complete 0
    }
    if {![$inst isPlaced]} {
      lappend faults "spare_${island}_$cell is not placed"
      set complete 0
    }
  }
  if {[llength $missing]} {
    lappend faults "island $island lacks [join $missing {, }]"
    set complete 0
  }
  set boxes [lmap inst [dict values $cells] { $inst getBBox }]
  dict set island_box $island [list \
    [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
  if {$complete} {
    lappend full $island
  }
}
set island_numbers [lsort -integer [dict keys $islands]]
if {[llength $island_numbers]} {
  for {set island 0} {$island <= [lindex $island_numbers end]} {incr island} {
    if {![dict exists $islands $island]} {
      lappend faults "island $island is missing from the numbering 0 to [lindex $island_numbers end]"
    }
  }
}
# An island whose cells the legalizer spread far has a centre that no cell of it may be near.
set spread_limit 10.0                 ;# um, width or height of an island's box
dict for {island box} $island_box {
  lassign $box lx ly ux uy
  if {[um [expr {$ux - $lx}]] > $spread_limit || [um [expr {$uy - $ly}]] > $spread_limit} {
    puts [format "note: island %d spreads over %.2f x %.2f um from (%.2f, %.2f)" $island [um [expr {$ux - $lx}]] \
      [um [expr {$uy - $ly}]] [um $lx] [um $ly]]
  }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {island cells} $islands { dict size $cells }]]
verdict islands $faults "[dict size $islands] islands, [llength $full] of the full mix, $spare_count cells"

proc island_centre {island} {
  lassign [dict get $::island_box $island] lx ly ux uy
  list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]
}

# REACH
# Every standard cell, spares included, is measured from its centre to the centre of the nearest full island.
# Taps, fill and decaps are physical cells without a function, so they are left out.
set faults {}
set centres [lmap island $full { island_centre $island }]
set measured 0
set physical 0
set worst_distance -1
set worst_cell ""
set worst_island ""
set worst_text ""
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set skipped [expr {[$master getType] ne "CORE"}]
  foreach pattern $physical_cells {
    incr skipped [string match $pattern [$master getName]]
  }
  if {$skipped} {
    incr physical
    continue
  }
  lassign [centre $inst] x y
  set nearest Inf
  set nearest_island ""
  foreach point $centres island $full {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_island $island
    }
  }
  incr measured
  set nearest [expr {$nearest / $dbu}]
  if {$nearest > $reach_limit} {
    incr beyond
  }
  if {$nearest > $worst_distance} {
    set worst_distance $nearest
    set worst_cell $inst
    set worst_island $nearest_island
  }
}
if {![llength $full]} {
  lappend faults "no island of the full mix to measure from"
} elseif {!$measured} {
  lappend faults "no standard cells to measure"
} else {
  lassign [centre $worst_cell] x y
  set worst_text [format "%.2f um from %s (%.2f, %.2f) to island %d" $worst_distance [plain [$worst_cell getName]] \
    [um $x] [um $y] $worst_island]
  if {$beyond} {
    lappend faults "$beyond cells lie over $reach_limit um from a full island, worst $worst_text"
  }
}
puts "reach: $measured standard cells measured, $physical taps, fill and decap cells not counted"
verdict reach $faults "worst $worst_text, limit $reach_limit um"

# SPARE FLIP-FLOPS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Returns {port gate} of a clock pin's net, traced through buffers, inverters and clock gates. The gate is the
# first clock gate met on the way, or "ungated".
proc clock_source {net} {
  set gate ungated
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "ungated"} {
        set gate [plain [$inst getName]]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  list "" $gate
}

proc clock_kind {source} {
  lassign $source port gate
  if {$port eq ""} {
    return "no clock port"
  }
  expr {$gate eq "ungated" ? ($port eq "clk" ? "clk ungated" : $port) : "$port behind $gate"}
}

proc column_of {x count} {
  global core_box
  lassign $core_box lx ly ux uy
  expr {min($count - 1, max(0, int(($x - $lx) / (($ux - $lx) / $count))))}
}

set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]} [plain [$inst getName]] -> lane]} {
    dict set lanes $lane 1
  }
}
set lane_count [dict size $lanes]

set flops {}
dict for {island cells} $islands {
  foreach cell {dff_0 dff_1} {
    if {[dict exists $cells $cell]} {
      set inst [dict get $cells $cell]
      set clock_net [[$inst findITerm CLK] getNet]
      set source [expr {$clock_net eq "NULL" ? {"" ungated} : [clock_source $clock_net]}]
      dict set flops $inst [list $island $cell $source]
    }
  }
}

# COLUMNS
# An island belongs to the column of its centre, and a flip-flop to the column of its own centre.
set faults {}
set column_islands {}
set column_flops {}
foreach kind {lane slot} count [list $lane_count $slot_column_count] {
  dict set column_islands $kind {}
  dict set column_flops $kind {}
  if {!$count} {
    continue
  }
  for {set column 0} {$column < $count} {incr column} {
    dict set column_islands $kind $column 0
    dict set column_flops $kind $column 0
  }
  foreach island $full {
    set column [column_of [um [lindex [island_centre $island] 0]] $count]
    dict set column_islands $kind $column [expr {[dict get $column_islands $kind $column] + 1}]
  }
  foreach inst [dict keys $flops] {
    set column [column_of [um [lindex [centre $inst] 0]] $count]
    dict set column_flops $kind $column [expr {[dict get $column_flops $kind $column] + 1}]
  }
}
if {!$lane_count} {
  lappend faults "no lane (g_lane\[N\]) in the design, so no lane columns"
}
foreach kind {lane slot} {
  dict for {column count} [dict get $column_islands $kind] {
    if {$count < 2} {
      lappend faults "$kind column $column holds $count full islands"
    }
  }
}
foreach inst [dict keys $flops] {
  set box [$inst getBBox]
  foreach kind {lane slot} count [list $lane_count $slot_column_count] {
    if {!$count} {
      continue
    }
    set left [column_of [um [$box xMin]] $count]
    set right [column_of [um [expr {[$box xMax] - 1}]] $count]
    if {$left != $right} {
      puts "note: [plain [$inst getName]] crosses the edge of $kind columns $left and $right"
    }
  }
}
verdict columns $faults "each of $lane_count lane and $slot_column_count slot columns holds two full islands or\
  more"

# CLOCKS
# A new synchronizer needs two ring_clk flip-flops side by side in one row. Every island of the south band
# that has a register of its lane column's lane within the lane reach needs a flip-flop on that lane's
# gated clock. Islands farther from the lanes, such as those beside the output rows, need none.
set faults {}
set kind_counts {}
dict for {inst entry} $flops {
  lassign $entry island cell source
  set kind [clock_kind $source]
  dict incr kind_counts $kind
  if {$kind eq "no clock port"} {
    lappend faults "spare_${island}_$cell: CLK traces to no clock port"
  }
}
set pairs {}
set apart {}
dict for {island cells} $islands {
  set ring [lmap cell {dff_0 dff_1} {
    expr {[dict exists $cells $cell] && [lindex [dict get $flops [dict get $cells $cell]] 2 0] eq "ring_clk"
          ? [dict get $cells $cell] : [continue]}
  }]
  if {[llength $ring] == 2} {
    lassign $ring first second
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    if {[$a yMin] == [$b yMin] && $gap <= round($pair_gap * $dbu)} {
      lappend pairs $island
    } else {
      lappend apart [format "island %d has its two ring_clk flip-flops %.2f um apart in x and %.2f um in y" $island \
        [um $gap] [um [expr {abs([$a yMin] - [$b yMin])}]]]
    }
  }
}
if {![llength $pairs]} {
  lappend faults "no island has two ring_clk flip-flops side by side (one row, within $pair_gap um)" {*}$apart
}
set south_top Inf
foreach blockage [$block getBlockages] {
  set south_top [expr {min($south_top, [um [[$blockage getBBox] yMin]])}]
}
if {$south_top == Inf} {
  lappend faults "no placement blockages, so no south band"
}
set lane_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]\.u_lane/} [plain [$inst getName]] -> lane] && [[$inst getMaster] isSequential]} {
    dict lappend lane_registers $lane [centre $inst]
  }
}
proc lane_distance {lane x y} {
  set best Inf
  foreach point [dict get $::lane_registers $lane] {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  um $best
}
set south_islands 0
set far_islands {}
dict for {island cells} $islands {
  lassign [island_centre $island] x y
  if {[um $y] >= $south_top} {
    continue
  }
  if {$lane_count && [dict exists $lane_registers [column_of [um $x] $lane_count]]
      && [lane_distance [column_of [um $x] $lane_count] $x $y] > $lane_reach} {
    lappend far_islands $island
    continue
  }
  incr south_islands
  if {!$lane_count} {
    lappend faults "island $island lies in the south band of a design without lanes"
    continue
  }
  set lane [column_of [um $x] $lane_count]
  set gate "g_lane\[$lane\].u_lane/u_lane_gate/u_icg"
  set on_lane 0
  foreach cell {dff_0 dff_1} {
    if {[dict exists $cells $cell] && [lindex [dict get $flops [dict get $cells $cell]] 2 1] eq $gate} {
      set on_lane 1
    }
  }
  if {!$on_lane} {
    set kinds [lmap cell {dff_0 dff_1} {
      expr {[dict exists $cells $cell] ? [clock_kind [lindex [dict get $flops [dict get $cells $cell]] 2]] : [continue]}
    }]
    lappend faults "island $island in the south band of lane column $lane has no flip-flop behind $gate\
      ([join $kinds {, }])"
  }
}
verdict clocks $faults [format "ring_clk pairs in islands {%s}, %d south-band islands (y < %.3f um) on\
  their lane's gate, %d more than %.0f um from their lane's registers {%s}" $pairs $south_islands $south_top \
  [llength $far_islands] $lane_reach $far_islands]

# TIE NETS
# The tie-low net of an island feeds every input of its logic spares and the data of its flip-flops, and
# nothing outside the island.
set faults {}
set tied 0
dict for {island cells} $islands {
  if {![dict exists $cells tie_low]} {
    lappend faults "island $island has no tie-low cell"
    continue
  }
  set tie_net [[[dict get $cells tie_low] findITerm L] getNet]
  if {$tie_net eq "NULL" || [plain [$tie_net getName]] ne "spare_${island}_low"} {
    lappend faults "spare_${island}_tie_low drives [expr {$tie_net eq "NULL" ? "no net" : [plain [$tie_net getName]]}],\
      not spare_${island}_low"
    continue
  }
  set wanted {}
  dict for {cell inst} $cells {
    if {[string match tie_* $cell]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ([string match dff_* $cell] && $pin ne "D")} {
        continue
      }
      dict set wanted $iterm 1
      if {[$iterm getNet] ne $tie_net} {
        set net [$iterm getNet]
        lappend faults "spare_${island}_$cell/$pin is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}],\
          not spare_${island}_low"
      } else {
        incr tied
      }
    }
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $wanted $iterm]} {
      lappend faults "spare_${island}_low also feeds [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$tie_net getBTerms]]} {
    lappend faults "spare_${island}_low reaches a port"
  }
}
verdict ties $faults "$tied spare inputs on their island's tie-low net"

# OPEN OUTPUTS
set faults {}
set open 0
dict for {island cells} $islands {
  dict for {cell inst} $cells {
    if {[string match dff_* $cell] || $cell eq "tie_low"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [plain [[$load getInst] getName]]/[[$load getMTerm] getName]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads "port [$bterm getName]"
        }
      }
      if {[llength $loads]} {
        lappend faults "spare_${island}_$cell/[[$iterm getMTerm] getName] drives [join [lrange $loads 0 2] {, }]"
      } else {
        incr open
      }
    }
  }
}
# The output of a spare flip-flop goes on along its chain alone.
dict for {island cells} $islands {
  foreach cell {dff_0 dff_1} {
    if {![dict exists $cells $cell]} {
      continue
    }
    set net [[[dict get $cells $cell] findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      set pin [[$load getMTerm] getName]
      set chained [expr {([string match SDF* $master] && $pin eq "SI") || [regexp {^(BUF|HB|INV)} $master]}]
      if {[$load isInputSignal] && !$chained} {
        lappend faults "spare_${island}_$cell/QN drives [plain [[$load getInst] getName]]/$pin"
      }
    }
  }
}
verdict outputs $faults "$open logic and tie-high outputs without a load, flip-flop outputs on their chains alone"

# SCAN ENABLE
# SE must come from the scan_en port through buffers, and through an even count of inverters if any.
set faults {}
dict for {inst entry} $flops {
  lassign $entry island cell
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  set port ""
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    incr inversions [string match INV* [[[$driver getInst] getMaster] getName]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$port ne "scan_en" || $inversions % 2} {
    lappend faults "spare_${island}_$cell/SE is not on the scan_en tree"
  }
}
verdict "scan enable" $faults "[dict size $flops] spare flip-flops with SE on the scan_en tree"

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and the SI pins of its flip-flops, as the
# floorplan check does. A spare flip-flop must lie in a chain that ends at its own scan output and runs on the
# spare's own clock port.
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
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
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
set chain_of {}
set chain_ports {}
set chain_count 0
while {[set bterm [$block findBTerm "scan_in\[$chain_count\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set position 0
  set end ""
  set ports {}
  while {$net ne "NULL"} {
    lassign [next_in_chain $net] kind item
    if {$kind ne "flop"} {
      set end $item
      break
    }
    if {[dict exists $chain_of $item]} {
      lappend faults "chain $chain_count comes back to [plain [$item getName]]"
      break
    }
    incr position
    dict set chain_of $item [list $chain_count $position]
    dict set ports [lindex [clock_source [[$item findITerm CLK] getNet]] 0] 1
    set net [[$item findITerm QN] getNet]
  }
  dict set chain_ports $chain_count [dict keys $ports]
  if {$end ne "scan_out\[$chain_count\]"} {
    lappend faults "chain $chain_count ends at '$end' after $position flip-flops, not at scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {!$chain_count} {
  lappend faults "no scan_in ports"
}
set stitched 0
dict for {inst entry} $flops {
  lassign $entry island cell source
  if {![dict exists $chain_of $inst]} {
    lappend faults "spare_${island}_$cell is in no chain"
    continue
  }
  lassign [dict get $chain_of $inst] chain position
  if {[dict get $chain_ports $chain] ne [list [lindex $source 0]]} {
    lappend faults "spare_${island}_$cell on [lindex $source 0] lies in chain $chain, which runs on\
      {[dict get $chain_ports $chain]}"
    continue
  }
  incr stitched
}
verdict "scan chains" $faults "$stitched spare flip-flops in chains of their own clock, $chain_count chains traced"

# DONT_TOUCH
# Logic spares and ties are kept from repair, and the flip-flops are left free for later tree repair.
set faults {}
dict for {island cells} $islands {
  dict for {cell inst} $cells {
    set flop [string match dff_* $cell]
    if {$flop && [$inst isDoNotTouch]} {
      lappend faults "spare_${island}_$cell is a flip-flop with dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      lappend faults "spare_${island}_$cell has no dont_touch"
    }
  }
}
verdict dont_touch $faults "on [expr {$spare_count - [dict size $flops]}] logic and tie cells, on none of\
  [dict size $flops] flip-flops"

# KEEP-OUTS
# The placement blockages of the block are the macro halos and the hold-buffer bands. The macros' own area is
# added.
set faults {}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$blockage isSoft] ? "band" : "halo"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list "macro [plain [$inst getName]]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $keepouts]} {
  lappend faults "no blockages and no macros in the block"
}
dict for {island cells} $islands {
  dict for {cell inst} $cells {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout what lx ly ux uy
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        lappend faults [format "spare_%d_%s lies in the %s at %.3f %.3f %.3f %.3f" $island $cell $what \
          [um $lx] [um $ly] [um $ux] [um $uy]]
      }
    }
  }
}
verdict keep-outs $faults "no spare cell in [llength $keepouts] halos, bands and macros"

# SUMMARY
puts ""
puts [format "%-46s %s" islands "[dict size $islands] ([llength $full] of the full mix)"]
foreach class $classes {
  puts [format "%-46s %d" "  $class" [expr {[dict exists $class_counts $class] ? [dict get $class_counts $class] : 0}]]
}
puts [format "%-46s %d" "spare flip-flops" [dict size $flops]]
foreach kind [lsort [dict keys $kind_counts]] {
  puts [format "%-46s %d" "  $kind" [dict get $kind_counts $kind]]
}
puts [format "%-46s %s" "ring_clk pairs" [expr {[llength $pairs] ? "islands [join $pairs {, }]" : "none"}]]
puts [format "%-46s %d" "south-band islands" $south_islands]
puts [format "%-46s %8s %8s" column islands flip-flops]
foreach kind {lane slot} {
  dict for {column count} [dict get $column_islands $kind] {
    lassign [column_range $core_box $column [expr {$kind eq "lane" ? $lane_count : $slot_column_count}]] low high
    puts [format "%-46s %8d %8d" [format "  %s %d (%.2f-%.2f)" $kind $column $low $high] $count \
      [dict get $column_flops $kind $column]]
  }
}
set widest ""
set widest_size -1
dict for {island box} $island_box {
  lassign $box lx ly ux uy
  if {$ux - $lx + $uy - $ly > $widest_size} {
    set widest_size [expr {$ux - $lx + $uy - $ly}]
    set widest [format "island %d, %.2f x %.2f um" $island [um [expr {$ux - $lx}]] [um [expr {$uy - $ly}]]]
  }
}
puts [format "%-46s %s" "widest island" $widest]
puts [format "%-46s %s" "worst reach" [expr {$worst_text eq "" ? "not measured" : $worst_text}]]
puts ""

if {[llength $failures]} {
  puts "spare checks failed on [file tail $spare_db]: [join $failures {, }]"
  exit 1
}
puts "spare checks passed on [file tail $spare_db]"
