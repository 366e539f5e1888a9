set checkpoint $env(RESULTS_DIR)/2_1_floorplan.odb
source flow/load.tcl

# SCAN FLIP-FLOPS
# Each flip-flop is rebuilt as its scan twin under the same name and on the same nets. The scan enable goes to
# the port now, and the scan inputs are stitched by location after the first placement.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [lrange [$block getInsts] 0 end] {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
    continue
  }
  if {[dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]_$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ([$master getName])"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[$master isSequential] && ![string match ICG* $base]} {
    lappend kept "[$inst getName] ([$master getName])"
  }
}
puts "scan flip-flops: $swapped"
puts "flip-flops left without scan: [llength $kept]"
foreach line $kept {
  puts "  $line"
}

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
