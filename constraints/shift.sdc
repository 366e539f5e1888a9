# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Every scan flip-flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers from the pins.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The correction macros have a typical view only, so they get a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set core_inputs [get_ports {rst_n inv_valid inv_data[*] corr_valid corr_addr[*] corr_data[*] cmd_strobe cmd_mask[*]
    cmd_pattern out_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {inv_ready corr_ready out_valid out_data[*] out_last
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING CLOCK PORTS
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[7]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CLOCK DOMAIN CROSSINGS
# The chains never mix clocks, and the functional crossings between the two unrelated clocks stay behind
# synchronizers while shifting, so their wires get one period as a bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring and core clocks are unrelated, so ring-to-core paths have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The core and ring clocks are unrelated, so core-to-ring paths get one ring period as a bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The core and ring clocks are unrelated, so core-to-ring paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
