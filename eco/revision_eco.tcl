source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(REVISION_START)
source flow/load.tcl
source flow/lane_columns.tcl
source flow/reports.tcl
add_mode shift $env(SHIFT_SDC)
source eco/spare_settings.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set reports $results/reports
file mkdir $reports

# A via counts on both metals it joins, as the frozen check reads the DEF, so a V1 via is part of M1.
set frozen_metals {M1 M8 M9}
set hold_margin 6.0                   ;# ps at FF on every new link, the flow's own margin
set substitute_penalty 3.0            ;# um added to a spare that stands in for another function

# 1.2 TIMING
# The slack before the change is read on the parasitics that the 1.2 finish extracted from this database.
read_spef $env(REVISION_SPEF)
report_scenes 6_start

proc plain {name} {
  string map {\\ {}} $name
}

# Names as the database holds them, with the hierarchy divider and the brackets escaped.
proc db_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no cell $name in the 1.2 database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Worst slack in one scene of the paths through a pin, or none where no path is timed.
proc scene_slack {pin scene delay} {
  set file $::reports/revision_path.txt
  report_checks -through [get_pins $pin] -scenes $scene -path_delay $delay -format end > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  if {![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> value]} {
    return none
  }
  return $value
}

# CLOCK OF A LEAF
# {port gate} of a clock pin's net, with gate the first clock gate on the way or "ungated".
proc clock_source {net} {
  set gate ungated
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq "ungated"} {
        set gate [plain [$inst getName]]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  set ports [$net getBTerms]
  list [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}] $gate
}

# THE FIX
# Taps, registers, gates and moved pins, read from the fix's own table.
set taps {}
set avoided {}
set site {}
set registers {}
set gates {}
set moves {}
set stream [open $env(REVISION_PATCH)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    tap {
      lassign $fields - name net driver
      dict set taps $name [list $net $driver]
    }
    register {
      lassign $fields - name register clock near
      dict set registers $name [list $register $clock $near]
    }
    gate {
      set inputs {}
      foreach pair [lrange $fields 3 end] {
        lassign [split $pair =] pin source
        dict set inputs $pin $source
      }
      dict set gates [lindex $fields 1] [list [lindex $fields 2] $inputs]
    }
    pin {
      lappend moves [lrange $fields 1 2]
    }
    avoid {
      lappend avoided [lindex $fields 1]
    }
    site {
      set site [lrange $fields 1 4]
    }
    default {
      error "unknown line in $env(REVISION_PATCH): $line"
    }
  }
}
close $stream
puts "fix: [dict size $taps] taps, [dict size $registers] registers, [dict size $gates] gates, [llength $moves] pins moved"

# Every tap must still be the net that the table names, driven by the same pin.
dict for {name tap} $taps {
  lassign $tap net_name driver
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    error "tap $name: no net $net_name"
  }
  set found [driver_of $net]
  if {$found eq "" || [pin_name $found] ne $driver} {
    error "tap $name: $net_name is driven by [expr {$found eq "" ? "nothing" : [pin_name $found]}], not $driver"
  }
  dict set taps $name [list $net_name $driver $net]
}

# SPARES OF 1.2
# Island k is every cell named spare_k_*. A spare is free while each of its inputs is on the island's tie-low
# and its output is open, as the 1.2 ECO left it. The side-by-side pairs stay whole for a later crossing.
set island_kinds {}
set stream [open $env(SPARE_ISLANDS)]
foreach line [lrange [split [read $stream] \n] 1 end] {
  if {[regexp {^(\d+)\s+\S+\s+\S+\s+(\S+)} $line -> island kind]} {
    dict set island_kinds $island $kind
  }
}
close $stream

set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> island cell]} {
    dict set islands $island $cell $inst
  }
}

# Only islands whose centre lies inside the fix's site give spares.
proc in_site {island} {
  if {![llength $::site]} {
    return 1
  }
  lassign $::site lx ly ux uy
  lassign [dict get $::island_centre $island] x y
  expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}
}

proc free_spare {inst island} {
  set low [$::block findNet spare_${island}_low]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {SE SI CLK} && [$iterm getNet] ne $low} {
      return 0
    }
    if {[$iterm isOutputSignal] && ![string match *dff* [$inst getName]] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set masters {INV INVx1_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R AOI22 AOI22x1_ASAP7_75t_R
  OAI22 OAI22x1_ASAP7_75t_R}
# A NOR2 can be an AOI22 with A2 and B2 on the tie-high, and a NAND2 an OAI22 with A2 and B2 on the tie-low.
set substitutes {NOR2 {AOI22 {A A1 B B1} {A2 high B2 high}} NAND2 {OAI22 {A A1 B B1} {A2 low B2 low}}}

set used {}
set place {}

# REACH OF THE SPARES LEFT
# A later fix must still find every class within the spare check's reach of every cell, measured from the
# centre of an island's box. A spare that is the last unused one of its class in its island is taken only if
# every cell near that island keeps another island of the class within reach.
set reach_limit 30.0                  ;# um, Manhattan, as the spare check measures
set classes {INVx1 inverter BUFx2 buffer NAND2x1 nand2 NOR2x1 nor2 AOI22x1 aoi22 OAI22x1 oai22 XOR2x1 xor
  HB1xp67 hold SDFHx1 flip-flop}
proc spare_class {inst} {
  regexp {^([^_]+)_ASAP7} [[$inst getMaster] getName] -> cell
  expr {[dict exists $::classes $cell] ? [dict get $::classes $cell] : ""}
}
set island_centre {}
set offered {}
dict for {island cells} $islands {
  set points [lmap inst [dict values $cells] { centre $inst }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  dict set island_centre $island [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  foreach inst [dict values $cells] {
    if {[set class [spare_class $inst]] ne ""} {
      dict incr offered "$island $class"
    }
  }
}
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp $physical_pattern [$master getName]]} {
    continue
  }
  lappend cell_points [centre $inst]
}

proc reach_kept {inst island} {
  set class [spare_class $inst]
  if {$class eq "" || [dict get $::offered "$island $class"] > 1} {
    return 1
  }
  lassign [dict get $::island_centre $island] ix iy
  set others [lmap {other count} $::offered {
    lassign $other number kind
    expr {$kind eq $class && $number != $island && $count > 0 ? [dict get $::island_centre $number] : [continue]}
  }]
  foreach point $::cell_points {
    lassign $point x y
    if {abs($x - $ix) + abs($y - $iy) > $::reach_limit} {
      continue
    }
    set nearest Inf
    foreach other $others {
      set nearest [expr {min($nearest, abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]))}]
    }
    if {$nearest > $::reach_limit} {
      return 0
    }
  }
  return 1
}

proc take {inst island entry} {
  dict set ::used $inst [concat $island $entry]
  if {[set class [spare_class $inst]] ne ""} {
    dict incr ::offered "$island $class" -1
  }
}

# CHOICE OF THE FLIP-FLOPS
# The nearest free single spare on the register's clock, ungated, to the 1.2 register named beside it.
dict for {name entry} $registers {
  lassign $entry register clock near
  set target [centre [find_inst $near]]
  set best ""
  dict for {island cells} $islands {
    if {[dict get $island_kinds $island] in {ring_pair clk_pair}} {
      continue
    }
    dict for {cell inst} $cells {
      if {![string match dff_* $cell] || [dict exists $used $inst] || ![in_site $island] || ![free_spare $inst $island]
          || ![reach_kept $inst $island]} {
        continue
      }
      if {[clock_source [[$inst findITerm CLK] getNet]] ne [list $clock ungated]} {
        continue
      }
      set reach [distance $target [centre $inst]]
      if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach $inst $island]
      }
    }
  }
  if {$best eq ""} {
    error "no free single spare flip-flop on ungated $clock for $register"
  }
  lassign $best reach inst island
  take $inst $island [list register $register]
  dict set place $name [centre $inst]
  dict set registers $name [list $register $clock $near $inst $island]
  puts [format "register %-36s spare %-16s island %-3s %5.1f um from %s" $register [$inst getName] $island $reach $near]
}

# SOURCES AND LOADS
# Where a source sits: the driver of a tap, the spare of a register or of an earlier gate.
proc source_point {source} {
  if {[dict exists $::taps $source]} {
    set driver [lindex [dict get $::taps $source] 1]
    return [centre [find_inst [file dirname $driver]]]
  }
  regsub {_n$} $source {} register
  if {[dict exists $::registers $register]} {
    return [dict get $::place $register]
  }
  if {[dict exists $::place $source]} {
    return [dict get $::place $source]
  }
  return ""
}

proc move_point {pin} {
  set inst [file dirname $pin]
  if {[dict exists $::registers $inst]} {
    return [dict get $::place $inst]
  }
  centre [find_inst $inst]
}

# CHOICE OF THE GATES
# Each gate first takes the free spare nearest the mean of the pins it joins that are placed by now, in the
# order of the table, so the condition-4 gates are chosen ahead of the ring node's read path.
dict for {name entry} $gates {
  lassign $entry function inputs
  set points {}
  foreach source [dict values $inputs] {
    if {$source ni {low high} && [set point [source_point $source]] ne ""} {
      lappend points $point
    }
  }
  foreach move $moves {
    if {[lindex $move 1] eq $name} {
      lappend points [move_point [lindex $move 0]]
    }
  }
  if {![llength $points]} {
    error "gate $name joins nothing placed"
  }
  set target [mean $points]
  set choices [list $function [dict get $masters $function] 0.0]
  if {[dict exists $substitutes $function]} {
    set other [lindex [dict get $substitutes $function] 0]
    lappend choices $other [dict get $masters $other] $substitute_penalty
  }
  set best ""
  dict for {island cells} $islands {
    dict for {cell inst} $cells {
      if {[dict exists $used $inst] || [string match dff_* $cell] || [$inst getName] in $avoided || ![in_site $island]} {
        continue
      }
      foreach {kind master penalty} $choices {
        if {[[$inst getMaster] getName] ne $master || ![free_spare $inst $island]} {
          continue
        }
        set score [expr {[distance $target [centre $inst]] + $penalty}]
        if {$best ne "" && $score >= [lindex $best 0]} {
          continue
        }
        if {![reach_kept $inst $island]} {
          continue
        }
        set best [list $score $inst $island $kind]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare for gate $name ($function)"
  }
  lassign $best score inst island kind
  dict set gates $name [list $function $inputs $inst $island $kind]
  take $inst $island [list gate $name]
  dict set place $name [centre $inst]
}

# EXCHANGES
# The first choice can leave a gate far from its pins while a later one sits near its own. Two gates swap
# their spares while that shortens the sum of the distances from each gate to every pin it joins, so the
# same spares stay in use and the reach of the rest is unchanged.
proc kind_on {function inst} {
  set master [[$inst getMaster] getName]
  if {[dict get $::masters $function] eq $master} {
    return $function
  }
  if {[dict exists $::substitutes $function]} {
    set other [lindex [dict get $::substitutes $function] 0]
    if {[dict get $::masters $other] eq $master} {
      return $other
    }
  }
  return ""
}

proc connection_length {} {
  set total 0.0
  dict for {name entry} $::gates {
    set here [dict get $::place $name]
    foreach source [dict values [lindex $entry 1]] {
      if {$source ni {low high}} {
        set total [expr {$total + [distance $here [source_point $source]]}]
      }
    }
  }
  foreach move $::moves {
    lassign $move pin source
    set total [expr {$total + [distance [move_point $pin] [dict get $::place $source]]}]
  }
  return $total
}

set length [connection_length]
puts [format "gates: %.1f um of connections as first chosen" $length]
set names [dict keys $gates]
set swapped 1
while {$swapped} {
  set swapped 0
  foreach first $names {
    foreach second $names {
      if {$first >= $second} {
        continue
      }
      lassign [dict get $gates $first] first_function first_inputs first_inst first_island
      lassign [dict get $gates $second] second_function second_inputs second_inst second_island
      set first_kind [kind_on $first_function $second_inst]
      set second_kind [kind_on $second_function $first_inst]
      if {$first_kind eq "" || $second_kind eq ""} {
        continue
      }
      set saved $place
      dict set place $first [centre $second_inst]
      dict set place $second [centre $first_inst]
      set trial [connection_length]
      if {$trial < $length - 0.01} {
        dict set gates $first [list $first_function $first_inputs $second_inst $second_island $first_kind]
        dict set gates $second [list $second_function $second_inputs $first_inst $first_island $second_kind]
        dict set used $first_inst [list $first_island gate $second]
        dict set used $second_inst [list $second_island gate $first]
        set length $trial
        set swapped 1
      } else {
        set place $saved
      }
    }
  }
}
puts [format "gates: %.1f um of connections after the exchanges" $length]

# A gate on a substitute cell has its inputs mapped to that cell's pins, with the spare pins on their ties.
dict for {name entry} $gates {
  lassign $entry function inputs inst island kind
  if {$kind ne $function} {
    lassign [dict get $substitutes $function] - pins ties
    set mapped {}
    dict for {pin source} $inputs {
      dict set mapped [dict get $pins $pin] $source
    }
    set inputs [dict merge $mapped $ties]
  }
  dict set gates $name [list $function $inputs $inst $island $kind]
  set points [lmap source [dict values $inputs] { expr {$source in {low high} ? [continue] : [source_point $source]} }]
  foreach move $moves {
    if {[lindex $move 1] eq $name} {
      lappend points [move_point [lindex $move 0]]
    }
  }
  puts [format "gate %-18s %-6s spare %-18s island %-3s %5.1f um from the mean of its pins%s" $name $function \
    [$inst getName] $island [distance [mean $points] [centre $inst]] [expr {$kind ne $function ? " (as $kind)" : ""}]]
}

# SLACK BEFORE THE CHANGE
# The pins that the fix loads or moves, at SS for setup and at FF for hold.
set watched {}
dict for {name tap} $taps {
  lappend watched [lindex $tap 1]
}
foreach move $moves {
  lassign $move pin
  if {![dict exists $registers [file dirname $pin]]} {
    lappend watched $pin
  }
}
set before {}
foreach pin $watched {
  dict set before $pin [list [scene_slack $pin SS max] [scene_slack $pin FF min]]
}

# WIRING
# Every shape of the routed nets, as text a net, with the wire length and vias of each layer and the shapes
# on the frozen metals. Segment lengths are taken along their centre lines.
proc wiring {} {
  set nets {}
  set lengths {}
  set vias {}
  set frozen {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set items {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set item "[$via getName] [$shape getViaXY]"
        set metals [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        dict incr vias [lindex $metals 0]
      } else {
        set layer [[$shape getTechLayer] getName]
        set item "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        set metals [list $layer]
        if {[$shapes isPatch]} {
          append item " patch"
        } else {
          set width [expr {[$shape xMax] - [$shape xMin]}]
          set height [expr {[$shape yMax] - [$shape yMin]}]
          dict incr lengths $layer [expr {max($width, $height) - min($width, $height)}]
        }
      }
      lappend items $item
      foreach metal $metals {
        if {$metal in $::frozen_metals} {
          dict incr frozen $item
        }
      }
    }
    dict set nets [$net getName] [lsort $items]
  }
  dict create nets $nets lengths $lengths vias $vias frozen $frozen
}

proc special_wiring {} {
  set found {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend boxes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set found [$net getName] [lsort $boxes]
  }
  return $found
}

proc cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getId] [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# RELEASE 1.2 STATE
set start_cells [cells]
set start_wiring [wiring]
set start_special [special_wiring]
set held_cells [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
puts "start: [dict size $start_cells] cells, [dict size [dict get $start_wiring nets]] routed nets"

# ACCESS VIAS
# The V1 via of each signal pin, found on the pin's M1 shapes. A pin that keeps or changes its net keeps its
# via, and only pins that were open get new ones.
set m1 [[ord::get_db_tech] findLayer M1]
set pin_vias {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc access_vias {net} {
  global pin_vias shapes shape m1
  if {[$net getWire] eq "NULL"} {
    return
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] || [set via [$shape getTechVia]] eq "NULL" || [$via getBottomLayer] ne $m1} {
      continue
    }
    lassign [$shape getViaXY] x y
    set found ""
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {$layer eq $m1 && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set found $iterm
        }
      }
    }
    if {$found eq ""} {
      error "via [$via getName] at $x $y of [plain [$net getName]] lies on none of its pins"
    }
    dict lappend pin_vias "[[$found getInst] getId] [[$found getMTerm] getName]" [list $via $x $y]
  }
}

# CHANGE
# Every pin that moves records both nets for the route. A tie-high is brought into an island's use only where
# a gate there needs one.
global_route -start_incremental
set touched {}
set seen_vias {}
proc connect {inst pin net} {
  global touched seen_vias
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[plain [$inst getName]] has no pin $pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach side [list $old $net] {
    if {$side ne "NULL" && ![dict exists $seen_vias [$side getName]]} {
      access_vias $side
      dict set seen_vias [$side getName] 1
    }
  }
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc tie_net {island level} {
  global block used
  if {$level eq "low"} {
    return [$block findNet spare_${island}_low]
  }
  set net [$block findNet spare_${island}_high]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block spare_${island}_high]
    set tie [$block findInst spare_${island}_tie_high]
    connect $tie H $net
    dict set used $tie [list $island tie spare_${island}_high]
  }
  return $net
}

set new_nets {}
dict for {name entry} $gates {
  dict set new_nets $name [odb::dbNet_create $block eco13_$name]
}

proc source_net {source island} {
  if {$source in {low high}} {
    return [tie_net $island $source]
  }
  if {[dict exists $::taps $source]} {
    return [lindex [dict get $::taps $source] 2]
  }
  if {[dict exists $::new_nets $source]} {
    return [dict get $::new_nets $source]
  }
  regsub {_n$} $source {} register
  if {[dict exists $::registers $register]} {
    return [[[lindex [dict get $::registers $register] 3] findITerm QN] getNet]
  }
  error "unknown source $source"
}

dict for {name entry} $gates {
  lassign $entry function inputs inst island
  dict for {pin source} $inputs {
    connect $inst $pin [source_net $source $island]
  }
  connect $inst Y [dict get $new_nets $name]
}

foreach move $moves {
  lassign $move pin source
  set owner [file dirname $pin]
  if {[dict exists $registers $owner]} {
    set inst [lindex [dict get $registers $owner] 3]
  } else {
    set inst [find_inst $owner]
  }
  connect $inst [file tail $pin] [source_net $source ""]
}

# A used gate keeps no input on the tie-low that the table does not name, so none is left floating or on a
# value that the fix did not choose.
dict for {name entry} $gates {
  lassign $entry function inputs inst island
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $inputs [[$iterm getMTerm] getName]]} {
      error "[plain [$inst getName]]/[[$iterm getMTerm] getName] is not named by the fix"
    }
  }
}

# RENAMING
# Each spare flip-flop takes its register's name, so that the crossings, the constraints, equivalence and the
# scan tools find it.
dict for {name entry} $registers {
  lassign $entry register clock near inst island
  set spare_name [$inst getName]
  if {![$inst rename [db_name $register]]} {
    error "cannot rename $spare_name to $register"
  }
  puts "renamed: $spare_name is now $register"
}

# DONT_TOUCH
# Every cell and net that the fix does not change is held, and only the used spares and the nets they join are
# free. The 1.2 marks come back before the database is written, so unused spare flip-flops stay free for a
# later tree repair.
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $used $inst]}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![dict exists $touched [$net getName]]}]
}

# ROUTING IN METAL
# Only the changed nets lose their wires. The router keeps to M2 to M7, and the check below proves that no wire
# of the frozen metals moved.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "change: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/6_revision_congestion.rpt

set seeded 0
dict for {name net} $touched {
  set seeds {}
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getId] [[$iterm getMTerm] getName]"
    if {[dict exists $pin_vias $key]} {
      lappend seeds {*}[dict get $pin_vias $key]
    }
  }
  if {![llength $seeds]} {
    continue
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach seed $seeds {
    lassign $seed via x y
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
    incr seeded
  }
  $encoder end
}
puts "change: $seeded access vias kept for the route"

detailed_route -output_drc $reports/6_revision_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
if {[check_antennas -report_file $reports/6_revision_antennas.txt] > 0} {
  repair_antennas $antenna_cell -jumper_only
  detailed_route -output_drc $reports/6_revision_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  if {[set antennas [check_antennas -report_file $reports/6_revision_antennas.txt]] > 0} {
    error "antenna violations left after the route: $antennas"
  }
}

# CHECKS
# Cells are compared by their database ids, since three of them changed names.
set final_cells [cells]
set changed {}
dict for {id cell} $start_cells {
  if {![dict exists $final_cells $id]} {
    lappend changed "[plain [lindex $cell 0]] removed"
  } elseif {[lrange [dict get $final_cells $id] 1 end] ne [lrange $cell 1 end]} {
    lappend changed "[plain [lindex $cell 0]] moved or resized"
  }
}
foreach id [dict keys $final_cells] {
  if {![dict exists $start_cells $id]} {
    lappend changed "[plain [lindex [dict get $final_cells $id] 0]] added"
  }
}
if {[llength $changed]} {
  error "the change touched the base layers: [lrange $changed 0 9]"
}
puts "cells: [dict size $final_cells], none moved, resized, added or removed; taps and fill each in its place"

set final_wiring [wiring]
set rerouted {}
set start_nets [dict get $start_wiring nets]
dict for {name shapes_now} [dict get $final_wiring nets] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $shapes_now} {
    lappend rerouted $name
  }
}
foreach name [dict keys $start_nets] {
  if {[dict get $start_nets $name] ne "" && ![dict exists [dict get $final_wiring nets] $name]} {
    lappend rerouted $name
  }
}
set neighbours [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : [plain $name]} }]
puts "router: [llength $rerouted] nets rerouted, [expr {[llength $rerouted] - [llength $neighbours]}] of them changed and [llength $neighbours] neighbours"
puts "neighbours rerouted: [join [lrange [lsort $neighbours] 0 39] {, }][expr {[llength $neighbours] > 40 ? " ..." : ""}]"
puts "layer  wire before um  wire after um  change um  vias up before  vias up after"
set changed_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set lengths [lmap side [list $start_wiring $final_wiring] {
    expr {[dict exists [dict get $side lengths] $layer] ? [dict get $side lengths $layer] / double($dbu) : 0.0}
  }]
  set vias [lmap side [list $start_wiring $final_wiring] {
    expr {[dict exists [dict get $side vias] $layer] ? [dict get $side vias $layer] : 0}
  }]
  puts [format "%-5s  %14.3f  %13.3f  %9.3f  %14d  %13d" $layer {*}$lengths [expr {[lindex $lengths 1] - [lindex $lengths 0]}] {*}$vias]
}

# Shapes on the frozen metals are compared across all nets, since a net's name is no part of the mask. The only
# change allowed there is a V1 via that comes or goes on a pin of a changed net with its whole pad on the pin's
# own M1, which leaves the M1 mask as it was.
proc pin_under {x y} {
  foreach net [dict values $::touched] {
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {$layer eq $::m1 && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          return $iterm
        }
      }
    }
  }
  return ""
}

proc pad_inside {via x y iterm} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $::m1} {
      continue
    }
    set inside 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if {$layer eq $::m1 && $x + [$box xMin] >= [$shape xMin] && $y + [$box yMin] >= [$shape yMin]
          && $x + [$box xMax] <= [$shape xMax] && $y + [$box yMax] <= [$shape yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

set frozen_changes {}
set pads {}
set final_frozen [dict get $final_wiring frozen]
set start_frozen [dict get $start_wiring frozen]
foreach {words here there} [list gone $start_frozen $final_frozen new $final_frozen $start_frozen] {
  dict for {item count} $here {
    if {[dict exists $there $item] && [dict get $there $item] >= $count} {
      continue
    }
    lassign $item name x y
    set via [[ord::get_db_tech] findVia $name]
    set pin [expr {$via ne "NULL" && [$via getBottomLayer] eq $m1 ? [pin_under $x $y] : ""}]
    if {$pin ne "" && [pad_inside $via $x $y $pin]} {
      set kind [expr {[dict exists $pin_vias "[[$pin getInst] getId] [[$pin getMTerm] getName]"] ? "moved" : "open"}]
      dict lappend pads $kind "$words [pin_name $pin]"
    } else {
      lappend frozen_changes "$words: $item"
    }
  }
}
dict for {name boxes} [special_wiring] {
  if {![dict exists $start_special $name] || [dict get $start_special $name] ne $boxes} {
    lappend frozen_changes "special wires of $name changed"
  }
}
if {[llength $frozen_changes]} {
  error "the route touched the frozen layers $frozen_metals ([llength $frozen_changes] shapes):\n[join [lrange $frozen_changes 0 29] \n]"
}
puts "frozen layers $frozen_metals: [dict size $final_frozen] shapes; supply wiring unchanged"
puts "V1 vias changed, each with its pad on its own pin's M1:"
dict for {kind changes} $pads {
  puts "  [llength $changes] on pins that were [expr {$kind eq "open" ? "open" : "routed before"}]: [join $changes {, }]"
}

check_placement -verbose
check_supply_pins
set missed [columns_missed $core_box]
if {[llength $missed]} {
  error "registers outside their columns after the change:\n[join $missed \n]"
}
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set stream [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "router violations: $violations"
if {$violations} {
  error "the route left $violations violations"
}

# RESULTS
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  if {![dict exists $used $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net $held_nets {
  if {![dict exists $touched [$net getName]] || [string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical_cells $results/6_final.v

# USED SPARES
# The spare check and the spare list read this file, which names each used spare, its cell now and its use,
# and every net that the fix made or moved a pin onto.
set stream [open $results/spares_used.txt w]
puts $stream "# spare  cell now  use"
dict for {inst entry} $used {
  lassign $entry island use what
  set spare [expr {$use eq "register" ? [lindex [dict get $start_cells [$inst getId]] 0] : [$inst getName]}]
  puts $stream "spare [plain $spare] [plain [$inst getName]] $use"
}
puts $stream "# net"
foreach name [lsort [dict keys $touched]] {
  if {![string match spare_*_low $name]} {
    puts $stream "net [plain $name]"
  }
}
close $stream

puts "island  spares used"
set by_island {}
dict for {inst entry} $used {
  lassign $entry island use what
  dict lappend by_island $island "[regsub {^spare_\d+_} [lindex [dict get $start_cells [$inst getId]] 0] {}] ($what)"
}
foreach island [lsort -integer [dict keys $by_island]] {
  puts [format "%-6s  %s" $island [join [dict get $by_island $island] {, }]]
}

# Spare flip-flops that the west strip keeps for a later fix, by clock and leaf.
puts "spare flip-flops left in the west strip"
dict for {island cells} $islands {
  if {![in_site $island]} {
    continue
  }
  dict for {cell inst} $cells {
    if {[string match dff_* $cell] && ![dict exists $used $inst]} {
      lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
      puts [format "  %-16s island %-3s %-8s %-42s %s" [$inst getName] $island $clock $gate \
        [[[$inst findITerm CLK] getNet] getName]]
    }
  }
}

# SLACK AFTER THE CHANGE
# Read on the parasitics extracted from the routed fix. Every new link must keep the flow's hold margin at FF.
read_extraction 6_final
report_scenes 6_final
puts "pin                                              setup SS before   after  hold FF before   after"
foreach pin $watched {
  lassign [dict get $before $pin] setup hold
  puts [format "%-48s  %15s  %6s  %14s  %6s" $pin $setup [scene_slack $pin SS max] $hold [scene_slack $pin FF min]]
}
set short {}
puts "new link (both modes)                            setup SS  hold FF"
dict for {name entry} $gates {
  set pin "[plain [[lindex $entry 2] getName]]/Y"
  set setup [tcl::mathfunc::min {*}[lmap scene {SS shift_SS} { scene_slack $pin $scene max }]]
  set hold [tcl::mathfunc::min {*}[lmap scene {FF shift_FF} { scene_slack $pin $scene min }]]
  puts [format "%-48s  %8s  %7s" "$pin ($name)" $setup $hold]
  if {($setup ne "none" && $setup < 0) || ($hold ne "none" && $hold < $hold_margin)} {
    lappend short "$name setup $setup hold $hold"
  }
}
if {[llength $short]} {
  error "new links short of setup or of the $hold_margin ps hold margin: [join $short {; }]"
}
