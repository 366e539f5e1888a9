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

proc net_text {net} {
  expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}
}

# A spare that a fix renamed is shown by its name now, with its spare name beside it.
proc label {island cell} {
  if {[dict exists $::renamed $island $cell]} {
    return "[dict get $::renamed $island $cell] (spare_${island}_$cell)"
  }
  return spare_${island}_$cell
}

proc used {inst} {
  expr {[dict exists $::used_role $inst] ? [dict get $::used_role $inst] : ""}
}

proc waived {name text} {
  puts "WAIVED $name: $text"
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
set mix_class {}
foreach {cell master class} $island_mix {
  dict set mix_master $cell $master
  dict set mix_class $cell $class
}
set optional_cells {dff_1}
set classes {inverter buffer nand2 nor2 aoi22 oai22 xor2 hold flip-flop tie-low tie-high}
set fix_classes {inverter buffer nand2 nor2 aoi22 oai22 xor2 hold flip-flop}
set reach_limit 30.0                  ;# um, Manhattan
set pair_gap 3.0                      ;# um between the boxes of a side-by-side pair
set lane_reach 12.0                   ;# um from an island to its lane's registers

# USED SPARES
# A metal-only fix lists the spares it brought into use and every net that it made or moved a pin onto. Without
# the list every spare is judged as the 1.2 ECO left it.
set used_file [expr {[info exists env(SPARE_USED)] ? $env(SPARE_USED) : ""}]
set listed {}                         ;# spare name: name now, use
set listed_nets {}
set list_faults {}
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    puts "FAIL used list: no file '$used_file' (SPARE_USED)"
    exit 1
  }
  set stream [open $used_file]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    lassign $fields kind spare now use
    if {$kind eq "net" && [llength $fields] == 2} {
      dict set listed_nets $spare 1
      continue
    }
    if {$kind ne "spare" || [llength $fields] != 4 || $use ni {gate tie register}} {
      lappend list_faults "line $number of [file tail $used_file] is no spare or net record: [string trim $line]"
      continue
    }
    if {![regexp {^spare_(\d+)_(\w+)$} $spare -> island cell] || ![dict exists $mix_master $cell]} {
      lappend list_faults "line $number: $spare is no spare of the island mix"
      continue
    }
    set class [dict get $mix_class $cell]
    set fits [expr {[string match dff_* $cell] ? "register" : ([string match tie_* $cell] ? "tie" : "gate")}]
    if {$use ne $fits} {
      lappend list_faults "line $number: $spare is a $class, which can't be used as a $use"
    } elseif {[dict exists $listed $spare]} {
      lappend list_faults "line $number: $spare is listed twice"
    } elseif {$use eq "register" && [regexp {^spare_\d+_} $now]} {
      lappend list_faults "line $number: $spare keeps the spare name $now, not its register's"
    } else {
      dict set listed $spare [list $now $use]
    }
  }
  close $stream
}
set now_names {}
dict for {spare entry} $listed {
  set now [lindex $entry 0]
  if {[dict exists $now_names $now]} {
    lappend list_faults "$now stands for both [dict get $now_names $now] and $spare"
  } else {
    dict set now_names $now $spare
  }
}

# SPARE CELLS
# A used spare is found by its name now and counted as the spare it was.
set islands {}
set class_counts {}
set used_role {}                      ;# instance: gate, tie or register
set renamed {}
set found_now {}
set faults {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $now_names $name]} {
    set spare [dict get $now_names $name]
    dict set found_now $name 1
    dict set used_role $inst [lindex [dict get $listed $spare] 1]
    regexp {^spare_(\d+)_(\w+)$} $spare -> island cell
    if {$name ne $spare} {
      dict set renamed [scan $island %d] $cell $name
    }
    set name $spare
  }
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
dict for {now spare} $now_names {
  if {![dict exists $found_now $now]} {
    lappend list_faults "$now, listed for $spare, is not in [file tail $spare_db]"
  }
}
set fix_nets {}
if {[dict size $listed_nets]} {
  set found_nets {}
  foreach net [$block getNets] {
    set name [plain [$net getName]]
    if {[dict exists $listed_nets $name]} {
      dict set fix_nets $net 1
      dict set found_nets $name 1
    }
  }
  foreach name [dict keys $listed_nets] {
    if {![dict exists $found_nets $name]} {
      lappend list_faults "net $name of the list is not in [file tail $spare_db]"
    }
  }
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
      lappend faults "[label $island $cell] is [[$inst getMaster] getName], not $master"
      set complete 0
    }
    if {![$inst isPlaced]} {
      lappend faults "[label $island $cell] is not placed"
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
set used_text [expr {$used_file eq "" ? "" : ", [dict size $used_role] of them used"}]
verdict islands $faults "[dict size $islands] islands, [llength $full] of the full mix, $spare_count cells$used_text"
if {$used_file ne ""} {
  set uses {}
  dict for {inst use} $used_role {
    dict incr uses $use
  }
  set counts [join [lmap {use count} $uses { expr {$count == 1 ? "1 $use" : "$count ${use}s"} }] {, }]
  verdict "used list" $list_faults "[dict size $listed] used spares[expr {$counts eq "" ? "" : " ($counts)"}] and\
    [dict size $listed_nets] nets of the fix in [file tail $used_file]"
}

proc island_centre {island} {
  lassign [dict get $::island_box $island] lx ly ux uy
  list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]
}

# UNUSED SPARES
# A used spare no longer serves a later fix, so reach, columns and the ring_clk pairs count unused spares
# alone. An island of the full mix still counts for a class while it holds an unused cell of that class, and
# classes that count from the same islands are measured together. Ties are left out, because a tie that a fix
# uses still serves its own island.
set offered {}
foreach class $fix_classes {
  dict set offered $class {}
}
foreach island $full {
  set spent {}
  foreach {cell master class} $island_mix {
    if {$class ni $fix_classes || ![dict exists $islands $island $cell]} {
      continue
    }
    if {[used [dict get $islands $island $cell]] ne ""} {
      dict lappend spent $class [label $island $cell]
    } elseif {$island ni [dict get $offered $class]} {
      dict lappend offered $class $island
    }
  }
  dict for {class cells} $spent {
    if {$island ni [dict get $offered $class]} {
      puts "note: island $island no longer counts for $class, as [join $cells { and }] [expr {[llength $cells] > 1 ?\
        "are" : "is"}] used"
    }
  }
}
set groups [dict create $full {}]
foreach class $fix_classes {
  dict lappend groups [dict get $offered $class] $class
}
if {![llength [dict get $groups $full]]} {
  dict unset groups $full
}
set whole {}
foreach island $full {
  set missing [lmap class $fix_classes { expr {$island in [dict get $offered $class] ? [continue] : $class} }]
  if {![llength $missing]} {
    lappend whole $island
  }
}

# REACH
# Every standard cell, spares included, is measured from its centre to the centre of the nearest full island.
# Taps, fill and decaps are physical cells without a function, so they are left out. A class that a fix used
# up somewhere is measured again from the islands that still offer it.
set faults {}
set centres [lmap island $full { island_centre $island }]
set measured 0
set physical 0
set worst_distance -1
set worst_text ""
set nearest_cells {}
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
  lappend nearest_cells [list $inst $x $y $nearest_island $nearest]
}
if {![llength $full]} {
  lappend faults "no island of the full mix to measure from"
} elseif {!$measured} {
  lappend faults "no standard cells to measure"
} else {
  dict for {members group} $groups {
    if {![llength $members]} {
      lappend faults "no island of the full mix holds an unused [join $group {, }]"
      continue
    }
    set member_centres [lmap island $members { island_centre $island }]
    set group_worst -1
    set moved_worst -1
    set moved 0
    set beyond 0
    foreach entry $nearest_cells {
      lassign $entry inst x y island nearest
      set again [expr {$island ni $members}]
      if {$again} {
        set nearest Inf
        foreach point $member_centres member $members {
          set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
          if {$distance < $nearest} {
            set nearest $distance
            set island $member
          }
        }
      }
      set nearest [expr {$nearest / $dbu}]
      if {$nearest > $reach_limit} {
        incr beyond
      }
      if {$nearest > $group_worst} {
        set group_worst $nearest
        set group_cell $inst
        set group_island $island
      }
      if {$again} {
        incr moved
        if {$nearest > $moved_worst} {
          set moved_worst $nearest
          set moved_text [format "%.2f um from %s to island %d" $nearest [plain [$inst getName]] $island]
        }
      }
    }
    lassign [centre $group_cell] x y
    set text [format "%.2f um from %s (%.2f, %.2f) to island %d" $group_worst [plain [$group_cell getName]] \
      [um $x] [um $y] $group_island]
    set source "a full island"
    if {$members ne $full} {
      puts "reach of [join $group {, }]: from [llength $members] islands, worst $text, $moved cells measured again,\
        worst of them $moved_text"
      set source "an island with an unused [join $group {, }]"
      append text " for [join $group {, }]"
    }
    if {$beyond} {
      lappend faults "$beyond cells lie over $reach_limit um from $source, worst $text"
    }
    if {$group_worst > $worst_distance} {
      set worst_distance $group_worst
      set worst_text $text
    }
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
# An island belongs to the column of its centre, and a flip-flop to the column of its own centre. Each group
# of classes is counted from the islands that offer it, and the table keeps the smallest count of a column.
set faults {}
set column_islands {}
set column_flops {}
set group_columns {}
foreach kind {lane slot} count [list $lane_count $slot_column_count] {
  dict set column_islands $kind {}
  dict set column_flops $kind {}
  if {!$count} {
    continue
  }
  for {set column 0} {$column < $count} {incr column} {
    dict set column_flops $kind $column 0
  }
  dict for {members group} $groups {
    set held {}
    for {set column 0} {$column < $count} {incr column} {
      dict set held $column 0
    }
    foreach island $members {
      dict incr held [column_of [um [lindex [island_centre $island] 0]] $count]
    }
    dict set group_columns $kind $members $held
    dict for {column number} $held {
      set least [expr {[dict exists $column_islands $kind $column] ? [dict get $column_islands $kind $column] : $number}]
      dict set column_islands $kind $column [expr {min($least, $number)}]
    }
  }
  foreach inst [dict keys $flops] {
    if {[used $inst] ne ""} {
      continue
    }
    set column [column_of [um [lindex [centre $inst] 0]] $count]
    dict set column_flops $kind $column [expr {[dict get $column_flops $kind $column] + 1}]
  }
}
if {!$lane_count} {
  lappend faults "no lane (g_lane\[N\]) in the design, so no lane columns"
}
foreach kind {lane slot} {
  if {![dict exists $group_columns $kind]} {
    continue
  }
  dict for {members held} [dict get $group_columns $kind] {
    set what [expr {$members eq $full ? "full islands" : "islands with an unused [join [dict get $groups $members] {, }]"}]
    dict for {column count} $held {
      if {$count < 2} {
        lappend faults "$kind column $column holds $count $what"
      }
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
  more[expr {$used_file eq "" ? "" : ", counting unused spares alone"}]"

# CLOCKS
# A new synchronizer needs two unused ring_clk flip-flops side by side in one row. Every island of the south
# band that has a register of its lane column's lane within the lane reach needs a flip-flop on that lane's
# gated clock. Islands farther from the lanes, such as those beside the output rows, need none. A used
# flip-flop stays on its own leaf, so it still counts for its lane.
set faults {}
set kind_counts {}
dict for {inst entry} $flops {
  lassign $entry island cell source
  set kind [clock_kind $source]
  dict incr kind_counts $kind
  if {$kind eq "no clock port"} {
    lappend faults "[label $island $cell]: CLK traces to no clock port"
  }
}
# Each clock of SPARE_PAIRS needs such a pair: ring_clk alone by default, and the ungated clk too where the
# layout was built with a clk pair.
set pair_clocks [expr {[info exists env(SPARE_PAIRS)] ? $env(SPARE_PAIRS) : "ring_clk"}]
set pair_islands {}
foreach pair_clock $pair_clocks {
  set kind_wanted [expr {$pair_clock eq "clk" ? "clk ungated" : $pair_clock}]
  set found {}
  set apart {}
  dict for {island cells} $islands {
    set ring [lmap cell {dff_0 dff_1} {
      expr {[dict exists $cells $cell] && [clock_kind [lindex [dict get $flops [dict get $cells $cell]] 2]] eq $kind_wanted
            ? [dict get $cells $cell] : [continue]}
    }]
    set spent [lmap cell {dff_0 dff_1} {
      expr {[dict exists $cells $cell] && [dict get $cells $cell] in $ring && [used [dict get $cells $cell]] ne ""
            ? [label $island $cell] : [continue]}
    }]
    if {[llength $spent]} {
      puts "note: island $island has [llength $ring] $pair_clock flip-flops, of which [join $spent { and }] [expr {[llength\
        $spent] > 1 ? "are" : "is"}] used"
      set ring [lmap inst $ring { expr {[used $inst] eq "" ? $inst : [continue]} }]
    }
    if {[llength $ring] == 2} {
      lassign $ring first second
      set a [$first getBBox]
      set b [$second getBBox]
      set gap [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
      if {[$a yMin] == [$b yMin] && $gap <= round($pair_gap * $dbu)} {
        lappend found $island
      } else {
        lappend apart [format "island %d has its two %s flip-flops %.2f um apart in x and %.2f um in y" $island \
          $pair_clock [um $gap] [um [expr {abs([$a yMin] - [$b yMin])}]]]
      }
    }
  }
  if {![llength $found]} {
    lappend faults "no island has two $pair_clock flip-flops side by side (one row, within $pair_gap um)" {*}$apart
  }
  dict set pair_islands $pair_clock $found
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
verdict clocks $faults [format "%s, %d south-band islands (y < %.3f um) on\
  their lane's gate, %d more than %.0f um from their lane's registers {%s}" \
  [join [lmap {clock found} $pair_islands { format "%s pairs in islands {%s}" $clock $found }] ", "] $south_islands \
  $south_top [llength $far_islands] $lane_reach $far_islands]

# GATE REACH
# A spare flip-flop behind a clock gate serves a metal fix only where registers of that same gate lie near it.
# The item runs where SPARE_GATE_REACH gives the distance in um, measured from centre to centre as the lane
# reach is. Used spare registers count as registers of the design, and retired ones do not.
set gate_reach [expr {[info exists env(SPARE_GATE_REACH)] ? [string trim $env(SPARE_GATE_REACH)] : ""}]
if {$gate_reach ne ""} {
  set faults {}
  set judged 0
  set gate_worst_text ""
  if {![string is double -strict $gate_reach] || $gate_reach <= 0} {
    lappend faults "SPARE_GATE_REACH '$gate_reach' is no distance in um"
  } else {
    set net_sources {}
    set gate_registers {}             ;# gate: {instance x y} of each register behind it
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]
          || ([dict exists $flops $inst] && [used $inst] eq "") || [string match spare_retired_* [plain [$inst getName]]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      if {![dict exists $net_sources $net]} {
        dict set net_sources $net [clock_source $net]
      }
      set gate [lindex [dict get $net_sources $net] 1]
      if {$gate ne "ungated"} {
        dict lappend gate_registers $gate [list $inst {*}[centre $inst]]
      }
    }

    set gate_worst -1
    set gated {}
    dict for {inst entry} $flops {
      lassign $entry island cell source
      if {[lindex $source 1] ne "ungated" && [used $inst] eq ""} {
        lappend gated [list $island $cell $inst [lindex $source 1]]
      }
    }
    foreach entry [lsort -integer -index 0 [lsort -index 1 $gated]] {
      lassign $entry island cell inst gate
      incr judged
      if {![dict exists $gate_registers $gate]} {
        lappend faults "[label $island $cell] behind $gate: the gate clocks no register of the design"
        continue
      }
      lassign [centre $inst] x y
      set nearest Inf
      foreach item [dict get $gate_registers $gate] {
        lassign $item register px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_register $register
        }
      }
      set text [format "%s behind %s lies %.2f um from %s, the nearest register of that gate" [label $island $cell] \
        $gate [um $nearest] [plain [$nearest_register getName]]]
      if {[um $nearest] > $gate_worst} {
        set gate_worst [um $nearest]
        set gate_worst_text $text
      }
      if {[um $nearest] > $gate_reach} {
        lappend faults $text
      }
    }
    if {!$judged} {
      lappend faults "no unused spare flip-flop behind a clock gate to judge"
    }
  }
  verdict "gate reach" $faults "$judged unused spare flip-flops behind clock gates, each within $gate_reach um of a\
    register of its own gate, worst: $gate_worst_text"
}

# TIE NETS
# The tie-low net of an island feeds every input of its logic spares and the data of its flip-flops, and
# nothing outside the island. The inputs of a used spare may leave it, and are judged below under their use. A
# register that a fix retired (spare_retired_<n>) has its data on a tie-low too.
set faults {}
set tied 0
set tie_of {}                         ;# net: island, low or high
dict for {island cells} $islands {
  foreach {cell pin level} {tie_low L low tie_high H high} {
    if {[dict exists $cells $cell] && [set iterm [[dict get $cells $cell] findITerm $pin]] ne "NULL"
        && [$iterm getNet] ne "NULL"} {
      dict set tie_of [$iterm getNet] [list $island $level]
    }
  }
}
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
    set moved {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ([string match dff_* $cell] && $pin ne "D")} {
        continue
      }
      dict set wanted $iterm 1
      if {[$iterm getNet] eq $tie_net} {
        incr tied
      } elseif {[used $inst] ne ""} {
        lappend moved "$pin on [net_text [$iterm getNet]]"
      } else {
        set net [$iterm getNet]
        lappend faults "spare_${island}_$cell/$pin is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}],\
          not spare_${island}_low"
      }
    }
    if {[llength $moved]} {
      waived ties "[label $island $cell] has [join $moved {, }], as a used [used $inst]"
    }
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $wanted $iterm]} {
      set load [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {$used_file ne "" && [regexp {^spare_retired_\d+/D$} $load]} {
        waived ties "spare_${island}_low also feeds $load, a retired register"
      } else {
        lappend faults "spare_${island}_low also feeds $load"
      }
    }
  }
  if {[llength [$tie_net getBTerms]]} {
    lappend faults "spare_${island}_low reaches a port"
  }

  # A tie-high in use feeds the used gates of its own island alone.
  if {![dict exists $cells tie_high] || [used [set tie [dict get $cells tie_high]]] ne "tie"} {
    continue
  }
  set high [[$tie findITerm H] getNet]
  if {$high eq "NULL" || ![llength [lmap iterm [$high getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} {
    puts "note: [label $island tie_high] is listed as used but feeds nothing"
  }
  if {$high eq "NULL"} {
    continue
  }
  if {![dict exists $fix_nets $high]} {
    lappend faults "[label $island tie_high] drives [net_text $high], which the list does not give as a net of the fix"
  }
  foreach iterm [$high getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([used $inst] ne "gate" || $inst ni [dict values $cells])} {
      lappend faults "[net_text $high] of [label $island tie_high] also feeds [plain [$inst getName]]/[[$iterm getMTerm]\
        getName], no used gate of island $island"
    }
  }
  if {[llength [$high getBTerms]]} {
    lappend faults "[net_text $high] of [label $island tie_high] reaches a port"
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
      if {![llength $loads]} {
        incr open
      } elseif {[used $inst] ne ""} {
        waived outputs "[label $island $cell]/[[$iterm getMTerm] getName] drives [join [lrange $loads 0 2] {, }], as\
          a used [used $inst]"
      } else {
        lappend faults "spare_${island}_$cell/[[$iterm getMTerm] getName] drives [join [lrange $loads 0 2] {, }]"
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
    set loads {}
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      set pin [[$load getMTerm] getName]
      set chained [expr {([string match SDF* $master] && $pin eq "SI") || [regexp {^(BUF|HB|INV)} $master]}]
      if {[$load isInputSignal] && !$chained} {
        lappend loads [plain [[$load getInst] getName]]/$pin
      }
    }
    if {[llength $loads] && [used [dict get $cells $cell]] eq "register"} {
      waived outputs "[label $island $cell]/QN drives [join [lrange $loads 0 2] {, }], as a used register"
      continue
    }
    foreach load $loads {
      lappend faults "spare_${island}_$cell/QN drives $load"
    }
  }
}
verdict outputs $faults "$open logic and tie-high outputs without a load, flip-flop outputs on their chains alone"

# USED GATES
# Every input that a fix leaves unused sits on the tie that does not control its gate. That is the tie-high on
# a NAND2 and the tie-low on a NOR2. On an AOI22 it is the tie-high beside a used partner and the tie-low on
# both inputs of an unused pair, and on an OAI22 the tie-low beside a used partner and the tie-high on at least
# one input of an unused pair. An XOR2 has no such value, so both its inputs must take signals.
if {$used_file ne ""} {
  set faults {}
  set gates 0
  dict for {island cells} $islands {
    dict for {cell inst} $cells {
      if {[used $inst] ne "gate" || [[$inst getMaster] getName] ne [dict get $mix_master $cell]} {
        continue
      }
      incr gates
      set name [label $island $cell]
      set gate [string toupper [dict get $mix_class $cell]]
      set level {}
      set tie {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend faults "$name/$pin is open"
          dict set level $pin open
        } elseif {[dict exists $tie_of $net]} {
          lassign [dict get $tie_of $net] owner value
          if {$owner != $island} {
            lappend faults "$name/$pin is on [net_text $net], a tie of island $owner"
          }
          dict set level $pin $value
          dict set tie $pin "tie-$value [net_text $net]"
        } else {
          dict set level $pin signal
          if {![dict exists $fix_nets $net]} {
            lappend faults "$name/$pin is on [net_text $net], which the list does not give as a net of the fix"
          }
        }
      }
      if {"signal" ni [dict values $level]} {
        lappend faults "$name takes no signal on [join [dict keys $level] {, }]"
      }

      # Pins whose other tie controls the gate, with the tie that they need
      set needed {}
      switch $gate {
        NAND2 {
          set needed {A high B high}
        }
        NOR2 {
          set needed {A low B low}
        }
        XOR2 {
          dict for {pin value} $level {
            if {$value in {low high}} {
              lappend faults "$name/$pin is on the [dict get $tie $pin], but an XOR2 has no input value that leaves it\
                unused"
            }
          }
        }
        AOI22 - OAI22 {
          set partner_tie [expr {$gate eq "AOI22" ? "high" : "low"}]
          foreach {first second} {A1 A2 B1 B2} {
            set pair [list [dict get $level $first] [dict get $level $second]]
            if {"open" in $pair} {
              continue
            }
            if {[lindex $pair 0] eq "signal" && [lindex $pair 1] ne "signal"} {
              dict set needed $second $partner_tie
            } elseif {[lindex $pair 1] eq "signal" && [lindex $pair 0] ne "signal"} {
              dict set needed $first $partner_tie
            } elseif {"signal" in $pair} {
              continue
            } elseif {$gate eq "AOI22" && $pair eq {high high}} {
              lappend faults "$name/$first and $second are both on the [dict get $tie $first], which controls the AOI22"
            } elseif {$gate eq "AOI22" && "high" in $pair} {
              set pin [expr {[lindex $pair 0] eq "high" ? $first : $second}]
              lappend faults "$name/$pin is on the [dict get $tie $pin], but an unused AOI22 pair stays on the tie-low"
            } elseif {$gate eq "OAI22" && $pair eq {low low}} {
              lappend faults "$name/$first and $second are both on the [dict get $tie $first], which controls the OAI22"
            }
          }
        }
      }
      dict for {pin value} $needed {
        if {[dict exists $level $pin] && [dict get $level $pin] in {low high} && [dict get $level $pin] ne $value} {
          lappend faults "$name/$pin is on the [dict get $tie $pin], which controls the $gate"
        }
      }

      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend faults "$name/$pin is open"
          continue
        }
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          incr loads [$load isInputSignal]
        }
        if {!$loads} {
          lappend faults "$name/$pin drives [net_text $net], which has no load"
        }
        if {![dict exists $fix_nets $net]} {
          lappend faults "$name/$pin drives [net_text $net], which the list does not give as a net of the fix"
        }
      }
    }
  }
  verdict "used gates" $faults "$gates used gates, every unused input on the tie that does not control it, every\
    output on a net of the fix"

  # USED REGISTERS
  # A spare flip-flop in use takes its register's data and drives its output, both nets of the fix.
  set faults {}
  set registers 0
  dict for {inst entry} $flops {
    lassign $entry island cell
    if {[used $inst] ne "register"} {
      continue
    }
    incr registers
    foreach pin {D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        lappend faults "[label $island $cell]/$pin is open"
      } elseif {[dict exists $tie_of $net]} {
        lappend faults "[label $island $cell]/$pin is still on the tie [net_text $net]"
      } elseif {![dict exists $fix_nets $net]} {
        lappend faults "[label $island $cell]/$pin is on [net_text $net], which the list does not give as a net of the fix"
      }
    }
  }
  verdict "used registers" $faults "$registers spare flip-flop[expr {$registers == 1 ? "" : "s"}] in use under\
    register names, data and output on nets of the fix"
}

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
    lappend faults "[label $island $cell]/SE is not on the scan_en tree"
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
    lappend faults "[label $island $cell] is in no chain"
    continue
  }
  lassign [dict get $chain_of $inst] chain position
  if {[dict get $chain_ports $chain] ne [list [lindex $source 0]]} {
    lappend faults "[label $island $cell] on [lindex $source 0] lies in chain $chain, which runs on\
      {[dict get $chain_ports $chain]}"
    continue
  }
  incr stitched
}
verdict "scan chains" $faults "$stitched spare flip-flops in chains of their own clock, $chain_count chains traced"

# DONT_TOUCH
# Logic spares and ties are kept from repair, and the flip-flops are left free for later tree repair. A fix
# session holds every cell that it leaves unchanged, spare flip-flops too, and no tree repair follows a
# metal-only fix, so such flip-flops are printed and let pass.
set faults {}
set kept 0
set held {}
dict for {island cells} $islands {
  dict for {cell inst} $cells {
    set flop [string match dff_* $cell]
    if {$flop && [$inst isDoNotTouch]} {
      if {$used_file ne ""} {
        lappend held [label $island $cell]
      } else {
        lappend faults "spare_${island}_$cell is a flip-flop with dont_touch"
      }
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      if {[used $inst] ne ""} {
        waived dont_touch "[label $island $cell] has none, as a used [used $inst]"
      } else {
        lappend faults "spare_${island}_$cell has no dont_touch"
      }
    } elseif {!$flop} {
      incr kept
    }
  }
}
if {[llength $held]} {
  waived dont_touch "[llength $held] spare flip-flop[expr {[llength $held] == 1 ? "" : "s"}] with the fix session's\
    dont_touch: [join $held {, }]"
}
verdict dont_touch $faults "on $kept logic and tie cells, on [expr {[llength $held] ? [llength $held] : "none"}] of\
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
        lappend faults [format "%s lies in the %s at %.3f %.3f %.3f %.3f" [label $island $cell] $what \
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
if {$used_file ne ""} {
  puts [format "%-46s %d" "used spares" [dict size $used_role]]
  puts [format "%-46s %d" "islands with every class unused" [llength $whole]]
}
puts [format "%-46s %d" "spare flip-flops" [dict size $flops]]
foreach kind [lsort [dict keys $kind_counts]] {
  puts [format "%-46s %d" "  $kind" [dict get $kind_counts $kind]]
}
dict for {clock found} $pair_islands {
  puts [format "%-46s %s" "$clock pairs" [expr {[llength $found] ? "islands [join $found {, }]" : "none"}]]
}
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
