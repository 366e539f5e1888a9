source flow/settings.tcl

proc fail {message} {
  puts "FAIL spare list: $message"
  exit 1
}

foreach name {SPARE_DB SPARE_LIST} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $env(SPARE_DB)]} {
  fail "no database $env(SPARE_DB)"
}
read_db $env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc plain {name} {
  string map {\\ {}} $name
}

# USED SPARES
# The spares that a metal-only fix used are left out of the list, found by their spare name or their name now.
set used_file [expr {[info exists env(SPARE_USED)] ? $env(SPARE_USED) : ""}]
set used {}
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    fail "no used list $used_file (SPARE_USED)"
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
      continue
    }
    if {$kind ne "spare" || [llength $fields] != 4 || $use ni {gate tie register}} {
      fail "line $number of $used_file is no spare or net record: [string trim $line]"
    }
    dict set used $spare 1
    dict set used $now 1
  }
  close $stream
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK SOURCE
# {port gate} of a clock net, traced through buffers, inverters and clock gates, as the spare check does.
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
  list none $gate
}

# SCAN CHAINS
# Position 1 is the flip-flop next to the chain's scan input.
proc next_in_chain {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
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
  return ""
}

set chain_of {}
for {set chain 0} {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$bterm getNet]
  set position 0
  while {$net ne "NULL" && [set inst [next_in_chain $net]] ne "" && ![dict exists $chain_of $inst]} {
    dict set chain_of $inst [list $chain [incr position]]
    set net [[$inst findITerm QN] getNet]
  }
}

# COLUMNS
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]} [plain [$inst getName]] -> lane]} {
    dict set lanes $lane 1
  }
}
set lane_count [dict size $lanes]
if {!$lane_count} {
  fail "no lane (g_lane\[N\]) in the design"
}

proc column_of {x count} {
  global core
  set width [expr {double([$core dx]) / $count}]
  expr {min($count - 1, max(0, int(($x - [$core xMin]) / $width)))}
}

# SPARE CELLS
set cell_order {inv_0 inv_1 buf_0 buf_1 nand_0 nand_1 nor_0 nor_1 aoi oai xor hold dff_0 dff_1 tie_low tie_high}
set spares {}
set left_out 0
foreach inst [$block getInsts] {
  if {[dict exists $used [plain [$inst getName]]]} {
    incr left_out
    continue
  }
  if {[regexp {^spare_(\d+)_(\w+)$} [plain [$inst getName]] -> island cell]} {
    set rank [lsearch -exact $cell_order $cell]
    lappend spares [list [scan $island %d] [expr {$rank < 0 ? [llength $cell_order] : $rank}] $cell $inst]
  }
}
if {![llength $spares]} {
  fail "no spare cells (spare_<island>_<cell>) in $env(SPARE_DB)"
}

set rows [list {instance master island x y tie_net clock gate leaf chain position lane_column slot_column}]
set islands {}
set flop_count 0
foreach spare [lsort -integer -index 0 [lsort -integer -index 1 $spares]] {
  lassign $spare island rank cell inst
  dict set islands $island 1
  set box [$inst getBBox]
  set x [format %.3f [expr {double([$box xMin]) / $dbu}]]
  set y [format %.3f [expr {double([$box yMin]) / $dbu}]]

  # The tie net of a logic spare or flip-flop is the net on its inputs, and that of a tie cell the net it drives.
  set tie_nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[string match tie_* $cell] ? [$iterm isOutputSignal] :
        ([$iterm isInputSignal] && ($pin eq "D" || ![string match dff_* $cell]))} {
      lappend tie_nets [expr {$net eq "NULL" ? "open" : [plain [$net getName]]}]
    }
  }
  set tie_net [join [lsort -unique $tie_nets] ,]
  if {$tie_net eq ""} {
    set tie_net -
  }

  set flop_fields {- - - - - - -}
  if {[string match dff_* $cell]} {
    incr flop_count
    set leaf [[$inst findITerm CLK] getNet]
    lassign [expr {$leaf eq "NULL" ? {none ungated} : [clock_source $leaf]}] clock gate
    lassign [expr {[dict exists $chain_of $inst] ? [dict get $chain_of $inst] : {none -}}] chain position
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set flop_fields [list $clock $gate [expr {$leaf eq "NULL" ? "open" : [plain [$leaf getName]]}] $chain $position \
      [column_of $centre $lane_count] [column_of $centre $slot_columns]]
  }
  lappend rows [list [plain [$inst getName]] [[$inst getMaster] getName] $island $x $y $tie_net {*}$flop_fields]
}

# TABLE
set widths [lrepeat [llength [lindex $rows 0]] 0]
foreach row $rows {
  set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
}
file mkdir [file dirname $env(SPARE_LIST)]
set stream [open $env(SPARE_LIST) w]
foreach row $rows {
  puts $stream [string trimright [join [lmap width $widths field $row { format %-*s $width $field }] "  "]]
}
close $stream
set used_text [expr {$used_file eq "" ? "," : ", $left_out used spares left out,"}]
puts "spare list: [expr {[llength $rows] - 1}] cells of [dict size $islands] islands, $flop_count flip-flops$used_text\
  in $env(SPARE_LIST)"
