// Core side of the ring crossings: configuration copy, event handshakes and busy.
module psw_core_config (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        ring_rst_n,
  output wire        cfg_valid,
  output wire        cfg_enable,
  output wire [1:0]  cfg_pattern_valid,
  output wire [15:0] cfg_subset0,
  output wire [15:0] cfg_subset1,
  output wire        cfg_flag_empty,
  input  wire        event_overrun,
  input  wire        event_mismatch,
  input  wire        event_saturated,
  input  wire        busy,
  output wire        cfg_req,
  input  wire        cfg_ack,
  input  wire [35:0] cfg_snapshot,
  output wire [2:0]  event_req,
  input  wire [2:0]  event_ack,
  output wire        busy_sync_src
);

// SYNCHRONIZERS
wire       ring_rst_n_sync;
wire       cfg_ack_sync;
wire [2:0] event_ack_sync;

psw_synchronizer u_ring_reset_sync (
  .clk        (clk),
  .data_async (ring_rst_n),
  .data_sync  (ring_rst_n_sync)
);

psw_synchronizer u_cfg_ack_sync (
  .clk        (clk),
  .data_async (cfg_ack),
  .data_sync  (cfg_ack_sync)
);

psw_synchronizer #(
  .WIDTH (3)
) u_event_ack_sync (
  .clk        (clk),
  .data_async (event_ack),
  .data_sync  (event_ack_sync)
);

wire ring_in_reset = ~ring_rst_n_sync;
wire clear = core_reset | ring_in_reset;

// CONFIGURATION HANDSHAKE
reg        config_request;
reg        copy_valid;
reg        discard;
reg [35:0] copy;

wire acknowledged = config_request & cfg_ack_sync;
wire capture = acknowledged & ~discard;

always @(posedge clk) begin
  if (clear) begin
    config_request <= 1'b0;
    copy_valid <= 1'b0;
  end else if (acknowledged) begin
    config_request <= 1'b0;
    copy_valid <= copy_valid | ~discard;
  end else if (!config_request && !cfg_ack_sync) begin
    config_request <= 1'b1;
  end
end

// The core sees a ring reset up to three ring cycles before the ring registers clear, and may leave
// it first. An acknowledge raised in that gap carries the old registers, so the first one after a
// ring reset is dropped and the copy comes from the round after it.
always @(posedge clk) begin
  if (ring_in_reset) begin
    discard <= 1'b1;
  end else if (acknowledged) begin
    discard <= 1'b0;
  end
end

always @(posedge clk) begin
  if (clear) begin
    copy <= 36'd0;
  end else if (capture) begin
    copy <= cfg_snapshot;
  end
end

assign cfg_req = config_request;
assign cfg_valid = copy_valid & ~ring_in_reset;
assign cfg_enable = copy[0];
assign cfg_pattern_valid = copy[2:1];
assign cfg_subset0 = copy[18:3];
assign cfg_subset1 = copy[34:19];
assign cfg_flag_empty = copy[35];

// STATUS EVENTS
reg [2:0] pending;
reg [2:0] event_request;

wire [2:0] event_pulse = {event_saturated, event_mismatch, event_overrun};
wire [2:0] event_launch = ~event_request & ~event_ack_sync & (pending | event_pulse);

always @(posedge clk) begin
  if (clear) begin
    pending <= 3'b000;
    event_request <= 3'b000;
  end else begin
    pending <= (pending | event_pulse) & ~event_launch;
    event_request <= event_launch | (event_request & ~event_ack_sync);
  end
end

assign event_req = event_request;

// BUSY LEVEL
reg busy_level;

always @(posedge clk) begin
  busy_level <= busy & ~core_reset;
end

assign busy_sync_src = busy_level;

endmodule
