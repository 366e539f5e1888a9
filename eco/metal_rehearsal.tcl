source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(REHEARSAL_START)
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

# LIMITS OF THE CHOICE
set register_reach 10.0               ;# um from the spare flip-flop to the register it takes over
set net_reach 20.0                    ;# um from the island's logic spares to the driver and every load
set net_loads 3
set setup_floor 200                   ;# ps at SS, on every path through a changed pin
set net_hold_floor 30                 ;# ps at FF
set register_hold_floor 40            ;# ps at FF, on the register's data and its loads
set cone_depth 8                      ;# gates from a control net to the registers it reaches
# A via counts on both metals it joins, as the frozen check reads the DEF, so a V1 via is part of M1.
set frozen_metals {M1 M8 M9}
set control_patterns [lmap {name pattern box kind} $functional_sites { expr {$kind eq "control" ? $pattern : [continue]} }]

# 1.2 TIMING
# The selection reads the parasitics that the 1.2 finish extracted from this very database. Extraction is
# run only after the results are written, since it drops the router's patches.
read_spef $env(REHEARSAL_SPEF)
report_scenes 6_start

proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Worst slack of every path through a pin, over the scenes, in ps; 1e30 where no path is timed.
proc slack {iterm delay} {
  set value [get_property [get_pins [pin_name $iterm]] slack_$delay]
  expr {$value eq "" || $value eq "inf" ? 1e30 : $value}
}

# Worst slack in one scene of the paths through each of the given groups of pins in turn.
proc scene_slack {pins scene delay} {
  set file $::reports/rehearsal_path.txt
  set through [concat {*}[lmap group $pins { list -through [get_pins $group] }]]
  report_checks {*}$through -scenes $scene -path_delay $delay -format end > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  if {![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> value]} {
    return none
  }
  return $value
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

proc outputs_of {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }
}

# CLOCK OF A LEAF
# The source of a clock net: {port gate}, with gate the first clock gate on the way or "ungated".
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

set leaf_source {}
proc leaf_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::leaf_source [$net getName]]} {
    dict set ::leaf_source [$net getName] [clock_source $net]
  }
  dict get $::leaf_source [$net getName]
}

# SCAN LINK OF A REGISTER
# The loads of an output split into the chain link, which reaches a scan input through link buffers alone,
# and the functional loads. A buffer that feeds both returns nothing, as it can't be split in metal.
proc split_loads {net} {
  set link {}
  set functional {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend link $iterm
      continue
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set pending [outputs_of $inst]
      set kinds {}
      while {[llength $pending]} {
        set pending [lassign $pending next]
        foreach load [loads_of $next] {
          if {[[$load getMTerm] getName] eq "SI"} {
            lappend kinds scan
          } elseif {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
            lappend pending {*}[outputs_of [$load getInst]]
          } else {
            lappend kinds functional
          }
        }
      }
      if {"scan" in $kinds} {
        if {"functional" in $kinds} {
          return ""
        }
        lappend link $iterm
        continue
      }
    }
    lappend functional $iterm
  }
  list $link $functional
}

# A register of the control sites counts as control unless it is a pipeline stage: one whose data comes from
# another register, or whose every load is another register's data, through buffers and inverters alone.
proc repeater {inst} {
  regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]
}

proc control_register {inst} {
  set name [plain [$inst getName]]
  if {![llength [lmap pattern $::control_patterns { expr {[regexp $pattern $name] ? 1 : [continue]} }]]} {
    return 0
  }
  set pending [list [[$inst findITerm QN] getNet]]
  set plain_loads 1
  while {[llength $pending] && $plain_loads} {
    set pending [lassign $pending net]
    foreach load [loads_of $net] {
      set other [$load getInst]
      if {[repeater $other]} {
        lappend pending {*}[outputs_of $other]
      } elseif {![[$other getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
        if {[[$load getMTerm] getName] ne "SI"} {
          set plain_loads 0
        }
      }
    }
  }
  if {$plain_loads} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      return 0
    }
    if {![repeater $source]} {
      return 1
    }
    set net [[lindex [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return 1
}

# CONE OF A NET
# The gates and registers that a net reaches within the cone depth. A control net reaches control registers
# alone, through their data pins, and no port, macro, clock gate or scan pin; otherwise nothing is returned.
proc control_cone {net} {
  set cone {}
  set front [list $net]
  for {set depth 0} {[llength $front]} {incr depth} {
    if {$depth > $::cone_depth} {
      return ""
    }
    set next {}
    foreach net $front {
      if {[llength [$net getBTerms]]} {
        return ""
      }
      foreach load [loads_of $net] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          return ""
        }
        if {[$master isSequential]} {
          if {[[$load getMTerm] getName] ne "D" || ![control_register $inst] || [leaf_source $inst] ne {clk ungated}} {
            return ""
          }
          dict set cone $inst register
          continue
        }
        if {![dict exists $cone $inst]} {
          dict set cone $inst gate
          lappend next {*}[outputs_of $inst]
        }
      }
    }
    set front $next
  }
  return $cone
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

# Special wires are left to the grid, so each supply net's boxes must stay as they are.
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
set fill_count 0
foreach inst [$block getInsts] {
  if {[regexp $physical_pattern [[$inst getMaster] getName]]} {
    incr fill_count
  }
}
puts "start: [dict size $start_cells] cells, $fill_count of them taps and fill, [dict size [dict get $start_wiring nets]] routed nets"

# ISLANDS
# Island k is every cell named spare_k_*. Only islands with a spare flip-flop on an ungated clk leaf can take
# over a control register.
set column_cells {}
foreach entry [column_registers] {
  dict set column_cells [lindex $entry 0] 1
}
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> island cell]} {
    dict set islands $island $cell $inst
  }
}

# REGISTERS THAT A SPARE CAN TAKE OVER
# A control register of the spare's own flip-flop type on ungated clk, within reach, outside the columns,
# whose chain link can be told from its loads and whose data and loads have slack to spare.
proc register_candidates {spare} {
  set found {}
  set place [centre $spare]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::flop_master || [string match spare_* [$inst getName]]
        || [dict exists $::column_cells $inst] || ![control_register $inst]} {
      continue
    }
    set reach [distance $place [centre $inst]]
    if {$reach > $::register_reach || [leaf_source $inst] ne {clk ungated}} {
      continue
    }
    set split [split_loads [[$inst findITerm QN] getNet]]
    if {$split eq ""} {
      continue
    }
    lassign $split link functional
    if {[llength $link] != 1 || ![llength $functional]} {
      continue
    }
    set data [$inst findITerm D]
    set data_setup [slack $data max]
    set data_hold [slack $data min]
    set load_setup [tcl::mathfunc::min {*}[lmap iterm $functional { slack $iterm max }]]
    set load_hold [tcl::mathfunc::min {*}[lmap iterm $functional { slack $iterm min }]]
    if {min($data_setup, $load_setup) < $::setup_floor || min($data_hold, $load_hold) < $::register_hold_floor
        || max($data_setup, $load_setup, $data_hold, $load_hold) >= 1e30} {
      continue
    }
    lappend found [list [expr {min($data_setup, $load_setup)}] $inst $reach $data_setup $data_hold $load_setup $load_hold]
  }
  lsort -real -decreasing -index 0 $found
}

# CONTROL NETS NEAR AN ISLAND
# A net of a gate with a few loads, all within reach of the island's logic spares, that reaches control
# registers alone and has slack to spare on every path through it.
proc net_candidates {place} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [string match spare_* [$net getName]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $::net_loads + 1} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [llength [loads_of $net]] != [llength $iterms] - 1} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {^(BUF|HB|TIE|ICG)} [$master getName]]} {
      continue
    }
    if {[tcl::mathfunc::max {*}[lmap iterm $iterms { distance $place [centre [$iterm getInst]] }]] > $::net_reach} {
      continue
    }
    set setup [slack $driver max]
    set hold [slack $driver min]
    if {$setup < $::setup_floor || $hold < $::net_hold_floor || max($setup, $hold) >= 1e30} {
      continue
    }
    set cone [control_cone $net]
    if {$cone eq ""} {
      continue
    }
    lappend found [list $setup $net $hold $cone]
  }
  lsort -real -decreasing -index 0 $found
}

# CHOICE OF THE ISLAND
# Each island is judged by its best register and its second-best net, and the island whose smaller setup
# slack of the two is largest is taken. Two nets are taken only if neither reaches the other's driver or the
# register, so that each change stands alone on its paths.
proc apart {cone insts} {
  foreach inst $insts {
    if {[dict exists $cone $inst]} {
      return 0
    }
  }
  return 1
}

set choices {}
puts "island  flip-flop         register (best of its reach)                 um   D setup/hold  loads setup/hold  nets  net setup  score"
foreach island [lsort -integer [dict keys $islands]] {
  set cells [dict get $islands $island]
  set logic [lmap name {inv_0 inv_1 nand_0 nor_0} { centre [dict get $cells $name] }]
  set place [list [expr {[tcl::mathop::+ {*}[lmap point $logic { lindex $point 0 }]] / 4}] \
    [expr {[tcl::mathop::+ {*}[lmap point $logic { lindex $point 1 }]] / 4}]]
  set nets ""
  foreach flop [lsort [lsearch -all -inline -glob [dict keys $cells] dff_*]] {
    set spare [dict get $cells $flop]
    if {[leaf_source $spare] ne {clk ungated}} {
      continue
    }
    set registers [register_candidates $spare]
    if {![llength $registers]} {
      puts [format "%-6s  %-16s  no register within reach" $island $flop]
      continue
    }
    if {$nets eq ""} {
      set nets [net_candidates $place]
    }
    lassign [lindex $registers 0] score register reach data_setup data_hold load_setup load_hold
    set chosen {}
    foreach candidate $nets {
      lassign $candidate setup net hold cone
      if {![apart $cone [list $register]] || [llength [lsearch -all -index 1 $chosen $net]]} {
        continue
      }
      set clear 1
      foreach taken $chosen {
        lassign $taken - taken_net - taken_cone
        if {![apart $cone [list [[driver_of $taken_net] getInst]]] || ![apart $taken_cone [list [[driver_of $net] getInst]]]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend chosen $candidate
      }
      if {[llength $chosen] == 2} {
        break
      }
    }
    set net_setup [expr {[llength $chosen] == 2 ? [lindex $chosen 1 0] : 0}]
    set island_score [expr {min($score, $net_setup)}]
    puts [format "%-6s  %-16s  %-44s %5.1f  %6.1f/%5.1f  %7.1f/%5.1f  %4d  %9.1f  %5.1f" $island $flop \
      [plain [$register getName]] $reach $data_setup $data_hold $load_setup $load_hold [llength $nets] $net_setup $island_score]
    if {[llength $chosen] == 2} {
      lappend choices [list $island_score $island $spare [lindex $registers 0] $chosen]
    }
  }
}
if {![llength $choices]} {
  error "no island has a register to take over and two control nets within reach"
}
set choices [lsort -real -decreasing -index 0 $choices]
lassign [lindex $choices 0] score island spare register_choice chosen
lassign $register_choice - register reach data_setup data_hold load_setup load_hold
set prefix spare_${island}_
set runner_up [expr {[llength $choices] > 1 ? [format "%.1f ps at island %s" [lindex $choices 1 0] [lindex $choices 1 1]] : "no other island"}]
puts "chosen: island $island, whose register and two nets keep at least [format %.1f $score] ps of setup slack at SS before the change, against $runner_up"
puts [format "register: %s takes over %s, %.1f um away, both on ungated clk (leaves %s and %s), D %.1f ps setup and %.1f ps hold, loads %.1f ps and %.1f ps" \
  [plain [$spare getName]] [plain [$register getName]] $reach [[[$spare findITerm CLK] getNet] getName] \
  [[[$register findITerm CLK] getNet] getName] $data_setup $data_hold $load_setup $load_hold]
foreach candidate $chosen pair {inverters gates} {
  lassign $candidate setup net hold cone
  set ends [lmap {inst kind} $cone { expr {$kind eq "register" ? [plain [$inst getName]] : [continue]} }]
  puts [format "net for the %s: %s from %s, %d loads, %.1f ps setup and %.1f ps hold, reaching %s" $pair [plain [$net getName]] \
    [pin_name [driver_of $net]] [llength [loads_of $net]] $setup $hold [join $ends {, }]]
}

# SLACK BEFORE THE CHANGE
lassign $chosen first second
set first_net [lindex $first 1]
set second_net [lindex $second 1]
set register_name [$register getName]
set spare_name [$spare getName]
# The register's loads are timed without its chain link, which the spare does not take.
set functional_loads [lmap iterm [lindex [split_loads [[$register findITerm QN] getNet]] 1] { pin_name $iterm }]
set paths [list \
  "inverter pair" [pin_name [driver_of $first_net]] "${prefix}inv_1/Y" \
  "NAND2 and NOR2 pair" [pin_name [driver_of $second_net]] "${prefix}nor_0/Y" \
  "register data" "[plain $register_name]/D" "[plain $register_name]/D" \
  "register loads" [list "[plain $register_name]/QN" $functional_loads] [list "[plain $register_name]/QN" $functional_loads]]
set before {}
foreach {path pins after_pins} $paths {
  dict set before $path [list [scene_slack $pins SS max] [scene_slack $pins FF min]]
}

# ACCESS VIAS
# The V1 via of each pin on the nets that change, found on the pin's M1 shapes. The route starts from these
# vias, so that a pin keeps its via when it keeps or changes its net, and only pins that were open get new
# ones.
set tie_low [$block findNet ${prefix}low]
set data [[$register findITerm D] getNet]
set output [[$register findITerm QN] getNet]
set scan [[$spare findITerm QN] getNet]
set m1 [[ord::get_db_tech] findLayer M1]
set pin_vias {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [list $first_net $second_net $tie_low $data $output $scan] {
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
# Every pin that moves clears dont_touch on its cell and on both nets, and records the nets to be routed.
global_route -start_incremental
set touched {}
proc connect {inst pin net} {
  global touched
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc spare {name} {
  set inst [$::block findInst $::prefix$name]
  if {$inst eq "NULL"} {
    error "island $::island has no $name"
  }
  return $inst
}

proc move_loads {from to} {
  foreach iterm [loads_of $from] {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $to
  }
}

# The inverter pair takes every load of the first net.
set inverted [odb::dbNet_create $block rehearsal_inverted_0]
set restored [odb::dbNet_create $block rehearsal_restored_0]
move_loads $first_net $restored
connect [spare inv_0] A $first_net
connect [spare inv_0] Y $inverted
connect [spare inv_1] A $inverted
connect [spare inv_1] Y $restored

# The NAND2 inverts with its other input on the tie-high, and the NOR2 inverts back with its other input
# left on the tie-low. A NOR2 input on the tie-high would hold its output at 0.
set tie_high [odb::dbNet_create $block ${prefix}high]
connect [spare tie_high] H $tie_high
set inverted [odb::dbNet_create $block rehearsal_inverted_1]
set restored [odb::dbNet_create $block rehearsal_restored_1]
move_loads $second_net $restored
connect [spare nand_0] A $second_net
connect [spare nand_0] B $tie_high
connect [spare nand_0] Y $inverted
connect [spare nor_0] A $inverted
if {[[[spare nor_0] findITerm B] getNet] ne $tie_low} {
  error "${prefix}nor_0/B is not on $prefix low"
}
connect [spare nor_0] Y $restored

# REGISTER TAKEOVER
# The spare takes the register's data and drives its output net, and each flip-flop keeps its own chain
# link: the register's link moves to the spare's old scan net, which the register now drives, and the
# spare's link joins the output net. The register's data goes to the tie-low.
lassign [split_loads $output] register_link
set spare_link [loads_of $scan]
connect $spare D $data
connect $register D $tie_low
connect $register QN $scan
connect $spare QN $output
foreach iterm $register_link {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $scan
}
foreach iterm $spare_link {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $output
}

# The spare takes the register's name, so that equivalence and the column check judge it, and the old
# register becomes a retired spare, which the spare check does not count. Names must be unique at every
# step, hence the passing name.
set retired_name spare_retired_0
foreach {inst name} [list $register rehearsal_passing $spare $register_name $register $retired_name] {
  if {![$inst rename $name]} {
    error "cannot rename [$inst getName] to $name"
  }
}
puts "renamed: [plain $register_name] is now the former [plain $spare_name], and the old register is $retired_name"

# The ties stay dont_touch, as every tie of the 1.2 layout has it.
foreach inst [list [spare tie_low] [spare tie_high]] {
  $inst setDoNotTouch 1
}
foreach net [list $tie_low $tie_high] {
  $net setDoNotTouch 1
}

# ROUTING IN METAL
# Only the changed nets lose their wires. The router keeps to M2 to M7, and the check below proves that no
# wire of the frozen metals moved.
proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
unroute [dict values $touched]
puts "change: [dict size $touched] nets to route: [join [lsort [lmap name [dict keys $touched] { plain $name }]] {, }]"
global_route -end_incremental -congestion_report_file $reports/6_rehearsal_congestion.rpt

# Each changed net starts from the access vias of the pins it has now.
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

detailed_route -output_drc $reports/6_rehearsal_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
if {[check_antennas -report_file $reports/6_rehearsal_antennas.txt] > 0} {
  repair_antennas $antenna_cell -jumper_only
  detailed_route -output_drc $reports/6_rehearsal_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  if {[set antennas [check_antennas -report_file $reports/6_rehearsal_antennas.txt]] > 0} {
    puts "antenna violations left: $antennas"
  }
}

# CHECKS
# The cells are compared by their database ids, since two of them changed names.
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
set fill_now 0
foreach inst [$block getInsts] {
  if {[regexp $physical_pattern [[$inst getMaster] getName]]} {
    incr fill_now
  }
}
puts "cells: [dict size $final_cells], none moved, resized, added or removed; taps and fill $fill_now as before, each in its place"

set final_wiring [wiring]
set rerouted {}
set start_nets [dict get $start_wiring nets]
dict for {name shapes} [dict get $final_wiring nets] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $shapes} {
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
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set lengths [lmap side [list $start_wiring $final_wiring] {
    expr {[dict exists [dict get $side lengths] $layer] ? [dict get $side lengths $layer] / double($dbu) : 0.0}
  }]
  set vias [lmap side [list $start_wiring $final_wiring] {
    expr {[dict exists [dict get $side vias] $layer] ? [dict get $side vias $layer] : 0}
  }]
  puts [format "%-5s  %14.3f  %13.3f  %9.3f  %14d  %13d" $layer {*}$lengths [expr {[lindex $lengths 1] - [lindex $lengths 0]}] {*}$vias]
}

# Shapes on the frozen metals are compared across all nets, since a net's name is no part of the mask. The
# only change allowed there is a V1 via that comes or goes on a pin of a changed net with its whole pad on
# the pin's own M1, which leaves the M1 mask as it was.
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
      set kind [expr {[dict exists $pin_vias "[[$pin getInst] getId] [[$pin getMTerm] getName]"] ? "moved on" : "new on open"}]
      dict lappend pads $kind "$words [pin_name $pin] ($item)"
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
  puts "  [llength $changes] on pins that were [expr {$kind eq "new on open" ? "open" : "routed before"}]: [join $changes {, }]"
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

# SCRATCH RESULTS
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical_cells $results/6_final.v

# SLACK AFTER THE CHANGE
read_extraction 6_final
report_scenes 6_final
puts "path                 setup SS before   after  hold FF before   after  through before, then after"
foreach {path pins after_pins} $paths {
  lassign [dict get $before $path] setup hold
  puts [format "%-19s  %15s  %6s  %14s  %6s  %s, then %s" $path $setup [scene_slack $after_pins SS max] \
    $hold [scene_slack $after_pins FF min] [join $pins] [join $after_pins]]
}
