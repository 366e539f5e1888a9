source flow/settings.tcl

# LIBRARIES
# A stage that names timing_corners before this file reads each corner's libraries under that corner.
proc corner_library_files {corner} {
  concat $::env([dict get $::corner_libraries $corner]) $::env(MACRO_LIB_FILES)
}
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [corner_library_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $env(SLOW_LIB_FILES) $env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# DESIGN
if {[file extension $checkpoint] eq ".v"} {
  read_lef $env(TECH_LEF)
  foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $checkpoint
  link_design $design
} else {
  read_db $checkpoint
}
set block [ord::get_db_block]

# CONSTRAINTS
# A warning while the constraints are read (a name that matches nothing, a command that failed) stops the stage.
proc read_constraints {sdc} {
  set capture [file join $::results logs [file tail $sdc].[pid].log]
  log_begin $capture
  set failed [catch {read_sdc $sdc} message]
  log_end
  set stream [open $capture]
  set text [read $stream]
  close $stream
  file delete $capture
  # The fast libraries give XOR2 and XNOR2 arcs that the slow ones lack (STA-1122). The timer says so when it
  # first times both corners, which after the tree happens inside the SDC, so that warning is let through.
  set warnings [lsearch -all -inline -not [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $text] *STA-1122*]
  if {$failed || [llength $warnings]} {
    error "constraints $sdc: $message [join $warnings \n]"
  }
}
set_mode func
read_constraints $env(FUNC_SDC)

# A further mode is timed beside func at every corner of the session.
proc add_mode {mode sdc} {
  set_mode $mode
  foreach corner $::timing_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_library_files $corner]
  }
  read_constraints $sdc
}

# PARASITICS AND LAYERS
# The platform gives M8 and M9 no resistance, which the drop analysis needs.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# SUPPLY PINS
# Every supply pin of every instance must sit on a net of its own kind.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins off their nets, such as [lrange $open 0 4]"
  }
}
