# TIMING BY SCENE
# The worst setup and hold slack of every path group in every scene, and the worst endpoints into a file.
proc report_scenes {stage} {
  set reports $::results/reports
  file mkdir $reports
  set ends $reports/${stage}_ends.txt
  file delete $ends
  foreach scene [concat $::timing_corners [lmap corner $::timing_corners { string cat shift_ $corner }]] {
    puts "scene $scene"
    report_checks -scenes $scene -path_delay max -format slack_only
    report_checks -scenes $scene -path_delay min -format slack_only
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end >> $ends
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end >> $ends
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# CELLS BY THRESHOLD
proc report_flavours {stage} {
  set flavours {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    incr total
  }
  set stream [open $::results/reports/${stage}_cells.txt w]
  puts $stream "standard cells $total"
  foreach flavour [lsort [dict keys $flavours]] {
    puts $stream [format "flavour %-3s %6d %5.1f%%" $flavour [dict get $flavours $flavour] \
      [expr {100.0 * [dict get $flavours $flavour] / $total}]]
  }
  close $stream
  puts "standard cells: $total ([join [lmap {flavour count} $flavours { set _ "$flavour $count" }] {, }])"
}

# CLOCK TREES BY CORNER
proc report_clocks {} {
  foreach corner $::timing_corners {
    puts "clock trees at $corner"
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner -setup
    report_clock_skew -scenes $corner -hold
  }
}

# EXTRACTED WIRES
# The routed wires are extracted once, and the file serves every scene of the session, shift mode included.
proc read_extraction {name} {
  set spef $::results/$name.spef
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
}
