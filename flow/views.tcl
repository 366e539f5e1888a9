source flow/settings.tcl
set corner $env(VIEW_CORNER)
set timing_corners [list $corner]
set clock_tree_built 1
set checkpoint $env(VIEW_SOURCE)/6_final.odb
source flow/load.tcl
source flow/reports.tcl

# One corner a session, from constraints without driving cells, so that the slow library's driver does not
# creep into the fast and typical models.
set views $env(VIEWS_DIR)
set parts $env(VIEW_PARTS)
file mkdir $views $parts

# PARASITICS
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_clocks

# TIMING MODEL
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# ABSTRACT AND CONSTRAINTS
# The abstract is finished by scripts/view_lef.py, which keeps obstructions to M1 to M7 and takes the supply
# pins from the straps. The netlist has no supply ports, so the loads that the constraints put on VDD and VSS
# are left out, or the top would read names that match nothing.
proc write_view_sdc {mode path} {
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    }
  }
  write_sdc -mode $mode $path.full
  set stream [open $path.full]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  # VIEW_REFERENCES names a file with the register of each clock that port budgets count from, so that a
  # release keeps the reference of an earlier one. Otherwise it is the register at this layout's mean arrival.
  set references {}
  set replaced {}
  if {[info exists ::env(VIEW_REFERENCES)]} {
    set stream [open $::env(VIEW_REFERENCES)]
    set references [join [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*#}]]
    close $stream
    dict for {clock pin} $references {
      if {[get_pins -quiet $pin] eq ""} {
        error "reference pin $pin of $clock is not in the design"
      }
    }
  }
  set stream [open $path w]
  foreach line $lines {
    if {[regexp {\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $supplies} {
      continue
    }
    if {[regexp {\-clock \[get_clocks \{(\w+)\}\]} $line -> clock] && [dict exists $references $clock]
        && [regexp -indices {\-reference_pin \[get_pins \{[^\}]*\}\]} $line range]} {
      set line [string replace $line {*}$range "-reference_pin \[get_pins \{[dict get $references $clock]\}\]"]
      dict incr replaced $clock
    }
    puts $stream $line
  }
  dict for {clock pin} $references {
    if {![dict exists $replaced $clock]} {
      error "no port budget of $clock has a reference pin"
    }
  }
  close $stream
  file delete $path.full
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $parts/$design.lef
  write_view_sdc func $views/${design}_func.sdc
  add_mode shift $env(SHIFT_SDC)
  write_view_sdc shift $views/${design}_shift.sdc
}
