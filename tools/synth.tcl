set results [lindex $argv 0]
set sources [lrange $argv 1 end]

set_thread_count $env(FLOW_THREADS)

# LIBRARIES
foreach lib [concat $env(SLOW_LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
foreach lef [concat $env(TECH_LEF) $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $env(DONT_USE_CELLS)

# REGISTERS
# Registers keep their names, polarity and count, so that sign-off and equivalence can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# DESIGN
read_rtl -top trogon_psw {*}$sources
read_sdc -read_dir /opt/signoff $env(FUNC_SDC)

synthesize -stages $results/synth_stages
report_results
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
write_netlist $results/1_synth.v
