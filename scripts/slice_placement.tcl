# FLOW DATA
# The flow's own column procedures are read into a namespace of their own when the script lies in the
# repository, so that a run on the block can compare its results with theirs. Sourced before the globals below,
# its variables stay in that namespace.
set flow_columns [file join [file dirname [file dirname [file normalize [info script]]]] flow lane_columns.tcl]
if {[file readable $flow_columns]} {
  namespace eval flow [list source $flow_columns]
}

# SLICE GEOMETRY
# Outline and core of trogon_psw in its own frame, in microns, and its column counts.
set slice_outline {315.36 80.46}
set slice_core {1.08 1.08 314.28 79.38}
set slice_lanes 5
set slice_slot_columns 4
set column_margin 1.08

# COLUMN ASSIGNMENT
# Each kind of register is found by a pattern on its name below the copy's prefix, with the bit in the name
# ($_DFF tags left out). Its column is an expression of the pattern's captures (m1, m2, ..), counted in lane or
# slot columns. These must be the patterns of flow/lane_columns.tcl, which the run on the block compares.
set column_kinds {
  lane {
    pattern {^g_lane\[(\d+)\]\.u_lane/(\w+)(?:\[(\d+)\])?$}
    columns lane
    column {$m1}
  }
  row_buffer {
    pattern {^u_row_buffer/g_slot\[(\d+)\]\.g_beat\[(\d+)\]\.row_slot\[(\d+)\]$}
    columns slot
    column {$m3 / 32}
  }
  output {
    pattern {^u_packer/(out_data_q|skid_data)\[(\d+)\]$}
    columns slot
    column {$m2 / 32}
  }
}

# INPUTS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL slice placement: $message"
  exit 1
}

set design_file [setting SLICE_DESIGN]
set output_file [setting SLICE_OUTPUT]
set copies [setting SLICE_COPIES [list [list [setting SLICE_PREFIX] {*}[setting SLICE_ORIGIN {0 0}] \
  [setting SLICE_ORIENT R0]]]]
set orient_names {R0 R0 N R0 MY MY FN MY MX MX FS MX R180 R180 S R180}
foreach copy $copies {
  lassign $copy prefix x y orient
  if {[llength $copy] != 4 || ![string is double -strict $x] || ![string is double -strict $y] ||
      ![dict exists $orient_names $orient]} {
    fail "copy {$copy} is not {prefix x y orientation} with orientation R0, MX, MY or R180"
  }
}

# DESIGN
if {![file readable $design_file]} {
  fail "no design '$design_file'"
}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  set lefs [setting SLICE_LEFS [concat [setting TECH_LEF] [setting SC_LEFS] [setting MACRO_LEFS]]]
  if {![llength $lefs]} {
    fail "no LEF files to read $design_file with"
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# FRAMES
# Column c of n is an nth of the block's core width, counted from the west core edge of the block's own
# frame. A copy mirrored east to west (MY, R180) turns the columns and the bit order around at the top.
proc block_column {column count} {
  lassign $::slice_core lx ly ux uy
  set width [expr {($ux - $lx) / $count}]
  list [dbu [expr {$lx + $column * $width}]] [dbu [expr {$lx + ($column + 1) * $width}]]
}

proc top_range {range origin size mirrored} {
  lassign $range low high
  if {$mirrored} {
    return [list [expr {$origin + $size - $high}] [expr {$origin + $size - $low}]]
  }
  list [expr {$origin + $low}] [expr {$origin + $high}]
}

proc column_count {kind} {
  expr {[dict get $::column_kinds $kind columns] eq "lane" ? $::slice_lanes : $::slice_slot_columns}
}

# REGISTERS BY COPY
# One pass over the instances finds the registers of every copy, each pattern taking any prefix in front.
# Returns a dict from prefix to a list of {instance kind column}.
proc slice_registers {prefixes} {
  set found [dict create]
  foreach prefix $prefixes {
    dict set found $prefix {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    dict for {kind rule} $::column_kinds {
      set captures [regexp -inline "^(.*?)[string range [dict get $rule pattern] 1 end]" $name]
      if {![llength $captures] || ![dict exists $found [lindex $captures 1]]} {
        continue
      }
      foreach value [lrange $captures 2 end] index {1 2 3 4 5 6} {
        set m$index $value
      }
      dict lappend found [lindex $captures 1] [list $inst $kind [expr [dict get $rule column]]]
      break
    }
  }
  return $found
}

lassign [lmap value $slice_outline {dbu $value}] outline_width outline_height

# REGISTERS OF EACH COPY
# Every entry is {instance kind column count low high}, with the column's x range at the top in database units.
set faults {}
set copy_registers {}
set copy_outlines {}
set prefixes {}
foreach copy $copies {
  set prefix [lindex $copy 0]
  if {$prefix ne "" && ![string match */ $prefix]} {
    set prefix $prefix/
  }
  lappend prefixes $prefix
}
if {[llength [lsort -unique $prefixes]] != [llength $prefixes]} {
  fail "copies share a prefix: $prefixes"
}
set registers_found [slice_registers $prefixes]
foreach copy $copies prefix $prefixes {
  lassign [lrange $copy 1 end] x y orient
  set orient [dict get $orient_names $orient]
  set flip_x [expr {$orient in {MY R180}}]
  set x [dbu $x]
  set y [dbu $y]
  dict set copy_outlines $prefix [list $x $y [expr {$x + $outline_width}] [expr {$y + $outline_height}]]

  set entries {}
  set counts {}
  set lanes {}
  foreach entry [dict get $registers_found $prefix] {
    lassign $entry inst kind column
    set count [column_count $kind]
    lassign [top_range [block_column $column $count] $x $outline_width $flip_x] low high
    lappend entries [list $inst $kind $column $count $low $high]
    dict incr counts $kind
    if {$kind eq "lane"} {
      dict set lanes $column 1
    }
  }
  dict set copy_registers $prefix $entries

  # Every kind and every lane must be found, because a renamed register drops out unseen.
  set label [expr {$prefix eq "" ? "block" : $prefix}]
  foreach kind [dict keys $column_kinds] {
    if {![dict exists $counts $kind]} {
      lappend faults "$label: no $kind register"
    }
  }
  set lane_numbers [lsort -integer [dict keys $lanes]]
  set expected {}
  for {set lane 0} {$lane < $slice_lanes} {incr lane} {
    lappend expected $lane
  }
  if {$lane_numbers ne $expected} {
    lappend faults "$label: lanes with column registers {$lane_numbers}, expected {$expected}"
  }
}

# CHECK
proc outside {entry} {
  lassign $entry inst kind column count low high
  set box [$inst getBBox]
  expr {[$box xMin] < $low || [$box xMax] > $high}
}

proc outside_outline {inst outline} {
  lassign $outline lx ly ux uy
  set box [$inst getBBox]
  expr {[$box xMin] < $lx || [$box yMin] < $ly || [$box xMax] > $ux || [$box yMax] > $uy}
}

# PLACEMENT
# With an output named, every movable register outside its column is moved the least distance that puts it
# a margin inside, and the design is legalized. The legalizer tends to push a register out of a crowded
# column edge again, so each pass doubles the margin.
set placed {}
if {$output_file ne ""} {
  for {set pass 0} {$pass < 5} {incr pass} {
    set margin [dbu [expr {$column_margin * (1 << $pass)}]]
    set moved 0
    dict for {prefix entries} $copy_registers {
      foreach entry $entries {
        lassign $entry inst kind column count low high
        if {![outside $entry] || [$inst isFixed] || ![$inst isPlaced]} {
          continue
        }
        set box [$inst getBBox]
        set left [expr {min(max([$box xMin], $low + $margin), $high - $margin - [$box getDX])}]
        lassign [$inst getLocation] location_x location_y
        $inst setLocation [expr {$location_x + $left - [$box xMin]}] $location_y
        dict set placed $inst 1
        incr moved
      }
    }
    if {!$moved} {
      break
    }
    puts "pass $pass: $moved registers moved into their columns"
    if {[catch {detailed_placement} message]} {
      lappend faults "legalization failed: $message"
      break
    }
  }
}

set column_ranges {}
set column_counts {}
set kind_counts {}
set column_placed {}
set column_outside {}
set outside_count 0
set register_count 0
dict for {prefix entries} $copy_registers {
  set outline [dict get $copy_outlines $prefix]
  foreach entry $entries {
    lassign $entry inst kind column count low high
    set key [list $prefix [dict get $column_kinds $kind columns] $column]
    dict set column_ranges $key [list $count $low $high]
    dict incr column_counts $key
    dict incr kind_counts [list {*}$key $kind]
    dict incr column_placed $key [dict exists $placed $inst]
    dict incr column_outside $key 0
    incr register_count
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    } elseif {[outside $entry]} {
      lappend faults [format "%s (%s, column %d of %d) spans %s to %s um, column %s to %s um" $name $kind \
        $column $count [um [$box xMin]] [um [$box xMax]] [um $low] [um $high]]
    } else {
      if {[outside_outline $inst $outline]} {
        lappend faults [format "%s at %s %s um lies outside the outline of its copy, %s" $name [um [$box xMin]] \
          [um [$box yMin]] [join [lmap value $outline {um $value}]]]
      }
      continue
    }
    dict incr column_outside $key
    incr outside_count
  }
}

# AGREEMENT WITH THE FLOW
# On the block itself the patterns, the columns and the verdicts must be exactly those of
# flow/lane_columns.tcl. Its procedures read their data from globals, so the flow's data is put in place of
# this script's while they run.
foreach copy $copies prefix $prefixes {
  lassign [lrange $copy 1 end] x y orient
  if {$prefix ne "" || $x != 0 || $y != 0 || [dict get $orient_names $orient] ne "R0"} {
    continue
  }
  if {![namespace exists flow]} {
    puts "geometry not compared: no $flow_columns"
    continue
  }
  set differences {}
  if {[lsort [dict keys $flow::column_kinds]] ne [lsort [dict keys $column_kinds]]} {
    lappend differences "kinds [dict keys $flow::column_kinds]"
  } else {
    dict for {kind rule} $column_kinds {
      foreach field {pattern columns column} {
        if {[dict get $flow::column_kinds $kind $field] ne [dict get $rule $field]} {
          lappend differences "$kind $field [dict get $flow::column_kinds $kind $field]"
        }
      }
    }
  }
  if {$flow::slot_column_count != $slice_slot_columns} {
    lappend differences "$flow::slot_column_count slot columns"
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
  if {[list [$die dx] [$die dy]] ne [list $outline_width $outline_height]} {
    lappend differences "outline [um [$die dx]] x [um [$die dy]] um"
  }
  if {[lmap value $core_box {dbu $value}] ne [lmap value $slice_core {dbu $value}]} {
    lappend differences "core [lmap value $core_box {format %.3f $value}] um"
  }
  foreach count [list $slice_lanes $slice_slot_columns] {
    for {set column 0} {$column < $count} {incr column} {
      set flow_range [lmap value [flow::column_range $core_box $column $count] {dbu $value}]
      if {$flow_range ne [block_column $column $count]} {
        lappend differences "column $column of $count at [um [lindex $flow_range 0]] to [um [lindex $flow_range 1]] um"
      }
    }
  }

  set own_kinds $column_kinds
  set column_kinds $flow::column_kinds
  set slot_column_count $flow::slot_column_count
  set flow_missed [lsort [flow::columns_missed $core_box]]
  set flow_count [llength [flow::column_registers]]
  set column_kinds $own_kinds
  set own_missed {}
  foreach entry [dict get $copy_registers ""] {
    if {[outside $entry]} {
      lappend own_missed [[lindex $entry 0] getName]
    }
  }
  set own_missed [lsort $own_missed]
  set own_count [llength [dict get $copy_registers ""]]
  if {$flow_count != $own_count} {
    lappend differences "$flow_count registers in the flow's columns, $own_count here"
  }
  if {$flow_missed ne $own_missed} {
    lappend differences "[llength $flow_missed] registers outside by the flow, [llength $own_missed] here"
  }

  if {[llength $differences]} {
    foreach difference $differences {
      lappend faults "geometry differs from flow/lane_columns.tcl: $difference"
    }
  } else {
    puts "geometry agrees with flow/lane_columns.tcl: core [lmap value $slice_core {format %.3f $value}] um,\
      $slice_lanes lane and $slice_slot_columns slot columns, $own_count registers judged alike"
  }
}

# REPORT
foreach prefix $prefixes {
  foreach type {lane slot} {
    for {set column 0} {$column < [expr {$type eq "lane" ? $slice_lanes : $slice_slot_columns}]} {incr column} {
      set key [list $prefix $type $column]
      if {![dict exists $column_counts $key]} {
        continue
      }
      lassign [dict get $column_ranges $key] count low high
      set kinds {}
      dict for {kind_key number} $kind_counts {
        if {[lrange $kind_key 0 2] eq $key} {
          lappend kinds "[lindex $kind_key 3] $number"
        }
      }
      puts [format "%s %s column %d of %d, x %s to %s um: %d registers (%s), %d placed, %d outside" \
        [expr {$prefix eq "" ? "block" : $prefix}] $type $column $count [um $low] [um $high] \
        [dict get $column_counts $key] [join $kinds ", "] [dict get $column_placed $key] \
        [dict get $column_outside $key]]
    }
  }
}
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] > 20} {
  puts "  ... [expr {[llength $faults] - 20}] more"
}

if {$output_file ne "" && ![llength $faults]} {
  if {[file extension $output_file] eq ".odb"} {
    write_db $output_file
  } else {
    write_def $output_file
  }
  puts "placement written to $output_file"
}

set copy_word [expr {[llength $copies] == 1 ? "copy" : "copies"}]
set source [file tail $design_file]
if {[llength $faults]} {
  set other [expr {[llength $faults] - $outside_count}]
  puts "FAIL slice placement: $outside_count of $register_count registers outside their columns[expr {$other ?
    ", $other other faults" : ""}] ($source)"
  exit 1
}
puts "PASS slice placement: $register_count registers of [llength $copies] $copy_word inside their columns,\
  [dict size $placed] placed ($source)"
