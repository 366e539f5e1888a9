source flow/settings.tcl

foreach name {SPARE_DB SPOIL SPOIL_DB} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Cells and nets of the layout carry dont_touch, which forbids any change of their pins, so it is lifted
# for the move.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [lmap item [list $inst $old $net] { expr {$item ne "NULL" && [$item isDoNotTouch]} }]
  foreach item [list $inst $old $net] {
    if {$item ne "NULL"} {
      $item setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach item [list $inst $old $net] flag $kept {
    if {$item ne "NULL"} {
      $item setDoNotTouch $flag
    }
  }
}

# Level of the tie that drives a net, or nothing for a signal.
proc tie_level {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} $master -> level]} {
      return [expr {$level eq "LO" ? "low" : "high"}]
    }
  }
  return ""
}

set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [plain [$inst getName]] -> island cell]} {
    dict set islands [scan $island %d] $cell $inst
  }
}
if {![dict size $islands]} {
  error "no spare cells in $env(SPARE_DB)"
}

proc island_centre {cells} {
  set boxes [lmap inst [dict values $cells] { $inst getBBox }]
  set lx [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]
}

switch $env(SPOIL) {
  island {
    # ISLAND REMOVED
    # The island taken is the one whose loss leaves a cell farthest from the next island. Its flip-flops are
    # cut out of their chains, so that only the missing island is at fault.
    set numbers [dict keys $islands]
    set centres [lmap island $numbers { island_centre [dict get $islands $island] }]
    set loss {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set skipped [expr {[$master isBlock] || [$master getType] ne "CORE"}]
      foreach pattern $physical_cells {
        incr skipped [string match $pattern [$master getName]]
      }
      if {$skipped || [string match spare_* [plain [$inst getName]]]} {
        continue
      }
      lassign [centre $inst] x y
      set first Inf
      set second Inf
      set nearest ""
      foreach point $centres island $numbers {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $first} {
          set second $first
          set first $distance
          set nearest $island
        } elseif {$distance < $second} {
          set second $distance
        }
      }
      if {![dict exists $loss $nearest] || [lindex [dict get $loss $nearest] 0] < $second} {
        dict set loss $nearest [list $second $inst]
      }
    }
    set victim [lindex [lsort -real -decreasing -stride 2 -index {1 0} $loss] 0]
    lassign [dict get $loss $victim] distance inst
    puts [format "removing island %d: %s is then %.2f um from the next island" $victim [plain [$inst getName]] \
      [expr {$distance / $dbu}]]

    set cells [dict get $islands $victim]
    foreach cell {dff_0 dff_1} {
      if {![dict exists $cells $cell]} {
        continue
      }
      set flop [dict get $cells $cell]
      set scan_in [[$flop findITerm SI] getNet]
      set scan_out [[$flop findITerm QN] getNet]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        continue
      }
      foreach iterm [$scan_out getITerms] {
        if {[$iterm getInst] ne $flop} {
          move_pin $iterm $scan_in
        }
      }
      foreach bterm [$scan_out getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
      }
    }
    set nets {}
    dict for {cell inst} $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          $net setDoNotTouch 0
          dict set nets $net 1
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach net [dict keys $nets] {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  load {
    # OUTPUT LOADED
    # An input of the functional cell nearest to the first unused inverter is moved onto that inverter's
    # output, as a metal fix would connect it. An inverter that a fix has used already drives a load.
    set spare ""
    foreach island [lsort -integer [dict keys $islands]] {
      foreach cell {inv_0 inv_1} {
        if {$spare eq "" && [dict exists $islands $island $cell]
            && [[[dict get $islands $island $cell] findITerm Y] getNet] eq "NULL"} {
          set spare [dict get $islands $island $cell]
          set spare_cell $cell
          set spare_island $island
        }
      }
    }
    if {$spare eq ""} {
      error "no inverter with an open output"
    }
    set island $spare_island
    lassign [centre $spare] sx sy
    set best Inf
    set load ""
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]
          || [string match spare_* [plain [$inst getName]]]} {
        continue
      }
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [centre $inst] x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance < $best} {
        set best $distance
        set load $iterm
      }
    }
    if {$load eq ""} {
      error "no functional cell with an input A"
    }
    set output [$spare findITerm Y]
    set net [odb::dbNet_create $block spare_${island}_${spare_cell}_y]
    move_pin $output $net
    puts [format "loading spare_%d_%s/Y with %s/A, %.2f um away" $island $spare_cell [plain [[$load getInst] getName]] \
      [expr {$best / $dbu}]]
    move_pin $load $net
  }
  clock {
    # FLIP-FLOP ON THE WRONG CLOCK
    # The lane flip-flop of the first island in the lane band, clear of the west strip and the output rows,
    # is moved onto the ungated leaf of the sequencer's strobe register.
    set strobe ""
    foreach inst [$block getInsts] {
      if {[regexp {^u_sequencer/strobe\$} [plain [$inst getName]]]} {
        set strobe $inst
      }
    }
    if {$strobe eq ""} {
      error "no strobe register of the sequencer"
    }
    set moved ""
    foreach island [lsort -integer [dict keys $islands]] {
      foreach cell {dff_0 dff_1} {
        if {$moved ne "" || ![dict exists $islands $island $cell]} {
          continue
        }
        set flop [dict get $islands $island $cell]
        lassign [island_centre [dict get $islands $island]] x y
        if {$x < 20 * $dbu || $y < 8 * $dbu || $y > 30 * $dbu} {
          continue
        }
        set net [[$flop findITerm CLK] getNet]
        while {[set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]] ne ""} {
          if {[string match ICG* [[$driver getMaster] getName]]} {
            if {[regexp {^g_lane\[\d+\]} [plain [$driver getName]]]} {
              set moved $flop
            }
            break
          }
          set net [[$driver findITerm A] getNet]
        }
      }
    }
    if {$moved eq ""} {
      error "no spare flip-flop on a lane gate"
    }
    puts "moving [plain [$moved getName]] onto the clock leaf of [plain [$strobe getName]]"
    move_pin [$moved findITerm CLK] [[$strobe findITerm CLK] getNet]
  }
  chain {
    # SPARE OFF ITS CHAIN
    # The first island's first flip-flop is taken out of its chain, and its successor takes the link.
    set island [lindex [lsort -integer [dict keys $islands]] 0]
    set flop [dict get $islands $island dff_0]
    set link [[$flop findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        move_pin $iterm $link
      }
    }
    puts "unstitching [plain [$flop getName]]"
    [$flop findITerm SI] disconnect
  }
  pair {
    # CLK PAIR SPLIT
    # The second flip-flop of every island with two flip-flops on the ungated clk moves two rows north.
    proc root_port {net} {
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          set bterm [lindex [$net getBTerms] 0]
          return [expr {$bterm eq "" ? "" : [$bterm getName]}]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
          return gated
        }
        set net [[$driver findITerm A] getNet]
      }
      return ""
    }
    set split 0
    dict for {island cells} $islands {
      if {![dict exists $cells dff_0] || ![dict exists $cells dff_1]} {
        continue
      }
      set first [dict get $cells dff_0]
      set second [dict get $cells dff_1]
      if {[root_port [[$first findITerm CLK] getNet]] ne "clk" || [root_port [[$second findITerm CLK] getNet]] ne "clk"} {
        continue
      }
      lassign [$second getLocation] x y
      set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
      $second setPlacementStatus PLACED
      $second setLocation $x [expr {$y + 2 * $row_height}]
      puts "moving [plain [$second getName]] two rows north, away from [plain [$first getName]]"
      incr split
    }
    if {!$split} {
      error "no island with two flip-flops on the ungated clk"
    }
  }
  gate {
    # FLIP-FLOP BEHIND A FAR GATE
    # The first spare flip-flop behind a gate other than a lane's, within the reach of a register of its gate,
    # has its clock pin moved onto a leaf of the gate whose registers lie farthest from it. Lane flip-flops are
    # left alone, so that the clocks item stays as it was.
    set limit [expr {[info exists env(SPARE_GATE_REACH)] && $env(SPARE_GATE_REACH) ne "" ? $env(SPARE_GATE_REACH) : 12.0}]
    set gate_of {}
    proc first_gate {net} {
      for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          return [plain [$driver getName]]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
          return ""
        }
        set net [[$driver findITerm A] getNet]
      }
      return ""
    }
    proc nearest {items x y} {
      set best [list Inf ""]
      foreach item $items {
        lassign $item inst px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < [lindex $best 0]} {
          set best [list $distance $inst]
        }
      }
      return $best
    }

    set registers {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_* [plain [$inst getName]]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      if {![dict exists $gate_of $net]} {
        dict set gate_of $net [first_gate $net]
      }
      if {[set gate [dict get $gate_of $net]] ne ""} {
        dict lappend registers $gate [list $inst {*}[centre $inst]]
      }
    }

    set moved ""
    foreach island [lsort -integer [dict keys $islands]] {
      foreach cell {dff_0 dff_1} {
        if {$moved ne "" || ![dict exists $islands $island $cell]} {
          continue
        }
        set flop [dict get $islands $island $cell]
        set gate [first_gate [[$flop findITerm CLK] getNet]]
        if {$gate eq "" || [string match g_lane* $gate] || ![dict exists $registers $gate]} {
          continue
        }
        lassign [centre $flop] x y
        if {[lindex [nearest [dict get $registers $gate] $x $y] 0] <= $limit * $dbu} {
          set moved $flop
          set own $gate
        }
      }
    }
    if {$moved eq ""} {
      error "no spare flip-flop behind a gate other than a lane's lies within $limit um of a register of its gate"
    }

    lassign [centre $moved] x y
    set far [list -1 "" ""]
    dict for {gate items} $registers {
      lassign [nearest $items $x $y] distance register
      if {$gate ne $own && $distance > [lindex $far 0]} {
        set far [list $distance $register $gate]
      }
    }
    lassign $far distance register gate
    set clock [$moved findITerm CLK]
    set leaf [[$register findITerm CLK] getNet]
    puts [format "moving %s/CLK from %s onto %s, a leaf of %s, whose nearest register %s lies %.2f um away" \
      [plain [$moved getName]] [plain [[$clock getNet] getName]] [plain [$leaf getName]] $gate \
      [plain [$register getName]] [expr {$distance / $dbu}]]
    move_pin $clock $leaf
  }
  controlling {
    # UNUSED INPUT ON ITS CONTROLLING TIE
    # The first used gate of the list with an unused input beside a used one has that input moved onto the tie
    # of its island that controls the gate, as a fix that forgot it would leave it.
    if {![info exists env(SPARE_USED)] || ![file readable $env(SPARE_USED)]} {
      error "no used list (SPARE_USED)"
    }
    set gates {}
    set stream [open $env(SPARE_USED)]
    foreach line [split [read $stream] \n] {
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] eq "spare" && [lindex $fields 3] eq "gate"} {
        lappend gates [lindex $fields 2]
      }
    }
    close $stream
    set found {}
    foreach inst [$block getInsts] {
      set name [plain [$inst getName]]
      if {$name in $gates} {
        dict set found $name $inst
      }
    }

    # Pin, its partner in the gate and the tie that controls the gate
    set controls {
      NAND2x1_ASAP7_75t_R {A B low B A low}
      NOR2x1_ASAP7_75t_R {A B high B A high}
      AOI22x1_ASAP7_75t_R {A1 A2 low A2 A1 low B1 B2 low B2 B1 low}
      OAI22x1_ASAP7_75t_R {A1 A2 high A2 A1 high B1 B2 high B2 B1 high}
    }
    set choice ""
    foreach name $gates {
      if {$choice ne "" || ![dict exists $found $name] || ![regexp {^spare_(\d+)_} $name -> island]} {
        continue
      }
      set inst [dict get $found $name]
      set master [[$inst getMaster] getName]
      if {![dict exists $controls $master]} {
        continue
      }
      foreach {pin partner level} [dict get $controls $master] {
        set current [tie_level [[$inst findITerm $pin] getNet]]
        if {$choice eq "" && $current ni [list "" $level] && [tie_level [[$inst findITerm $partner] getNet]] eq ""} {
          set choice [list $inst $pin $level [scan $island %d]]
        }
      }
    }
    if {$choice eq ""} {
      error "no used NAND2, NOR2, AOI22 or OAI22 in the list has an input on a tie beside a used one"
    }
    lassign $choice inst pin level island
    set tie [dict get $islands $island [expr {$level eq "low" ? "tie_low" : "tie_high"}]]
    set output [$tie findITerm [expr {$level eq "low" ? "L" : "H"}]]
    if {[$output getNet] eq "NULL"} {
      move_pin $output [odb::dbNet_create $block spare_${island}_high]
    }
    set iterm [$inst findITerm $pin]
    puts "moving [plain [$inst getName]]/$pin from [plain [[$iterm getNet] getName]] onto\
      [plain [[$output getNet] getName]], the tie-$level that controls it"
    move_pin $iterm [$output getNet]
  }
  default {
    error "SPOIL must be island, load, clock, chain, pair, gate or controlling, not $env(SPOIL)"
  }
}

file mkdir [file dirname $env(SPOIL_DB)]
write_db $env(SPOIL_DB)
