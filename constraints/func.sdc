# CLOCKS
create_clock -name clk -period 943.5 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional mode, and its paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed from the pins.
set_case_analysis 0 [get_ports test_mode]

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

set inverse_inputs [get_ports {inv_valid inv_data[*]}]
set_input_delay {*}$core_outside -max 380 $inverse_inputs
set_input_delay {*}$core_outside -min 0 $inverse_inputs
set_output_delay {*}$core_outside -max 425 [get_ports inv_ready]
set_output_delay {*}$core_outside -min 0 [get_ports inv_ready]

set correction_inputs [get_ports {corr_valid corr_addr[*] corr_data[*]}]
set_input_delay {*}$core_outside -max 470 $correction_inputs
set_input_delay {*}$core_outside -min 0 $correction_inputs
set_output_delay {*}$core_outside -max 425 [get_ports corr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports corr_ready]

set command_inputs [get_ports {cmd_strobe cmd_mask[*] cmd_pattern}]
set_input_delay {*}$core_outside -max 510 $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs

set rebuilt_outputs [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_outside -max 425 $rebuilt_outputs
set_output_delay {*}$core_outside -min 0 $rebuilt_outputs
set_input_delay {*}$core_outside -max 380 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# RING CLOCK PORTS
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_output_delay {*}$core_outside 0 $core_scan_outputs
set_input_delay {*}$ring_outside 0 [get_ports scan_in[7]]
set_output_delay {*}$ring_outside 0 [get_ports scan_out[7]]
# The chains carry nothing while scan_en is low and are timed in shift, so here their ports only get a
# bound of one core period.
set_max_delay 943.5 -ignore_clock_latency -from [get_ports scan_in*]
# Scan inputs are idle in functional mode, so they have no hold relation to either clock.
set_false_path -hold -from [get_ports scan_in*]
# The chains carry nothing while scan_en is low and are timed in shift, so here their ports only get a
# bound of one core period.
set_max_delay 943.5 -ignore_clock_latency -to [get_ports scan_out*]
# Scan outputs are idle in functional mode, so they have no hold relation to either clock.
set_false_path -hold -to [get_ports scan_out*]

# RESETS
# rst_n enters through its synchronizer and is released a few cycles later, so its paths get one core
# period as a bound, counted from the pin.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay 943.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, as it changes at any time.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n enters through its synchronizers in both domains, so its paths get one core period as a bound,
# counted from the pin.
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 943.5 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to either clock, as it changes at any time.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
# Ring configuration is held stable behind a four-phase handshake whose request is synchronized into clk,
# so its wires need only settle within one core period.
set_max_delay 943.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring and core clocks are unrelated, so ring-to-core paths have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Event requests, busy and the configuration request enter the ring domain through two-flop synchronizers,
# so their wires need only settle within one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The core and ring clocks are unrelated, so core-to-ring paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
