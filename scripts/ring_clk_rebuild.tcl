set checkpoint $env(REBUILD_CHECKPOINT)
source flow/load.tcl

# REGISTERS TAKEN OFF THE CLOCK
# Each register that matches a pattern of REBUILD_DROP comes off its clock net before the tree is built, so
# that the builder sees the other sinks alone. Nothing is written back.
set dropped 0
foreach pattern [expr {[info exists env(REBUILD_DROP)] ? $env(REBUILD_DROP) : ""}] {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "ring_clk"} {
      $iterm disconnect
      incr dropped
    }
  }
}
puts "registers taken off ring_clk: $dropped"

# TREES
# As flow/cts.tcl builds them, with the macros off the clock. REBUILD_NETS names the nets to build on, in
# place of both clocks.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew {*}[expr {[info exists env(REBUILD_NETS)] ? "-clk_nets $env(REBUILD_NETS)" : ""}]

# RING CLOCK BUFFERS
set dbu [$block getDbUnitsPerMicron]
set lines {}
foreach inst [$block getInsts] {
  if {![string match clkbuf*ring_clk* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%-26s %-22s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts [join [lsort $lines] \n]
