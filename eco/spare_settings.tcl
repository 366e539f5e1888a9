# ISLAND MIX
set island_logic {
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  buf_0 BUFx2_ASAP7_75t_R
  buf_1 BUFx2_ASAP7_75t_R
  nand_0 NAND2x1_ASAP7_75t_R
  nand_1 NAND2x1_ASAP7_75t_R
  nor_0 NOR2x1_ASAP7_75t_R
  nor_1 NOR2x1_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R
  oai OAI22x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  hold HB1xp67_ASAP7_75t_R
}
set flop_master SDFHx1_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_high_master TIEHIx1_ASAP7_75t_R
set physical_pattern {^(TAPCELL|FILLER|DECAP)}

# GRID
set grid_columns 10
set grid_rows 3
set island_half_width 3.0             ;# um, about two rows of the mix
set island_half_height 1.35
set column_edge_clearance 5.0         ;# um, a point this close to a column edge moves inside one column
set site_merge_distance 12.0          ;# um

# FUNCTIONAL SITES
# name, register pattern, box (um) and kind of the flip-flops' clocks.
set functional_sites {
  ring_node      {^u_ring_node/}                          {0 0 14 80}      ring_pair
  core_config    {^u_core_config/}                        {0 0 14 80}      clk_pair
  crossing       {^u_(ring_node|core_config)/u_\w+_sync[./]} {0 0 14 80}     ring
  issue          {^u_sequencer/}                          {63.6 0 95.1 80} control
  packer_control {^u_packer/(?!out_data_q|skid_data|g_place\[\d+\]\.g_entry)} {0 0 320 36} control
  select         {^u_crossbar/select_}                    {0 0 320 80}     survey
}

# REACH
# The check allows 30 um. Legalization moves an island by a few microns, so points are placed for less.
set reach_target 27.0                 ;# um

# FLIP-FLOP CLOCKS
set lane_count 5
set lane_region_lx 12.0               ;# um, west of this the control strip decides by survey
set survey_distance 12.0              ;# um
set second_share 0.2                  ;# a second flip-flop where another clock has this share nearby
set leaf_reach 12.0                   ;# um from the island to the nearest sink of a candidate leaf
set leaf_fallback 20.0                ;# um, the farthest leaf taken where none is within reach
# An island counts in the lane band with a leaf of its lane this near. The spare check asks for 12 um from
# the island's centre, which legalization moves by a few microns.
set lane_band_reach 15.0              ;# um
set search_height 6.0                 ;# um above and below an island point
set search_width 7.0                  ;# um either side
set keepout_clearance 1.08            ;# um round the macros, halos and bands
