# SPARE CLOCKS
# The placement of a 2.x release is made with every spare flip-flop on the clock that the 2.0 table gives it.
# The release's own table can move some of them to another clock, and the move is made here, on the placed
# database before the tree is built. A change of one spare's clock moves the placer's result by tens of um,
# so a table chosen on the placement holds only where the placement is made without it.
proc spare_plain {name} {
  string map {\\ {}} $name
}

set spare_clocks {}
set stream [open $env(SPARE_CLOCK_TABLE)]
foreach line [split [read $stream] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    dict set spare_clocks [lindex $line 0] [lrange $line 4 end]
  }
}
close $stream

set gate_outputs {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_outputs [spare_plain [$inst getName]] [[$inst findITerm GCLK] getNet]
  }
}

set spare_moves 0
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_dff_(\d+)$} [$inst getName] -> island index]} {
    continue
  }
  incr spare_count
  set island [scan $island %d]
  if {![dict exists $spare_clocks $island] || $index >= [llength [dict get $spare_clocks $island]]} {
    error "[$inst getName] has no clock in $env(SPARE_CLOCK_TABLE)"
  }
  set clock [lindex [dict get $spare_clocks $island] $index]
  set port [string range $clock 0 [string first / $clock]-1]
  set gate [string range $clock [string first / $clock]+1 end]
  if {$gate eq "ungated"} {
    set net [$block findNet $port]
  } elseif {[dict exists $gate_outputs $gate]} {
    set net [dict get $gate_outputs $gate]
  } else {
    error "[$inst getName]: no clock gate $gate"
  }
  if {$net eq "NULL"} {
    error "[$inst getName]: no net $port"
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  if {$old_net eq $net} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $net
  incr spare_moves
  puts "spare clock: [$inst getName] from [$old_net getName] to [$net getName] ($port/$gate)"
}
puts "spare clocks: $spare_moves of $spare_count spare flip-flops moved to the clocks of $env(SPARE_CLOCK_TABLE)"
