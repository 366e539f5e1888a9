set checkpoint $env(SPARE_FRONT)
source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }] \
  core_lx core_ly core_ux core_uy

proc um {value} {
  expr {double($value) / $::dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

# ISLANDS
# island x y kind clocks, from the table that the netlist stage read
set islands {}
set stream [open $env(SPARE_ISLANDS)]
foreach line [split [read $stream] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend islands [lrange $line 0 3]
  }
}
close $stream

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> island cell]} {
    dict lappend spares [scan $island %d] $inst
  }
}
if {[dict size $spares] != [llength $islands]} {
  error "the netlist holds spares of [dict size $spares] islands, the table [llength $islands]"
}

# KEEP-OUTS
# The macros, their halos and the hold-buffer bands, with room to spare. The bands are soft blockages, which
# global placement alone respects, so the spares keep out of them here.
set keepout_clearance 1.08            ;# um
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# COLUMNS
# An island keeps to the lane column and the slot column that hold its point, so that a spare flip-flop
# serves the registers of both.
set lane_count 5
set column_edges {}
foreach count [list $slot_columns $lane_count] {
  for {set index 1} {$index < $count} {incr index} {
    lappend column_edges [expr {$core_lx + $index * ($core_ux - $core_lx) / $count}]
  }
}
set column_edges [lsort -real $column_edges]

proc column_span {x} {
  set lx $::core_lx
  set ux $::core_ux
  foreach edge $::column_edges {
    if {$edge <= $x} {
      set lx $edge
    } elseif {$edge < $ux} {
      set ux $edge
    }
  }
  list $lx $ux
}

# FREE SITES
# Each row is a string of sites, '.' free and 'x' taken by a tap, a macro or a keep-out.
set site_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] ox oy
  dict set site_rows [$row getName] [list $ox $oy [$row getOrient] [$row getSpacing] [string repeat . [$row getSiteCount]]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc take_box {lx ly ux uy} {
  global site_rows row_height
  dict for {name row} $site_rows {
    lassign $row ox oy orient spacing sites
    if {$oy + $row_height <= $ly || $oy >= $uy} {
      continue
    }
    set first [expr {max(0, ($lx - $ox) / $spacing)}]
    set last [expr {min([string length $sites] - 1, ($ux - $ox + $spacing - 1) / $spacing - 1)}]
    if {$first > $last} {
      continue
    }
    set sites [string replace $sites $first $last [string repeat x [expr {$last - $first + 1}]]]
    dict set site_rows $name [list $ox $oy $orient $spacing $sites]
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach box $keepouts {
  lassign $box lx ly ux uy
  take_box {*}[lmap value [list [expr {$lx - $keepout_clearance}] [expr {$ly - $keepout_clearance}] \
    [expr {$ux + $keepout_clearance}] [expr {$uy + $keepout_clearance}]] { expr {round($value * $::dbu)} }]
}

# PLACEMENT
# A run of cells goes into the free sites nearest the island's point, within the search window and its
# columns. The window doubles where the rows there are taken.
set search_width 7.0                  ;# um either side
set search_height 6.0                 ;# um above and below

proc place_near {cells x y {reach ""}} {
  global site_rows row_height dbu search_height search_width
  if {$reach eq ""} {
    set reach $search_width
  }
  lassign [column_span $x] span_lx span_ux
  set span_lx [expr {round(max($span_lx, $x - $reach) * $dbu)}]
  set span_ux [expr {round(min($span_ux, $x + $reach) * $dbu)}]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set best ""
  dict for {name row} $site_rows {
    lassign $row ox oy orient spacing sites
    set dy [expr {abs($oy + $row_height / 2 - $py)}]
    if {$dy > $search_height * min($reach / $search_width, 2) * $dbu} {
      continue
    }
    set count [expr {($width + $spacing - 1) / $spacing}]
    foreach run [regexp -all -inline -indices {\.+} $sites] {
      lassign $run first last
      set first [expr {max($first, ($span_lx - $ox + $spacing - 1) / $spacing)}]
      set last [expr {min($last, ($span_ux - $ox) / $spacing - 1)}]
      if {$last - $first + 1 < $count} {
        continue
      }
      set wanted [expr {round(($px - $width / 2.0 - $ox) / $spacing)}]
      set index [expr {min(max($wanted, $first), $last - $count + 1)}]
      set distance [expr {abs($ox + $index * $spacing + $width / 2 - $px) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name $index $count]
      }
    }
  }
  if {$best eq "" && $reach < 4 * $search_width} {
    return [place_near $cells $x $y [expr {2 * $reach}]]
  }
  if {$best eq ""} {
    error "no free run of [um $width] um for [[lindex $cells 0] getName] near $x $y"
  }
  lassign $best distance name index count
  lassign [dict get $site_rows $name] ox oy orient spacing sites
  set left [expr {$ox + $index * $spacing}]
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $left $oy
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
  dict set site_rows $name [list $ox $oy $orient $spacing \
    [string replace $sites $index [expr {$index + $count - 1}] [string repeat x $count]]]
}

# A pair of flip-flops goes first, side by side in one row, then the other cells from the widest.
foreach entry $islands {
  lassign $entry island x y kind
  set cells [dict get $spares $island]
  set pair {}
  if {[string match *_pair $kind]} {
    set pair [lmap inst $cells { expr {[regexp {_dff_\d+$} [$inst getName]] ? $inst : [continue]} }]
    if {[llength $pair] != 2} {
      error "island $island is a $kind with [llength $pair] flip-flops"
    }
    place_near $pair $x $y
  }
  set others [lmap inst $cells { expr {$inst in $pair ? [continue] : $inst} }]
  foreach inst [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $others] {
    place_near [list $inst] $x $y
  }
}

# DONT_TOUCH
# Logic spares and ties are kept from repair, which would otherwise sweep them as unloaded. The flip-flops stay
# free, because a dont_touch flip-flop stops the tree builder. The REVISION cells keep their tie inputs, which a
# later metal fix moves.
set kept 0
dict for {island cells} $spares {
  foreach inst $cells {
    if {![regexp {_dff_\d+$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
set revision 0
foreach inst [$block getInsts] {
  if {[string match u_ring_node/u_revision/* [plain [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr revision
  }
}
if {$revision != 18} {
  error "expected 18 REVISION cells (16 buffers and 2 ties), found $revision"
}
global_connect
check_supply_pins

# REPORT
set stream [open $results/reports/spare_islands.txt w]
puts $stream "island  x_um    y_um    cells  width_um  height_um"
set total 0
foreach island [lsort -integer [dict keys $spares]] {
  set cells [dict get $spares $island]
  set boxes [lmap inst $cells { $inst getBBox }]
  set lx [um [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]]
  set ly [um [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
  set ux [um [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]]
  set uy [um [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
  puts $stream [format "%-6d  %6.2f  %6.2f  %5d  %8.2f  %9.2f" $island [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] \
    [llength $cells] [expr {$ux - $lx}] [expr {$uy - $ly}]]
  incr total [llength $cells]
}
close $stream
puts "spares: $total cells placed and fixed in [dict size $spares] islands, $kept under dont_touch, $revision REVISION cells under dont_touch"

# MACRO CLOCK GATES
# Each macro's clock gate drives the macro's 25 fF clock pin, as the 1.0 flow's BUFx12f did. It takes that
# drive before the first placement: left at the RTL's ICGx1, the pin's slow edge stretched every read path,
# and timing-driven placement and repair spread and upsized the design around it.
set clock_macro_gate ICGx8DC_ASAP7_75t_L
set sized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate NULL
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  $gate swapMaster [[ord::get_db] findMaster $clock_macro_gate]
  incr sized
}
puts "macro clock gates: $sized sized to $clock_macro_gate"

write_db $results/3_pdn.odb
