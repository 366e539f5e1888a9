# PORT TIMING
# One line a port: the worst setup and hold slack of the paths through it, the latest arrival at an output
# with the clock that launched it, and whether one of those paths passes a correction macro. A port without
# such a path gets "none".
proc number {value} {
  format %.2f $value
}

proc through_macro {end} {
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] && [get_property $cell ref_name] eq $::macro_master} {
      return 1
    }
  }
  return 0
}

proc write_port_timing {path {scenes {}}} {
  set options [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  set stream [open $path w]
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $clock_ports} {
      continue
    }
    set direction [get_property [get_ports $port] direction]
    set setup none
    set hold none
    set arrival none
    set clock none
    set macro 0
    foreach end [find_timing_paths -through [get_ports $port] -path_delay max -group_path_count 1 {*}$options] {
      set slack [get_property $end slack]
      if {$setup eq "none" || $slack < $setup} {
        set setup $slack
      }
      if {$direction eq "output" && ($arrival eq "none" || [get_property $end arrival] > $arrival)} {
        set arrival [get_property $end arrival]
        set clock [get_full_name [get_property $end startpoint_clock]]
      }
      set macro [expr {$macro || [through_macro $end]}]
    }
    foreach end [find_timing_paths -through [get_ports $port] -path_delay min -group_path_count 1 {*}$options] {
      set slack [get_property $end slack]
      if {$hold eq "none" || $slack < $hold} {
        set hold $slack
      }
      set macro [expr {$macro || [through_macro $end]}]
    }
    set values [lmap value [list $setup $hold $arrival] { expr {$value eq "none" ? "none" : [number $value]} }]
    puts $stream "port $port $direction [join $values] $clock $macro"
  }
  close $stream
}

# QUIET READING
# A warning or error while a view is read fails the read-back.
proc read_quietly {label script} {
  set capture [file join $::readback $label.[pid].log]
  log_begin $capture
  set failed [catch {uplevel 1 $script} message]
  log_end
  set stream [open $capture]
  set text [read $stream]
  close $stream
  file delete $capture
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $text]
  if {$failed || [llength $warnings]} {
    puts "FAIL readback $::readback_label: $label: $message [join $warnings {; }]"
    exit 1
  }
}
