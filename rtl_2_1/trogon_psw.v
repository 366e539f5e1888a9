// Precoder switcher slice of the vectoring processor.
module trogon_psw #(
  parameter LANES = 5,
  // REVISION register: release 2.1 reads 0x0201 (major 2, minor 1).
  parameter [15:0] REVISION = 16'h0201
) (
  input  wire         clk,
  input  wire         ring_clk,
  input  wire         rst_n,
  input  wire         ring_rst_n,

  input  wire         inv_valid,
  input  wire [127:0] inv_data,
  output wire         inv_ready,

  input  wire         corr_valid,
  input  wire [10:0]  corr_addr,
  input  wire [63:0]  corr_data,
  output wire         corr_ready,

  input  wire         cmd_strobe,
  input  wire [15:0]  cmd_mask,
  input  wire         cmd_pattern,

  output wire         out_valid,
  output wire [127:0] out_data,
  output wire         out_last,
  input  wire         out_ready,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

genvar l;

// RESETS
wire reset_request;
wire core_reset;
wire ring_reset;

psw_core_reset u_core_reset (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .reset_request (reset_request),
  .core_reset    (core_reset)
);

psw_reset_sync u_ring_reset (
  .clk           (ring_clk),
  .reset_n_async (ring_rst_n),
  .test_mode     (test_mode),
  .reset         (ring_reset)
);

// RING AND CONFIGURATION
wire        cfg_valid;
wire        cfg_enable;
wire [1:0]  cfg_pattern_valid;
wire [15:0] cfg_subset0;
wire [15:0] cfg_subset1;
wire        cfg_flag_empty;
wire        event_overrun;
wire        event_mismatch;
wire        event_saturated;
wire        busy;
wire        cfg_req;
wire        cfg_ack;
wire [35:0] cfg_snapshot;
wire [2:0]  event_req;
wire [2:0]  event_ack;
wire        busy_sync_src;

psw_core_config u_core_config (
  .clk               (clk),
  .core_reset        (core_reset),
  .ring_rst_n        (ring_rst_n),
  .cfg_valid         (cfg_valid),
  .cfg_enable        (cfg_enable),
  .cfg_pattern_valid (cfg_pattern_valid),
  .cfg_subset0       (cfg_subset0),
  .cfg_subset1       (cfg_subset1),
  .cfg_flag_empty    (cfg_flag_empty),
  .event_overrun     (event_overrun),
  .event_mismatch    (event_mismatch),
  .event_saturated   (event_saturated),
  .busy              (busy),
  .cfg_req           (cfg_req),
  .cfg_ack           (cfg_ack),
  .cfg_snapshot      (cfg_snapshot),
  .event_req         (event_req),
  .event_ack         (event_ack),
  .busy_sync_src     (busy_sync_src)
);

psw_ring_node #(
  .REVISION (REVISION)
) u_ring_node (
  .ring_clk       (ring_clk),
  .ring_reset     (ring_reset),
  .ring_in_valid  (ring_in_valid),
  .ring_in_data   (ring_in_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .cfg_req        (cfg_req),
  .cfg_ack        (cfg_ack),
  .cfg_snapshot   (cfg_snapshot),
  .event_req      (event_req),
  .event_ack      (event_ack),
  .busy_sync_src  (busy_sync_src)
);

// SEQUENCER
wire                 start;
wire [15:0]          mask;
wire [4:0]           active_count;
wire                 hold_enable;
wire                 hold_pattern;
wire                 rebuild_end;
wire [1:0]           row_full;
wire                 input_done;
wire [1:0]           row_release;
wire                 row_drained;
wire [3:0]           read_enable;
wire [31:0]          read_word;
wire                 read_pattern;
wire                 issue_valid;
wire [3:0]           issue_inactive;
wire [LANES-1:0]     issue_lane_valid;
wire [LANES-1:0]     issue_slot;
wire [4*LANES-1:0]   issue_line;
wire [3*LANES-1:0]   issue_select;
wire                 issue_first;
wire                 issue_last;
wire                 issue_zero;
wire [LANES-1:0]     tag_valid;
wire [4*LANES-1:0]   tag_column;
wire [2*LANES-1:0]   tag_place;
wire [LANES-1:0]     tag_row_end;
wire [LANES-1:0]     tag_tone_end;
wire                 tag_final;

psw_sequencer #(
  .LANES (LANES)
) u_sequencer (
  .clk               (clk),
  .core_reset        (core_reset),
  .reset_request     (reset_request),
  .cmd_strobe        (cmd_strobe),
  .cmd_mask          (cmd_mask),
  .cmd_pattern       (cmd_pattern),
  .cfg_valid         (cfg_valid),
  .cfg_enable        (cfg_enable),
  .cfg_pattern_valid (cfg_pattern_valid),
  .cfg_subset0       (cfg_subset0),
  .cfg_subset1       (cfg_subset1),
  .cfg_flag_empty    (cfg_flag_empty),
  .event_overrun     (event_overrun),
  .event_mismatch    (event_mismatch),
  .busy              (busy),
  .start             (start),
  .mask              (mask),
  .active_count      (active_count),
  .hold_enable       (hold_enable),
  .hold_pattern      (hold_pattern),
  .rebuild_end       (rebuild_end),
  .row_full          (row_full),
  .row_release       (row_release),
  .row_drained       (row_drained),
  .read_enable       (read_enable),
  .read_word         (read_word),
  .read_pattern      (read_pattern),
  .issue_valid       (issue_valid),
  .issue_inactive    (issue_inactive),
  .issue_lane_valid  (issue_lane_valid),
  .issue_slot        (issue_slot),
  .issue_line        (issue_line),
  .issue_select      (issue_select),
  .issue_first       (issue_first),
  .issue_last        (issue_last),
  .issue_zero        (issue_zero),
  .tag_valid         (tag_valid),
  .tag_column        (tag_column),
  .tag_place         (tag_place),
  .tag_row_end       (tag_row_end),
  .tag_tone_end      (tag_tone_end),
  .tag_final         (tag_final)
);

// ROW BUFFER AND CROSSBAR
wire [1023:0]      rows;
wire [63:0]        broadcast;
wire [32*LANES-1:0] start_value;

psw_row_buffer u_row_buffer (
  .clk           (clk),
  .scan_en       (scan_en),
  .core_reset    (core_reset),
  .reset_request (reset_request),
  .inv_valid     (inv_valid),
  .inv_data      (inv_data),
  .inv_ready     (inv_ready),
  .start         (start),
  .mask          (mask),
  .row_release   (row_release),
  .row_full      (row_full),
  .input_done    (input_done),
  .rows          (rows)
);

psw_crossbar #(
  .LANES (LANES)
) u_crossbar (
  .clk            (clk),
  .scan_en        (scan_en),
  .core_reset     (core_reset),
  .rows           (rows),
  .issue_valid    (issue_valid),
  .issue_inactive (issue_inactive),
  .issue_slot     (issue_slot),
  .issue_line     (issue_line),
  .broadcast      (broadcast),
  .start_value    (start_value)
);

// CORRECTION BANKS
wire [255:0] correction_words;

psw_correction_banks u_banks (
  .clk              (clk),
  .scan_en          (scan_en),
  .core_reset       (core_reset),
  .reset_request    (reset_request),
  .corr_valid       (corr_valid),
  .corr_addr        (corr_addr),
  .corr_data        (corr_data),
  .corr_ready       (corr_ready),
  .hold_enable      (hold_enable),
  .hold_pattern     (hold_pattern),
  .rebuild_end      (rebuild_end),
  .read_enable      (read_enable),
  .read_word        (read_word),
  .read_pattern     (read_pattern),
  .correction_words (correction_words)
);

// LANES
wire [32*LANES-1:0] lane_result;
wire [LANES-1:0]    lane_saturated;

generate
  for (l = 0; l < LANES; l = l + 1) begin : g_lane
    psw_lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .core_reset       (core_reset),
      .issue_valid      (issue_lane_valid[l]),
      .issue_first      (issue_first),
      .issue_last       (issue_last),
      .issue_slot       (issue_slot[l]),
      .issue_select     (issue_select[3*l +: 3]),
      .issue_zero       (issue_zero),
      .broadcast        (broadcast),
      .start_value      (start_value[32*l +: 32]),
      .correction_words (correction_words),
      .result           (lane_result[32*l +: 32]),
      .saturated        (lane_saturated[l])
    );
  end
endgenerate

// OUTPUT PACKER
psw_output_packer #(
  .LANES (LANES)
) u_packer (
  .clk             (clk),
  .scan_en         (scan_en),
  .core_reset      (core_reset),
  .reset_request   (reset_request),
  .active_count    (active_count),
  .input_done      (input_done),
  .lane_result     (lane_result),
  .lane_saturated  (lane_saturated),
  .busy            (busy),
  .tag_valid       (tag_valid),
  .tag_column      (tag_column),
  .tag_place       (tag_place),
  .tag_row_end     (tag_row_end),
  .tag_tone_end    (tag_tone_end),
  .tag_final       (tag_final),
  .row_drained     (row_drained),
  .rebuild_end     (rebuild_end),
  .event_saturated (event_saturated),
  .out_valid       (out_valid),
  .out_data        (out_data),
  .out_last        (out_last),
  .out_ready       (out_ready)
);

// SCAN
// The chains are stitched after placement, so the RTL leaves scan_in open and ties scan_out low.
assign scan_out = 8'd0;

endmodule
