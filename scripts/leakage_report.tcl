source flow/settings.tcl
set timing_corners {SS}
set clock_tree_built 1
set checkpoint [expr {[info exists env(LEAKAGE_CHECKPOINT)] ? $env(LEAKAGE_CHECKPOINT) : "$env(RESULTS_DIR)/6_final.odb"}]
source flow/load.tcl

# PARASITICS
set spef [file rootname $checkpoint].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "parasitics from $spef"
} else {
  puts "no $spef: wires are estimated from the placement"
  estimate_parasitics -placement
}

# ACTIVITY
# Leakage depends only on the state of each cell, which the timer takes from the duty of its pins. No
# workload is read here: every input toggles at the flow's drop-estimate rate with a duty of 0.5, and the
# timer carries that through the logic. The internal and switching columns follow from that guess alone.
set_power_activity -input -activity $input_activity -duty 0.5
puts "activity: inputs at $input_activity transitions a cycle, duty 0.5, propagated"

# REPORT
# The macro has a typical view alone, so its row holds the leakage of TT at 25 C even in this scene.
report_power -scene SS -digits 4
