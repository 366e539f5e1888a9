set checkpoint $env(RESULTS_DIR)/1_synth.v
source flow/load.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set tech_site [$lib findSite $site]
  }
}
set site_width [expr {double([$tech_site getWidth]) / $dbu}]
set row_height [expr {double([$tech_site getHeight]) / $dbu}]

# AREA WITH THE SCAN NETLIST
# Flip-flops count at the area of the scan cells that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix] && [dict exists $scan_twins $base]} {
    set master [$db findMaster [dict get $scan_twins $base]_$suffix]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $macros] != 8} {
  error "expected 8 correction macros, found [llength $macros]"
}

# CORE OUTLINE
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
  error "core $core_width x $core_height um is not a whole number of sites and rows"
}
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "core %.3f x %.3f um, %d rows; cells %.1f um2 with scan, macros %.1f um2" \
  $core_width $core_height $rows $cell_area $macro_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# Pair b holds bank b of both patterns and sits back to back in the middle of slot column b, flush with the
# north edge: pattern 0 on the west with its pins facing west (R0), pattern 1 mirrored with its pins facing east.
# The macro's origin lies on the grid of its pin layer, so its top is kept at or just below the core edge.
# Placement blockages cover the halo on the pin side and below, and the band beyond them is kept free by
# global placement alone.
set column_width [expr {$core_width / $slot_columns}]
set pin_pitch [expr {double([[[$db getTech] findLayer M4] getPitch]) / $dbu}]
set tap_clearance [expr {4 * $site_width}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  if {![regexp $macro_index_regexp [string map {\\ {}} $name] -> index]} {
    error "macro $name: no index in its name"
  }
  set pattern [expr {$index / $slot_columns}]
  set bank [expr {$index % $slot_columns}]
  set master [$inst getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set centre [expr {$core_lx + round(($bank + 0.5) * $column_width / $site_width) * $site_width}]
  set y [expr {floor(($core_uy - $macro_height) / $pin_pitch + 1e-6) * $pin_pitch}]
  if {$pattern == 0} {
    place_macro -macro_name $name -location [list [expr {$centre - $macro_width}] $y] -orientation R0
    set band_lx [expr {$centre - $macro_width - $macro_halo_x - $tap_clearance - $macro_buffer_band}]
  } else {
    place_macro -macro_name $name -location [list $centre $y] -orientation MY
    set band_lx [expr {$centre + $macro_width + $macro_halo_x + $tap_clearance}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set halo_lx [expr {$pattern == 0 ? $centre - $macro_width - $macro_halo_x : $centre + $macro_width}]
  create_blockage -region [list $halo_lx [expr {$y - $macro_halo_y}] [expr {$halo_lx + $macro_halo_x}] $core_uy]
  create_blockage -region [list [expr {$pattern == 0 ? $centre - $macro_width : $centre}] [expr {$y - $macro_halo_y}] \
    [expr {$pattern == 0 ? $centre : $centre + $macro_width}] $y]
  create_blockage -region [list $band_lx [expr {$y - $macro_halo_y}] \
    [expr {$band_lx + $macro_buffer_band}] $core_uy] -soft
}

# PINS
# The inverse-row stream and the correction port enter on the north edge, and the rebuilt-row stream leaves
# on the south edge, each bus over its slot column in bit order. The rest enter on the west edge.
proc bit_sorted {ports} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
    expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
  }}} $ports
}

proc place_edge_pins {names edge layer from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
  set offset [expr {double([$tech_layer getOffset]) / $dbu}]
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / [llength $names]}]
  # A pin runs along its layer's tracks, into the die from the edge.
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set size [list [expr {8 * $width}] $width]
  } else {
    set size [list $width [expr {8 * $width}]]
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

set all_ports [lmap bterm [$block getBTerms] { $bterm getName }]
set north_ports {}
set south_ports {}
set west_ports {}
foreach port $all_ports {
  if {[lsearch -exact $north_prefixes [regsub {_.*} $port _]] >= 0} {
    lappend north_ports $port
  } elseif {[lsearch -exact $south_prefixes [regsub {_.*} $port _]] >= 0} {
    lappend south_ports $port
  } elseif {[lsearch -exact {VDD VSS} $port] < 0} {
    lappend west_ports $port
  }
}

for {set column 0} {$column < $slot_columns} {incr column} {
  set column_lx [expr {$core_lx + $column * $column_width}]
  set north {}
  set south {}
  if {$column == 0} {
    set north [bit_sorted [lsearch -all -inline -regexp $north_ports {^(corr_|inv_valid|inv_ready)}]]
    set south [bit_sorted [lsearch -all -inline -not -glob $south_ports out_data*]]
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend north "inv_data\[[expr {32 * $column + $bit}]\]"
    lappend south "out_data\[[expr {32 * $column + $bit}]\]"
  }
  place_edge_pins $north north $pin_layer_vertical $column_lx [expr {$column_lx + $column_width}]
  place_edge_pins $south south $pin_layer_vertical $column_lx [expr {$column_lx + $column_width}]
}

set west_order {}
foreach prefix {cmd_ clk rst_n ring_clk ring_rst_n ring_in ring_out test_mode scan_en scan_in scan_out} {
  foreach port [bit_sorted [lsearch -all -inline -glob $west_ports $prefix*]] {
    if {[lsearch -exact $west_order $port] < 0} {
      lappend west_order $port
    }
  }
}
foreach port $west_ports {
  if {[lsearch -exact $west_order $port] < 0} {
    error "west port $port has no place in the west order"
  }
}
place_edge_pins [lreverse $west_order] west $pin_layer_horizontal $core_ly $core_uy

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# UTILIZATION
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_total [expr {$tap_total + $tap_area}]
  }
}
set utilization [expr {($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
puts [format "utilization with the scan netlist %.2f%% (cells %.1f, taps %.1f, macros %.1f um2)" \
  [expr {100 * $utilization}] $cell_area $tap_total $macro_area]
if {abs($utilization - $core_utilization) > 0.005} {
  error "utilization [format %.3f $utilization] has drifted from the target $core_utilization"
}

write_db $results/2_1_floorplan.odb
