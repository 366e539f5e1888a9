# COLUMN ASSIGNMENT
# Each kind of register is found by a pattern on its name, with the bit in the name ($_DFF tags left out).
# Its column is an expression of the pattern's captures (m1, m2, ..), counted in lane columns (the core width
# split among the lanes) or slot columns (a quarter each). Within its column a register's bits lie in order from
# west to east.
set column_kinds {
  lane {
    pattern {^g_lane\[(\d+)\]\.u_lane/(\w+)(?:\[(\d+)\])?$}
    columns lane
    column {$m1}
    vector {$m1/$m2}
    bit {$m3}
  }
  row_buffer {
    pattern {^u_row_buffer/g_slot\[(\d+)\]\.g_beat\[(\d+)\]\.row_slot\[(\d+)\]$}
    columns slot
    column {$m3 / 32}
    vector {$m1/$m2/[expr {$m3 / 32}]}
    bit {$m3 % 32}
  }
  output {
    pattern {^u_packer/(out_data_q|skid_data)\[(\d+)\]$}
    columns slot
    column {$m2 / 32}
    vector {$m1/[expr {$m2 / 32}]}
    bit {$m2 % 32}
  }
}
set slot_column_count 4

# REGISTERS BY COLUMN
# Returns {instance kind column count vector bit} for every register of the assignment; prefix is the path of
# the slice at a higher level.
proc column_registers {{prefix ""}} {
  global column_kinds slot_column_count
  set found {}
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    if {$prefix ne ""} {
      if {[string first $prefix/ $name] != 0} {
        continue
      }
      set name [string range $name [string length $prefix/] end]
    }
    dict for {kind rule} $column_kinds {
      set captures [regexp -inline [dict get $rule pattern] $name]
      if {![llength $captures]} {
        continue
      }
      foreach value [lrange $captures 1 end] index {1 2 3 4 5 6} {
        set m$index $value
      }
      set column [expr [dict get $rule column]]
      set bit [subst [dict get $rule bit]]
      if {$bit ne ""} {
        set bit [expr $bit]
      }
      lappend found [list $inst $kind $column [dict get $rule columns] [subst [dict get $rule vector]] $bit]
      if {[dict get $rule columns] eq "lane"} {
        dict set lanes $column 1
      }
      break
    }
  }
  set lane_count [dict size $lanes]
  lmap entry $found {
    lset entry 3 [expr {[lindex $entry 3] eq "lane" ? $lane_count : $slot_column_count}]
    set entry
  }
}

# COLUMN BOUNDS
# The x range of column c of n over the box {lx ly ux uy}, in microns.
proc column_range {box column count} {
  lassign $box lx ly ux uy
  set width [expr {($ux - $lx) / $count}]
  list [expr {$lx + $column * $width}] [expr {$lx + ($column + 1) * $width}]
}

# PLACEMENT IN COLUMNS
# The registers of one column keep the arrangement that placement gave them: their spread is moved, and
# narrowed where it is wider, into the column. Each vector is then laid out as one row of its bits in order
# from west to east, at a pitch of a few sites, centred where its bits lay on average and kept a margin
# inside the column. The row is moved clear of macros and their halos.
proc place_in_columns {box margin halo status {prefix ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [column_registers $prefix]
  lassign $box lx ly ux uy
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro [$inst getBBox]
      lappend keepouts [list [expr {double([$macro xMin]) / $dbu - $halo}] [expr {double([$macro yMin]) / $dbu - $halo}] \
        [expr {double([$macro xMax]) / $dbu + $halo}] [expr {double([$macro yMax]) / $dbu + $halo}]]
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set bit_pitch [expr {28 * $site_width}]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }

  # spread of each column's registers as placed
  set spread {}
  foreach entry $registers {
    lassign $entry inst kind column count
    set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    set key $count/$column
    if {[dict exists $spread $key]} {
      lassign [dict get $spread $key] low high
      dict set spread $key [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set spread $key [list $x $x]
    }
  }

  # vectors with their bits and mean places after the move into the column
  set vectors {}
  foreach entry $registers {
    lassign $entry inst kind column count vector bit
    lassign [column_range $box $column $count] column_lx column_ux
    lassign [dict get $spread $count/$column] low high
    set room [expr {$column_ux - $column_lx - 2 * $margin}]
    set scale [expr {$high - $low > $room ? $room / ($high - $low) : 1.0}]
    lassign [$inst getLocation] x y
    set x [expr {($column_lx + $column_ux) / 2 + (double($x) / $dbu - ($low + $high) / 2) * $scale}]
    dict lappend vectors $kind/$vector [list $inst [expr {$bit eq "" ? 0 : $bit}] $x [expr {double($y) / $dbu}] \
      $column_lx $column_ux]
  }

  dict for {vector members} $vectors {
    set count [llength $members]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]] / $count}]
    lassign [lindex $members 0] inst bit x y column_lx column_ux
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set room [expr {$column_ux - $column_lx - 2 * $margin - $width}]
    set pitch [expr {$count > 1 ? min($bit_pitch, $room / ($count - 1)) : 0}]
    set first [expr {$mean_x - ($count - 1) * $pitch / 2}]
    set first [expr {min(max($first, $column_lx + $margin), $column_ux - $margin - $width - ($count - 1) * $pitch)}]
    set index 0
    foreach member [lsort -integer -index 1 $members] {
      set inst [lindex $member 0]
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      set x [expr {$first + $index * $pitch}]
      set y [expr {min(max($mean_y, $ly), $uy - $height)}]
      foreach keepout $keepouts {
        lassign $keepout klx kly kux kuy
        if {$x + $width > $klx && $x < $kux && $y + $height > $kly && $y < $kuy} {
          set y [expr {$kly - $height}]
        }
      }
      set x [expr {$lx + round(($x - $lx) / $site_width) * $site_width}]
      set y [expr {round(($ly + floor(($y - $ly) / $row_height) * $row_height) * $dbu)}]
      $inst setOrient [expr {[dict exists $row_orient $y] ? [dict get $row_orient $y] : "R0"}]
      $inst setLocation [expr {round($x * $dbu)}] $y
      $inst setPlacementStatus $status
      incr index
    }
  }
  return [llength $registers]
}

# PULL INTO COLUMNS
# Moves each named register the least distance that puts it a margin inside its column.
proc pull_into_columns {box margin names {prefix ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry [column_registers $prefix] {
    lassign $entry inst kind column count vector bit
    if {[$inst getName] ni $names} {
      continue
    }
    lassign [column_range $box $column $count] column_lx column_ux
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    lassign [$inst getLocation] x y
    set x [expr {min(max(double($x) / $dbu, $column_lx + $margin), $column_ux - $margin - $width)}]
    $inst setLocation [expr {round($x * $dbu)}] $y
  }
}

# LEGALIZATION IN COLUMNS
# A register that the legalizer pushed over a column edge is pulled back inside and legalized again, each
# time with twice the margin, since the legalizer tends to push it out of a crowded edge once more.
proc legalize_in_columns {box margin {prefix ""}} {
  for {set pass 0} {$pass < 5} {incr pass} {
    set missed [columns_missed $box $prefix]
    if {![llength $missed]} {
      return
    }
    puts "registers outside their columns: [llength $missed]"
    pull_into_columns $box [expr {$margin * (1 << $pass)}] $missed $prefix
    detailed_placement
  }
  set missed [columns_missed $box $prefix]
  if {[llength $missed]} {
    error "registers outside their columns:\n[join $missed \n]"
  }
}

# COLUMN CHECK
# Returns the registers that do not lie wholly inside their column.
proc columns_missed {box {prefix ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set missed {}
  foreach entry [column_registers $prefix] {
    lassign $entry inst kind column count vector bit
    lassign [column_range $box $column $count] column_lx column_ux
    set cell [$inst getBBox]
    if {[$cell xMin] < round($column_lx * $dbu) || [$cell xMax] > round($column_ux * $dbu)} {
      lappend missed [$inst getName]
    }
  }
  return $missed
}
