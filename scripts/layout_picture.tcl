source flow/lane_columns.tcl

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $::dbu}] }
}

set scene [open $env(PICTURE_SCENE) w]
puts $scene "die [microns [$block getDieArea]]"
set core_box [microns [$block getCoreArea]]

# BIT-SLICE COLUMNS
set column_of {}
set columns {}
foreach entry [column_registers] {
  lassign $entry inst kind column count
  dict set column_of $inst [list $kind $column]
  dict set columns "$kind $column $count" [column_range $core_box $column $count]
}
dict for {column range} $columns {
  puts $scene "column $column [format {%.3f %.3f} {*}$range]"
}

# CELLS ADDED BY AN ECO
# PICTURE_ADDED can name a file of instances, one a line, which are then drawn as a group of their own.
set added {}
if {[info exists env(PICTURE_ADDED)]} {
  set stream [open $env(PICTURE_ADDED)]
  foreach name [split [string trim [read $stream]] \n] {
    dict set added $name 1
  }
  close $stream
}

# CELLS BY GROUP
# Synthesis keeps names only on registers, clock gates and macros, so every other logic cell is written with
# the group "logic" and takes a unit from its neighbours when the picture is drawn.
set index_of {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    puts $scene "macro $name [microns [$inst getBBox]]"
    continue
  }
  if {[$master isFiller] || [$master isEndCap] || [string match *WELLTAP [$master getType]]} {
    continue
  }
  if {[dict exists $added $name]} {
    set group added
  } elseif {[regexp {^(clkbuf_|clock_macro_buffer)} $name]} {
    set group clock
  } elseif {[regexp {^(hold|rebuffer|load_slew|input|output)\d|^scan_enable_buffer} $name]} {
    set group buffer
  } elseif {[regexp {^(g_lane\[\d+\]|u_\w+)[./]} $name -> unit]} {
    set group $unit
  } else {
    set group logic
  }
  set column {}
  if {[dict exists $column_of $inst]} {
    set column [dict get $column_of $inst]
  }
  puts $scene "cell $group [microns [$inst getBBox]] $column"
  dict set index_of $inst $index
  incr index
}

# CONNECTIONS
# Supply, clock and wide fan-out nets (resets, scan enable) are left out, since they would join every unit.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $index_of $inst]} {
      lappend members [dict get $index_of $inst]
    }
  }
  if {[llength $members] > 1 && [llength $members] <= $env(PICTURE_FANOUT)} {
    puts $scene "net $members"
  }
}
close $scene
puts "cells written: $index"
