source flow/settings.tcl
set timing_corners $repair_corners
set clock_tree_built 1
set checkpoint $env(ECO_START)
source flow/load.tcl
source flow/lane_columns.tcl
source flow/reports.tcl
add_mode shift $env(SHIFT_SDC)
source $env(ECO_PATCH)

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set reports $results/reports
file mkdir $reports
set prefix eco11_

# RELEASE 1.0 STATE
set start_instances [get_cells *]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# NETS OF THE PATCH
# A leaf of the patch is the output of a 1.0 register or an input port. Ports are taken after their input
# buffers, so that each keeps one load.
set leaf_nets {}
foreach leaf $patch_leaves {
  lassign $leaf net kind cell pin
  dict set leaf_nets $net [list $kind $cell $pin]
}
set touched {}

proc patch_net {name} {
  global block leaf_nets prefix touched
  if {[dict exists $leaf_nets $name]} {
    lassign [dict get $leaf_nets $name] kind cell pin
    if {$kind eq "kept"} {
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        error "register $cell of the patch is not in the 1.0 database"
      }
      set net [[$inst findITerm $pin] getNet]
      dict set touched [$net getName] $net
      return $net
    }
    if {$kind eq "port"} {
      set net [[$block findBTerm $name] getNet]
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"
          && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      dict set touched [$net getName] $net
      return $net
    }
    if {$kind ne "added"} {
      error "leaf $name of kind $kind is not handled"
    }
  }
  set net [$block findNet $prefix$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $prefix$name]
  }
  dict set touched [$net getName] $net
  return $net
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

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

# GATES OF THE CONES
set created {}
foreach gate $patch_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [master_of $master] $prefix$name]
  foreach {pin net} $pins {
    connect $inst $pin [patch_net $net]
  }
  lappend created $inst
}

# ADDED REGISTERS
# Each is the scan twin of the register that synthesis gave. It takes the clock leaf and scan enable of its
# sibling and enters the chain just ahead of it, so the chains keep their order by leaf and no hold buffer of
# a link is left without a load.
# A synchronizer's first stage must be followed in its chain by its own second stage. Where the sibling is
# such a second stage, the added register goes ahead of the pair instead.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc chain_predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return ""
}

proc clock_root {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

# A first stage takes its data, through at most one inverter or buffer, from a register of the other clock
# or from an asynchronous input, as the flow's own stitching finds it.
proc first_stage {inst} {
  global asynchronous_inputs
  set net [[$inst findITerm D] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq ""} {
    return [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] in $asynchronous_inputs}]
  }
  expr {[[$driver getMaster] isSequential]
        && [clock_root [[$driver findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}
}

proc feeds_data {from to} {
  set data [[$to findITerm D] getNet]
  set net [[$from findITerm QN] getNet]
  if {$net eq $data} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] eq $data} {
          return 1
        }
      }
    }
  }
  return 0
}

set twins [dict create {*}$scan_twins]
set added_registers {}
foreach entry $patch_added sibling_entry $patch_siblings {
  lassign $entry name master pins
  set sibling [$block findInst [lindex $sibling_entry 1]]
  set chain_next $sibling
  set predecessor [chain_predecessor $sibling]
  if {$predecessor ne "" && [first_stage $predecessor] && [feeds_data $predecessor $sibling]} {
    set chain_next $predecessor
  }
  set scan_master [dict get $twins [regsub {_ASAP7_75t_\w+$} $master {}]][regsub {^.*(_ASAP7_75t_\w+)$} $master {\1}]
  # The database keeps the netlist's escapes in flat names, as the 1.0 registers have them.
  set inst [odb::dbInst_create $block [master_of $scan_master] [string map {/ \\/ [ \\[ ] \\]} $name]]
  foreach {pin net} $pins {
    if {$pin ne "CLK"} {
      connect $inst $pin [patch_net $net]
    }
  }
  connect $inst CLK [[$sibling findITerm CLK] getNet]
  connect $inst SE [[$sibling findITerm SE] getNet]
  set link [[$chain_next findITerm SI] getNet]
  connect $inst SI $link
  connect $chain_next SI [[$inst findITerm QN] getNet]
  lappend created $inst
  lappend added_registers $inst
}

# CHANGED REGISTERS
# The register keeps its 1.0 input while the added register of its cone is 0 and takes the copied 1.1 cone
# while it is 1.
foreach entry $patch_changed {
  lassign $entry name pin net reached
  if {[llength $reached] != 1} {
    error "$name is reached by [llength $reached] added registers, and the select takes one"
  }
  set register [$block findInst $name]
  set old [[$register findITerm $pin] getNet]
  set select_low [[[$block findInst [lindex $reached 0]] findITerm QN] getNet]
  set inverter [odb::dbInst_create $block [master_of INVx1_ASAP7_75t_R] ${prefix}select_inverter]
  connect $inverter A $select_low
  set select_high [odb::dbNet_create $block ${prefix}select_high]
  connect $inverter Y $select_high
  set mux [odb::dbInst_create $block [master_of AO22x1_ASAP7_75t_R] ${prefix}select]
  connect $mux A1 $select_high
  connect $mux A2 [patch_net $net]
  connect $mux B1 $select_low
  connect $mux B2 $old
  set selected [odb::dbNet_create $block ${prefix}selected]
  connect $mux Y $selected
  connect $register $pin $selected
  lappend created $inverter $mux
}
puts "patch: [llength $created] cells created, [llength $added_registers] of them registers"

# PLACEMENT
# A new cell starts at the mean of the 1.0 cells that it connects to, or of its placed neighbours, and is
# then legalized into free sites with every 1.0 cell locked.
# Inputs count their driver and outputs their loads, so that a high-fanout leaf does not pull a gate away.
proc cell_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend neighbours [$other getInst]
      }
    }
  }
  return $neighbours
}

set position {}
foreach inst $created {
  set xs {}
  set ys {}
  foreach other [cell_neighbours $inst] {
    if {[dict exists $start_cells [$other getName]]} {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $created {
    set xs {}
    set ys {}
    foreach other [cell_neighbours $inst] {
      if {[dict exists $start_cells [$other getName]]} {
        lassign [$other getLocation] x y
      } elseif {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
# The lane flags start on their sibling's row, inside the lane's column.
foreach inst $added_registers sibling_entry $patch_siblings {
  dict set position $inst [[$block findInst [lindex $sibling_entry 1]] getLocation]
}
foreach inst $created {
  if {![dict exists $position $inst]} {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize_new
global_connect

# ROUTING OF THE PATCH
# Every net that gained or lost a pin loses its wires and is routed again.
proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
unroute [dict values $touched]
puts "patch: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/6_6_patch_congestion.rpt
detailed_route -output_drc $reports/6_6_patch_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# Every 1.0 cell keeps its master and place, so the repair may neither size nor remove one.
set_dont_touch $start_instances
read_extraction 6_6_patch_routed
report_scenes 6_6_patch_routed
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
  error "the ECO changed [llength $moved] cells of 1.0 and removed $removed, such as [lrange $moved 0 4]"
}
set missed [columns_missed $core_box]
if {[llength $missed]} {
  error "registers outside their columns after the ECO:\n[join $missed \n]"
}
puts "cells added: [expr {[$block getInsts] eq "" ? 0 : [llength [$block getInsts]] - [dict size $start_cells]}]"

set stream [open $results/eco_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $stream [string map {\\ {}} [$inst getName]]
  }
}
close $stream
write_db $results/6_6_eco.odb

# REPORTS
read_extraction 6_6_eco
report_scenes 6_6_eco
report_flavours 6_6_eco
report_design_area
