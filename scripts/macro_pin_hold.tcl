source flow/settings.tcl
set timing_corners {FF}
set clock_tree_built 1
set checkpoint $env(RESULTS_DIR)/6_final.odb
source flow/load.tcl

# PARASITICS
set spef $env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "no parasitics $spef"
}
read_spef $spef

# HOLD AT THE MACRO PINS
# The worst hold slack at FF into each macro's inputs, by pin group, and the clock arrival at the macro's pin.
set groups {ce_in we_in addr_in wd_in}
puts [format "%-36s %9s %9s %9s %9s %9s" macro clock_ps {*}[lmap group $groups { string cat $group _ps }]]
set count 0
foreach inst [lsort [lmap inst [get_cells -hierarchical *] { expr {[get_property $inst ref_name] eq $macro_master ? [get_full_name $inst] : [continue]} }]] {
  set row {}
  foreach group $groups {
    set worst ""
    foreach pin [get_pins $inst/$group*] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no timed hold path into $inst/$group"
    }
    lappend row [format %.2f $worst]
  }
  set arrival [format %.2f [get_property [get_pins $inst/clk] arrival_min_rise]]
  puts [format "%-36s %9s %9s %9s %9s %9s" $inst $arrival {*}$row]
  incr count
}
if {$count != 8} {
  error "found $count macros, not 8"
}
