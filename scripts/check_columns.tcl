source flow/settings.tcl
source flow/lane_columns.tcl

set def_file $env(COLUMNS_DEF)
if {![file readable $def_file]} {
  puts "FAIL columns: no DEF $def_file"
  exit 1
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]

# REGISTERS OF THE ASSIGNMENT
# Every kind must find registers and every lane of the design must have some, because a renamed register
# drops out of the assignment unseen and the lane count sets the column width.
set registers [column_registers]
set counts {}
set lanes {}
foreach entry $registers {
  lassign $entry inst kind column
  dict incr counts $kind
  if {$kind eq "lane"} {
    dict set lanes $column 1
  }
}
set faults {}
foreach kind [dict keys $column_kinds] {
  if {![dict exists $counts $kind]} {
    lappend faults "no $kind register in $def_file"
  }
}
set lane_numbers [lsort -integer [dict keys $lanes]]
set lanes_named {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> lane]} {
    dict set lanes_named $lane 1
  }
}
set lanes_named [lsort -integer [dict keys $lanes_named]]
if {$lane_numbers ne $lanes_named} {
  lappend faults "lanes with column registers: {$lane_numbers}, lanes in the design: {$lanes_named}"
}

# PLACES
set outside 0
foreach entry $registers {
  lassign $entry inst kind column count
  lassign [column_range $core_box $column $count] low high
  set cell [$inst getBBox]
  set left [expr {double([$cell xMin]) / $dbu}]
  set right [expr {double([$cell xMax]) / $dbu}]
  if {![$inst isPlaced]} {
    lappend faults "[string map {\\ {}} [$inst getName]] is not placed"
  } elseif {$left < $low - 1e-6 || $right > $high + 1e-6} {
    incr outside
    lappend faults [format "%s (%s, column %d of %d) spans %.3f to %.3f um, column %.3f to %.3f um" \
      [string map {\\ {}} [$inst getName]] $kind $column $count $left $right $low $high]
  }
}

set summary [join [lmap kind [dict keys $counts] { format "%d %s" [dict get $counts $kind] $kind }] ", "]
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] > 20} {
  puts "  ... [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
  puts "FAIL columns: $outside of [llength $registers] registers outside their columns ([file tail $def_file])"
  exit 1
}
puts "PASS columns: [llength $registers] registers in [llength $lane_numbers] lane and $slot_column_count slot\
  columns ($summary) inside their columns ([file tail $def_file])"
