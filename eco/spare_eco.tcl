source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(SPARE_START)
source flow/load.tcl
source flow/lane_columns.tcl
source flow/reports.tcl
add_mode shift $env(SHIFT_SDC)
source eco/spare_settings.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
lassign $core_box core_lx core_ly core_ux core_uy
set reports $results/reports
file mkdir $reports

# RELEASE 1.1 STATE
set start_instances [get_cells *]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# The 1.1 database carries dont_touch on every 1.0 cell from its own repair, which also bars new
# connections to them. It is cleared here and set again around the repair.
proc clear_dont_touch {} {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}
clear_dont_touch

proc um {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc plain {name} {
  string map {\\ {}} $name
}

# KEEP-OUTS
# The macros, their halos and the hold-buffer bands beside their pins. The bands are soft blockages in the
# floorplan, which legalization does not see, so they are blocked hard while the spares are placed.
set keepouts {}
set soft_bands {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend keepouts $corners
  if {[$blockage isSoft]} {
    lappend soft_bands $corners
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set macro_row_ly [tcl::mathfunc::min {*}[lmap box $keepouts { lindex $box 1 }]]

proc kept_out {x y margin} {
  foreach box $::keepouts {
    lassign $box lx ly ux uy
    if {$x > $lx - $margin && $x < $ux + $margin && $y > $ly - $margin && $y < $uy + $margin} {
      return 1
    }
  }
  return 0
}

# CHANNELS OF THE MACRO ROW
# Free spans of the core width at the macro row, between the keep-outs.
set spans {}
foreach box $keepouts {
  lappend spans [list [lindex $box 0] [lindex $box 2]]
}
set channels {}
set edge $core_lx
foreach span [lsort -real -index 0 $spans] {
  lassign $span lx ux
  if {$lx > $edge + 2 * $island_half_width} {
    lappend channels [list $edge $lx]
  }
  set edge [expr {max($edge, $ux)}]
}
if {$core_ux > $edge + 2 * $island_half_width} {
  lappend channels [list $edge $core_ux]
}

# A point in a keep-out of the macro row moves sideways into the nearest channel, and one below it moves
# south, until the island clears it.
proc clear_of_keepouts {x y} {
  if {[kept_out $x $y $::island_half_width] && $y > $::macro_row_ly} {
    set best ""
    foreach channel $::channels {
      lassign $channel lx ux
      set inside [expr {min(max($x, $lx + 2 * $::island_half_width), $ux - 2 * $::island_half_width)}]
      if {$best eq "" || abs($inside - $x) < abs($best - $x)} {
        set best $inside
      }
    }
    set x [off_column_edge $best 1 $x]
  }
  for {set step 0} {[kept_out $x $y $::island_half_width]} {incr step} {
    if {$step > 80} {
      error "no free spot south of $x $y"
    }
    set y [expr {$y - 0.54}]
  }
  list $x $y
}

# COLUMN EDGES
set column_edges {}
foreach count [list $slot_columns $lane_count] {
  for {set index 1} {$index < $count} {incr index} {
    lappend column_edges [expr {$core_lx + $index * ($core_ux - $core_lx) / $count}]
  }
}
set column_edges [lsort -real $column_edges]

# The span of the lane column and the slot column that hold a point, which every cell of its island keeps to,
# so that a spare flip-flop serves the registers of both columns.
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

# A point near a column edge moves into the column on the given side, or on the side of toward.
proc off_column_edge {x side {toward ""}} {
  foreach edge $::column_edges {
    if {abs($x - $edge) < $::column_edge_clearance} {
      if {$toward ne ""} {
        set side [expr {$toward < $edge ? -1 : 1}]
      }
      return [expr {$edge + $side * $::column_edge_clearance}]
    }
  }
  return $x
}

# GRID POINTS
# The base grid covers the core. A point in the macro row moves to the centre of the nearest channel, and
# points that meet there are taken once.
set points {}
set grid_x [expr {($core_ux - $core_lx) / $grid_columns}]
set grid_y [expr {($core_uy - $core_ly) / $grid_rows}]
for {set row 0} {$row < $grid_rows} {incr row} {
  set side [expr {$row % 2 ? 1 : -1}]
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$core_lx + ($column + 0.5) * $grid_x}]
    set y [expr {$core_ly + ($row + 0.5) * $grid_y}]
    if {$y > $macro_row_ly - $island_half_height} {
      set best ""
      foreach channel $channels {
        lassign $channel lx ux
        set middle [expr {($lx + $ux) / 2}]
        if {$best eq "" || abs($x - $middle) < abs($x - $best)} {
          set best $middle
        }
      }
      set x $best
    }
    set x [off_column_edge $x $side]
    set key [format "%.2f %.2f" $x $y]
    if {![dict exists $points $key]} {
      dict set points $key [list $x $y grid]
    }
  }
}

# FUNCTIONAL SITES
# Extra islands at the registers where functional fixes are likeliest, each at the mean of its group's
# registers that lie in the given box.
proc registers_matching {pattern box} {
  lassign $box lx ly ux uy
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![regexp $pattern [plain [$inst getName]]]} {
      continue
    }
    lassign [centre $inst] x y
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      lappend found $inst
    }
  }
  return $found
}

foreach {name pattern box kind} $functional_sites {
  set registers [registers_matching $pattern $box]
  if {![llength $registers]} {
    error "functional site $name has no register matching $pattern"
  }
  set xs [lmap inst $registers { lindex [centre $inst] 0 }]
  set ys [lmap inst $registers { lindex [centre $inst] 1 }]
  set x [off_column_edge [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] 1]
  lassign [clear_of_keepouts $x [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] x y
  # A base point this close is replaced by the site.
  dict for {key point} $points {
    lassign $point px py
    if {[lindex $point 2] eq "grid" && abs($px - $x) + abs($py - $y) < $site_merge_distance} {
      dict unset points $key
    }
  }
  dict set points $name [list $x $y $kind]
  puts [format "site %-20s %6.2f %6.2f from %d registers" $name $x $y [llength $registers]]
}

# REACH
# Islands are added until every standard cell lies within the reach target of a point. Taps and fill take
# no fix and are not counted.
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp $physical_pattern [$master getName]]} {
    continue
  }
  lappend logic_cells [centre $inst]
}

proc nearest_point {x y} {
  set best 1e9
  dict for {key point} $::points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc uncovered_near {x y} {
  set found {}
  foreach cell $::logic_cells {
    lassign $cell cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $::reach_target && [nearest_point $cx $cy] > $::reach_target} {
      lappend found $cell
    }
  }
  return $found
}

# The island goes to the mean of the uncovered cells within reach of the farthest one. The reach is a
# diamond, which holds the mean of any set inside it, so the farthest cell is then covered.
for {set added 0} {$added < 40} {incr added} {
  set worst 0
  set worst_cell {}
  foreach cell $logic_cells {
    set distance [nearest_point {*}$cell]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $cell
    }
  }
  if {$worst <= $reach_target} {
    break
  }
  set cluster [uncovered_near {*}$worst_cell]
  set x [expr {[tcl::mathop::+ {*}[lmap cell $cluster { lindex $cell 0 }]] / [llength $cluster]}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $cluster { lindex $cell 1 }]] / [llength $cluster]}]
  # A slot-column edge moves the island into the farthest cell's column, and a keep-out moves it south.
  # Where that leaves the cell out of reach, the island goes to the cell itself.
  lassign $worst_cell worst_x worst_y
  lassign [clear_of_keepouts [off_column_edge $x 1 $worst_x] $y] x y
  if {abs($x - $worst_x) + abs($y - $worst_y) > $reach_target} {
    lassign [clear_of_keepouts [off_column_edge $worst_x 1 $worst_x] $worst_y] x y
  }
  dict set points reach_$added [list $x $y reach]
  puts [format "reach island at %6.2f %6.2f for %d cells, the farthest %5.2f um from the nearest" $x $y [llength $cluster] $worst]
}
if {$worst > $reach_target} {
  error "reach islands stopped at $added with a cell [format %.2f $worst] um from the nearest"
}
puts "islands: [dict size $points], worst reach before legalization [format %.2f $worst] um"

# ORDER OF ISLANDS
# Islands are numbered from west to east, south to north within 10 um strips of the core width.
set ordered [lsort -command {apply {{a b} {
  lassign $a ax ay
  lassign $b bx by
  set strip_a [expr {int($ax / 10)}]
  set strip_b [expr {int($bx / 10)}]
  if {$strip_a != $strip_b} { return [expr {$strip_a - $strip_b}] }
  expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}
}}} [dict values $points]]

# CLOCK OF A REGISTER
# The source of a clock pin: {port gate}, with gate the clock gate's name or "ungated".
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_source {net} {
  set gate ungated
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {![llength $bterms]} {
        return [list none $gate]
      }
      return [list [[lindex $bterms 0] getName] $gate]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "ungated"} {
        set gate [plain [$driver getName]]
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# LEAVES
# Every net on the clock pins of scan flip-flops, with its sinks and clock source.
set leaves {}
set leaf_source {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  dict lappend leaves $name $inst
  if {![dict exists $leaf_source $name]} {
    dict set leaf_source $name [clock_source $net]
  }
}

# CHAINS
# Each chain is followed from its scan input through link buffers and scan flip-flops.
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set chain_of {}
set chain_previous {}
set chain_length {}
for {set index 0} {$index <= $scan_chains_core} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set previous ""
  while {[set inst [next_flop $net]] ne ""} {
    dict set chain_of [$inst getName] $index
    dict set chain_previous [$inst getName] $previous
    set previous $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  dict set chain_length $index $length
}
puts "chains before: [dict values $chain_length]"

# KINDS NEAR A POINT
# The clock sources of the scan flip-flops within the survey distance, most common first.
proc kinds_near {x y} {
  for {set distance $::survey_distance} {$distance <= 8 * $::survey_distance} {set distance [expr {2 * $distance}]} {
    set counts {}
    dict for {name sinks} $::leaves {
      foreach inst $sinks {
        lassign [centre $inst] sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $distance} {
          dict incr counts [dict get $::leaf_source $name]
        }
      }
    }
    if {[dict size $counts]} {
      return [lsort -integer -decreasing -stride 2 -index 1 $counts]
    }
  }
  error "no scan flip-flop near $x $y"
}

proc lane_of {x} {
  expr {min($::lane_count - 1, int(($x - $::core_lx) / (($::core_ux - $::core_lx) / $::lane_count)))}
}

# A sibling is a scan flip-flop of the leaf, not a synchronizer stage, whose chain link the spare joins. The
# spare's SI takes the net of the sibling's chain predecessor, often a functional output, so the sibling is
# the one whose predecessor and itself lie nearest the island. Each leaf comes with the distance to its
# nearest sink, which is the clock wire that the spare adds.
proc distance_to {inst x y} {
  lassign [centre $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

proc candidates {source x y} {
  set found {}
  dict for {name sinks} $::leaves {
    if {[dict get $::leaf_source $name] ne $source} {
      continue
    }
    set nearest 1e9
    set best ""
    set best_cost 1e9
    foreach inst $sinks {
      set nearest [expr {min($nearest, [distance_to $inst $x $y])}]
      if {[regexp {stage[12]|synchron} [plain [$inst getName]]] || ![dict exists $::chain_of [$inst getName]]} {
        continue
      }
      set previous [dict get $::chain_previous [$inst getName]]
      set cost [distance_to $inst $x $y]
      if {$previous ne ""} {
        set cost [expr {$cost + [distance_to $previous $x $y]}]
      }
      if {$cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      lappend found [list $nearest $name $best]
    }
  }
  lsort -real -index 0 $found
}

# FLIP-FLOP CLOCKS BY SITE
# Each slot {island flop source} gets its clock source by the island's kind. Islands in the lane band take
# their lane's gate, control islands an ungated leaf, the west strip ring_clk, and others the commonest
# clock nearby, with a second flip-flop where another clock is common too.
set slots {}
set island 0
set islands {}
foreach point $ordered {
  lassign $point x y kind
  set near [kinds_near $x $y]
  set ring {ring_clk ungated}
  set ungated {clk ungated}
  set lane_gate [list clk "g_lane\[[lane_of $x]\].u_lane/u_lane_gate/u_icg"]
  # The lane band lies south of the macro row and north of the output rows along the south edge. Only an
  # island with a leaf of its lane in reach is counted in it.
  set lane_near [expr {$y < $macro_row_ly && [lindex [candidates $lane_gate $x $y] 0 0] <= $lane_band_reach}]
  set in_lane_band [expr {$lane_near && $x > $lane_region_lx}]
  switch $kind {
    ring_pair {
      set sources [list $ring $ring]
    }
    clk_pair {
      set sources [list $ungated $ungated]
    }
    ring {
      set sources [list $ring $ungated]
    }
    control {
      if {$in_lane_band} {
        set sources [list $ungated $lane_gate]
      } else {
        set sources [list $ungated $ungated]
      }
    }
    default {
      if {$x <= $lane_region_lx} {
        set sources [list $ring]
        if {$lane_near} {
          lappend sources $lane_gate
        } elseif {[lindex $near 0] ne $ring} {
          lappend sources [lindex $near 0]
        }
      } else {
        set sources [list [expr {$in_lane_band ? $lane_gate : [lindex $near 0]}]]
        foreach {source count} $near {
          if {$source ni $sources && $count >= $second_share * [tcl::mathop::+ {*}[dict values $near]]} {
            lappend sources $source
            break
          }
        }
      }
    }
  }
  lappend islands [list $island $x $y $kind $sources]
  incr island
}

# The output registers are on ungated clk, so each slot column needs an ungated spare in the south band.
# Where none is, the southmost island of the column takes one as its second flip-flop.
set slot_width [expr {($core_ux - $core_lx) / $slot_columns}]
for {set column 0} {$column < $slot_columns} {incr column} {
  set southmost ""
  set found 0
  foreach entry $islands {
    lassign $entry index x y kind sources
    if {$y >= $macro_row_ly || int(($x - $core_lx) / $slot_width) != $column} {
      continue
    }
    if {{clk ungated} in $sources} {
      set found 1
    }
    if {$southmost eq "" || $y < [lindex $islands $southmost 2]} {
      set southmost $index
    }
  }
  if {!$found && $southmost ne ""} {
    lassign [lindex $islands $southmost] index x y kind sources
    lset islands $southmost [list $index $x $y $kind [list [lindex $sources 0] {clk ungated}]]
    puts "island $index takes an ungated flip-flop for slot column $column"
  }
}

foreach entry $islands {
  lassign $entry island x y kind sources
  set flop 0
  foreach source $sources {
    lappend slots [list $island $flop $source $x $y]
    incr flop
  }
}

# CHAIN BALANCE
# Slots with the fewest choices pick first, each the nearby leaf whose chain is shortest, so that the clk
# chains stay within the floorplan check's spread.
set choices {}
foreach slot $slots {
  lassign $slot island flop source x y
  set found [candidates $source $x $y]
  if {![llength $found]} {
    error "island $island has no leaf of $source"
  }
  # Leaves within reach are the choices. Where they are fewer than three, the nearest leaves up to the
  # fallback distance join them, so that the chains can still be balanced.
  set near [lmap option $found { expr {[lindex $option 0] <= $leaf_reach ? $option : [continue]} }]
  if {[llength $near] && [llength $near] < 3} {
    set near [lrange [lmap option $found { expr {[lindex $option 0] <= $leaf_fallback ? $option : [continue]} }] 0 2]
  }
  if {![llength $near]} {
    lassign [lindex $found 0] distance leaf
    if {$distance > $leaf_fallback} {
      error "island $island at [format "%.2f %.2f" $x $y]: the nearest leaf of [join $source /] is [format %.1f $distance] um away"
    }
    puts [format "island %d flip-flop %d: no leaf of %s within %.0f um, the nearest is %.1f um away" \
      $island $flop [join $source /] $leaf_reach $distance]
    set near [lrange $found 0 0]
  }
  dict set choices "$island $flop" $near
}
proc choice_count {key} {
  llength [dict get $::choices $key]
}
set placed_flops {}
set pair_leaf {}
set leaf_spares {}
foreach key [lsort -command {apply {{a b} { expr {[choice_count $a] - [choice_count $b]} }}} [dict keys $choices]] {
  lassign $key island flop
  set options [dict get $choices $key]
  if {[dict exists $pair_leaf $island]} {
    set options [lsearch -all -inline -index 1 $options [dict get $pair_leaf $island]]
  }
  set best ""
  foreach option $options {
    lassign $option distance leaf sibling
    set chain [dict get $chain_of [$sibling getName]]
    # A leaf that already has a spare counts as three flip-flops longer, so that spares spread over leaves.
    set used [expr {[dict exists $leaf_spares $leaf] && ![dict exists $pair_leaf $island] ? 3 : 0}]
    set score [expr {[dict get $chain_length $chain] + $used + $distance / 100.0}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $leaf $sibling $chain]
    }
  }
  lassign $best score leaf sibling chain
  dict incr chain_length $chain
  dict incr leaf_spares $leaf
  dict set placed_flops $key [list $leaf $sibling $chain]
  lassign [lindex $islands $island] index x y kind
  if {[string match *_pair $kind]} {
    dict set pair_leaf $island $leaf
  }
}

# Moves between clk chains then follow while one shortens the longer chain by two or more against the other,
# each the move that gains most and lengthens a clock wire least.
proc clk_spread {} {
  set lengths [lrange [dict values $::chain_length] 0 $::scan_chains_core-1]
  list [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::min {*}$lengths]
}
for {set move 0} {$move < 200} {incr move} {
  lassign [clk_spread] longest shortest
  if {$longest - $shortest <= 1} {
    break
  }
  set best ""
  dict for {key placed} $placed_flops {
    lassign $placed leaf sibling chain
    if {$chain >= $scan_chains_core} {
      continue
    }
    set now [lindex [lsearch -inline -index 1 [dict get $choices $key] $leaf] 0]
    foreach option [dict get $choices $key] {
      lassign $option distance other other_sibling
      set other_chain [dict get $chain_of [$other_sibling getName]]
      set gain [expr {[dict get $chain_length $chain] - [dict get $chain_length $other_chain]}]
      if {$gain < 2} {
        continue
      }
      set score [expr {$gain - ($distance - $now) / 100.0}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $key $other $other_sibling $other_chain $chain]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best score key leaf sibling chain old_chain
  dict set placed_flops $key [list $leaf $sibling $chain]
  dict incr chain_length $chain
  dict incr chain_length $old_chain -1
}
lassign [clk_spread] longest shortest
if {$longest - $shortest > 2} {
  error "the clk chains cannot be balanced: [dict values $chain_length]"
}
puts "chains after: [dict values $chain_length]"
foreach entry $islands {
  lassign $entry island x y kind sources
  puts [format "island %2d %6.2f %6.2f %-9s %s" $island $x $y $kind [join [lmap source $sources { join $source / }] ", "]]
}
if {[info exists env(SPARE_PLAN_ONLY)]} {
  exit
}

# FREE SITES
# One string a row segment, a dot for each free site. Cells, macros and every blockage count as taken, the
# bands too.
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

set rows_by_y {}
dict for {name row} $site_rows {
  dict lappend rows_by_y [lindex $row 1] $name
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_by_y $y]} {
      continue
    }
    foreach name [dict get $rows_by_y $y] {
      lassign [dict get $site_rows $name] ox oy orient spacing sites
      set first [expr {max(0, ($lx - $ox) / $spacing)}]
      set last [expr {min([string length $sites] - 1, ($ux - $ox + $spacing - 1) / $spacing - 1)}]
      if {$first <= $last} {
        dict set site_rows $name [list $ox $oy $orient $spacing \
          [string replace $sites $first $last [string repeat x [expr {$last - $first + 1}]]]]
      }
    }
  }
}
# The keep-outs are taken with a clearance, so that no spare stands at a band's edge.
foreach box $keepouts {
  lassign $box lx ly ux uy
  take_box {*}[lmap value [list [expr {$lx - $keepout_clearance}] [expr {$ly - $keepout_clearance}] \
    [expr {$ux + $keepout_clearance}] [expr {$uy + $keepout_clearance}]] { expr {round($value * $dbu)} }]
}

# Free sites in a window of the island's size around a point, inside the point's columns.
proc free_sites {x y} {
  global site_rows row_height dbu island_half_width island_half_height
  lassign [column_span $x] span_lx span_ux
  set lx [expr {round(max($x - $island_half_width, $span_lx) * $dbu)}]
  set ux [expr {round(min($x + $island_half_width, $span_ux) * $dbu)}]
  set count 0
  dict for {name row} $site_rows {
    lassign $row ox oy orient spacing sites
    if {abs($oy + $row_height / 2 - $y * $dbu) > $island_half_height * $dbu} {
      continue
    }
    set first [expr {max(0, ($lx - $ox) / $spacing)}]
    set last [expr {min([string length $sites] - 1, ($ux - $ox) / $spacing - 1)}]
    if {$first <= $last} {
      incr count [regexp -all {\.} [string range $sites $first $last]]
    }
  }
  return $count
}

# The island's anchor is the point with the most free sites around it, within a small shift of its place on
# the plan, so that the island stays compact where the rows are full.
proc roomiest_anchor {x y} {
  set best [list -1 $x $y]
  foreach dx {0 -0.54 0.54 -1.08 1.08 -1.62 1.62} {
    foreach dy {0 -0.27 0.27 -0.54 0.54 -0.81 0.81} {
      set free [free_sites [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$free > [lindex $best 0]} {
        set best [list $free [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  lrange $best 1 2
}

# Places the cells side by side in the free run nearest to the point, inside the search width and height.
# Where the rows are full the width is doubled twice and the height once.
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
    puts [format "%s: no free run within %.1f um of %.2f %.2f, searched twice as far" \
      [[lindex $cells 0] getName] $reach $x $y]
    return [place_near $cells $x $y [expr {2 * $reach}]]
  }
  if {$best eq ""} {
    error "no free run of $width for [[lindex $cells 0] getName] near $x $y"
  }
  lassign $best distance name index count
  lassign [dict get $site_rows $name] ox oy orient spacing sites
  set left [expr {$ox + $index * $spacing}]
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $left $oy
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
  dict set site_rows $name [list $ox $oy $orient $spacing \
    [string replace $sites $index [expr {$index + $count - 1}] [string repeat x $count]]]
}

# ISLANDS
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

set touched {}
proc connect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

set created {}
set logic_spares {}
set tie_cells {}
set tie_nets {}
set spare_flops {}
foreach entry $islands {
  lassign $entry island x y kind sources
  set prefix spare_${island}_
  set low [odb::dbNet_create $block ${prefix}low]
  lappend tie_nets $low
  set cells {}

  set tie [odb::dbInst_create $block [master_of $tie_low_master] ${prefix}tie_low]
  connect $tie L $low
  lappend tie_cells $tie
  set high [odb::dbInst_create $block [master_of $tie_high_master] ${prefix}tie_high]
  lappend tie_cells $high
  lappend cells $tie $high

  foreach {name master} $island_logic {
    set inst [odb::dbInst_create $block [master_of $master] $prefix$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        connect $inst [[$iterm getMTerm] getName] $low
      }
    }
    lappend logic_spares $inst
    lappend cells $inst
  }

  for {set flop 0} {$flop < [llength $sources]} {incr flop} {
    lassign [dict get $placed_flops "$island $flop"] leaf sibling chain
    set inst [odb::dbInst_create $block [master_of $flop_master] ${prefix}dff_$flop]
    connect $inst D $low
    connect $inst CLK [$block findNet $leaf]
    connect $inst SE [[$sibling findITerm SE] getNet]
    # The spare enters its chain just ahead of the sibling. Both flip-flops of a pair have the same sibling,
    # so the pair lies one stage after the other in the chain.
    connect $inst SI [[$sibling findITerm SI] getNet]
    set output [odb::dbNet_create $block ${prefix}dff_${flop}_scan]
    connect $inst QN $output
    connect $sibling SI $output
    lappend spare_flops $inst
    lappend cells $inst
  }

  # Pairs of flip-flops go first and side by side, then the rest by width, each into the free sites nearest
  # the island's point.
  lassign [roomiest_anchor $x $y] x y
  set pair [expr {[string match *_pair $kind] ? [lrange $cells end-1 end] : {}}]
  if {[llength $pair]} {
    place_near $pair $x $y
  }
  set others [lmap inst $cells { expr {$inst in $pair ? [continue] : $inst} }]
  foreach inst [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $others] {
    place_near [list $inst] $x $y
  }
  lappend created {*}$cells
}
puts "spares: [llength $created] cells in [llength $islands] islands, [llength $spare_flops] flip-flops"

# PLACEMENT
# Every 1.1 cell is locked, and the bands are blocked hard while the spares are legalized.
proc legalize_new {} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set held {}
  foreach band $::soft_bands {
    lappend held [odb::dbBlockage_create $block {*}[lmap value $band { expr {round($value * $::dbu)} }]]
  }
  detailed_placement
  foreach blockage $held {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize_new
global_connect

proc in_keepout {inst} {
  set box [$inst getBBox]
  foreach keepout $::keepouts {
    lassign [lmap value $keepout { expr {round($value * $::dbu)} }] lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      return 1
    }
  }
  return 0
}
set blocked [lmap inst $created { expr {[in_keepout $inst] ? [plain [$inst getName]] : [continue]} }]
if {[llength $blocked]} {
  error "spares in a macro keep-out or band: $blocked"
}

# ROUTING OF THE SPARES
proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
unroute [dict values $touched]
puts "spares: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/6_6_spares_congestion.rpt
detailed_route -output_drc $reports/6_6_spares_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# The 1.1 cells keep their masters and places, and the spares and tie nets stay as they are, so the repair
# can only buffer the new chain links and leaf loads.
# Every net but the spares' chain links is dont_touch too, so that hold repair pads only the new links and
# not the 1.1 endpoints that it finds narrow.
set_dont_touch $start_instances
set_dont_touch [lmap inst [concat $logic_spares $tie_cells $spare_flops] { get_cells [$inst getName] }]
set links {}
foreach inst $spare_flops {
  dict set links [[[$inst findITerm SI] getNet] getName] 1
  dict set links [[[$inst findITerm QN] getNet] getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $links [$net getName]]} {
    $net setDoNotTouch 1
  }
}
read_extraction 6_6_spares_routed
report_scenes 6_6_spares_routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin $hold_margin
legalize_new

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set repaired [$net getName] $net
    }
  }
}
# A repair cell must take its input from a chain link of a spare or from another repair cell.
set repair_cells [lmap inst [$block getInsts] {
  expr {[dict exists $before [$inst getName]] ? [continue] : $inst}
}]
set repair_names [lmap inst $repair_cells { $inst getName }]
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {![dict exists $links [$net getName]] && ($driver eq "" || [$driver getName] ni $repair_names)} {
      error "repair cell [$inst getName] is on [$net getName], which is no chain link of a spare"
    }
  }
}
puts "repair: [llength $repair_cells] cells, all on the spares' chain links"
unroute [dict values $repaired]
puts "repair: [dict size $repaired] nets to route"
global_route -end_incremental -congestion_report_file $reports/6_6_eco_congestion.rpt
detailed_route -output_drc $reports/6_6_eco_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
if {[check_antennas -report_file $reports/6_6_antennas.txt] > 0} {
  repair_antennas $antenna_cell -jumper_only
  detailed_route -output_drc $reports/6_6_eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  if {[set antennas [check_antennas -report_file $reports/6_6_antennas.txt]] > 0} {
    puts "antenna violations left: $antennas"
  }
}

# DONT_TOUCH
# Only the logic spares and the ties keep it, since a flip-flop with dont_touch stops the tree builder in any
# later repair of the tree.
clear_dont_touch
foreach inst [concat $logic_spares $tie_cells] {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# CHECKS
check_placement -verbose
global_connect
check_supply_pins
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $name
  }
}
set removed [llength [lmap name [dict keys $start_cells] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]
if {[llength $moved] || $removed} {
  error "the ECO changed [llength $moved] cells of 1.1 and removed $removed, such as [lrange $moved 0 4]"
}
set missed [columns_missed $core_box]
if {[llength $missed]} {
  error "registers outside their columns after the ECO:\n[join $missed \n]"
}
puts "cells added: [expr {[llength [$block getInsts]] - [dict size $start_cells]}]"

set stream [open $results/eco_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $stream [plain [$inst getName]]
  }
}
close $stream
set stream [open $results/spare_islands.txt w]
puts $stream "island  x_um    y_um    kind       flip-flop clocks"
foreach entry $islands {
  lassign $entry island x y kind sources
  puts $stream [format "%-6d  %6.2f  %6.2f  %-9s  %s" $island $x $y $kind [join [lmap source $sources { join $source / }] ", "]]
}
close $stream
write_db $results/6_6_eco.odb

# REPORTS
read_extraction 6_6_eco
report_scenes 6_6_eco
report_flavours 6_6_eco
report_design_area
