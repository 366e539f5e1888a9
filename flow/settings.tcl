# DESIGN
set design trogon_psw
set results $env(RESULTS_DIR)
set platform $env(PLATFORM_DIR)
set site asap7sc7p5t
set macro_master fakeram_256x64

# FLOORPLAN
# The outline was frozen with the RTL at 52% starting utilization. The neighbours abut the long edges, so the
# core is fixed and utilization is a figure that is measured against its target.
set core_width 313.20                 ;# 5,800 sites
set core_height 78.30                 ;# 290 rows
set core_margin 1.08
set core_utilization 0.52
set slot_columns 4
# Macro m holds bank m % 4 of pattern m / 4, with m taken from its instance name.
set macro_index_regexp {g_macro\[(\d+)\]}
set macro_halo_x 2.16                 ;# pin edge, kept free of rows
set macro_halo_y 1.08
# Global placement keeps a band beside each pin edge free, so that the hold buffers of the macro pins find
# room there later.
set macro_buffer_band 4.32
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set north_prefixes {corr_ inv_}
set south_prefixes {out_}

# SCAN
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_chains_core 7
set asynchronous_inputs {rst_n ring_rst_n}    ;# taken straight into synchronizers
set scan_enable_cell BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_strips 4                     ;# east and west passes of a chain through its band
# Within a strip the chain takes the leaves of the tree from the latest clock at FF to the earliest, in
# groups this wide, so that a link from one group to the next launches later than it captures.
set scan_arrival_group 8              ;# ps

# POWER GRID
set rail_width 0.018
set strap_m5 {0.12 2.7}               ;# width pitch
# The macros draw 6 mW each on the workload through their M4 bars, so the straps over them are denser.
set strap_macro_m5 {0.216 1.08}
set strap_macro_m7 {0.544 5.4}
# M6 is the busiest signal layer and the only horizontal one over the macros, so its straps are narrow.
set strap_m6 {0.16 5.4}
set strap_m7 {0.544 21.6}
set strap_m8 {1.6 10.8}
set strap_m9 {1.6 10.8}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62
set dont_use_cells $env(DONT_USE_CELLS)
set column_margin 1.08
set macro_power 0.003                 ;# W, for the drop estimate
set input_activity 0.2

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20                 ;# ps
# Sink slew is held at the slow corner, which leaves the typical corner well under its 60 ps.
set clock_sink_slew 50                ;# ps
set clock_macro_buffer BUFx12f_ASAP7_75t_L
# The macros are clocked this far ahead of their launching registers at FF, from nets of the tree this close.
set macro_clock_lead 40               ;# ps
set macro_clock_reach 120             ;# um
set clock_tap_tries 12                ;# nets timed for each macro

# TIMING REPAIR
set corner_libraries {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES}
set repair_corners {SS FF}
# Hold is padded past the 8 ps uncertainty by what the block loses when it is timed flat inside the top. The
# last repair runs on extracted wires after routing, so no margin is kept for the routes.
set hold_margin 6                     ;# ps
set setup_margin 5                    ;# ps

# ROUTING STAGES
set route_bottom_layer M2
set route_top_layer M7
set routing_adjustment 0.15           ;# share of each layer's tracks held back for detailed routing
set antenna_cell DECAPx1_ASAP7_75t_R  ;# never placed, as the repair bridges alone

# FINISH
# Rows of each threshold take fillers of their own implant.
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells {TAPCELL* FILLER* DECAP*}
