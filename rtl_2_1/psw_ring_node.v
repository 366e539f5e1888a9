// Register ring node with the ring side of the configuration and status crossings.
module psw_ring_node #(
  parameter [15:0] REVISION = 16'h0201
) (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,
  input  wire        cfg_req,
  output wire        cfg_ack,
  output wire [35:0] cfg_snapshot,
  input  wire [2:0]  event_req,
  output wire [2:0]  event_ack,
  input  wire        busy_sync_src
);

localparam [1:0] OP_WRITE = 2'b01;
localparam [1:0] OP_READ = 2'b10;
localparam [1:0] OP_RESPONSE = 2'b11;

localparam [7:0] ADDRESS_CONTROL = 8'h00;
localparam [7:0] ADDRESS_SUBSET0 = 8'h01;
localparam [7:0] ADDRESS_SUBSET1 = 8'h02;
localparam [7:0] ADDRESS_STATUS = 8'h03;
localparam [7:0] ADDRESS_REVISION = 8'h04;

// The REVISION value comes from cells on the tie nets (psw_revision), major number in the high byte.
wire [15:0] revision_value;

psw_revision #(
  .VALUE (REVISION)
) u_revision (
  .value (revision_value)
);

// SYNCHRONIZERS
wire       cfg_req_sync;
wire [2:0] event_req_sync;
wire       busy_sync;

psw_synchronizer u_cfg_req_sync (
  .clk        (ring_clk),
  .data_async (cfg_req),
  .data_sync  (cfg_req_sync)
);

psw_synchronizer #(
  .WIDTH (3)
) u_event_req_sync (
  .clk        (ring_clk),
  .data_async (event_req),
  .data_sync  (event_req_sync)
);

psw_synchronizer u_busy_sync (
  .clk        (ring_clk),
  .data_async (busy_sync_src),
  .data_sync  (busy_sync)
);

// FRAMING
reg       previous_valid;
reg       frame_open;
reg [1:0] next_position;

wire       header = ring_in_valid & ~previous_valid;
wire       body = ring_in_valid & previous_valid & frame_open;
wire       forward = header | body;
wire [1:0] position = header ? 2'd0 : next_position;

// Not reset, so an idle input in the last cycle of a ring reset already arms the first header.
always @(posedge ring_clk) begin
  previous_valid <= ring_in_valid;
end

always @(posedge ring_clk) begin
  if (ring_reset) begin
    frame_open <= 1'b0;
    next_position <= 2'd0;
  end else if (header) begin
    frame_open <= 1'b1;
    next_position <= 2'd1;
  end else if (body) begin
    frame_open <= (next_position != 2'd3);
    next_position <= next_position + 2'd1;
  end else begin
    frame_open <= 1'b0;
  end
end

// FRAME FIELDS
reg  [1:0]  operation;
reg         addressed;                 // hop count 0 on arrival
reg  [7:0]  address;
reg  [7:0]  data_high;
reg  [7:0]  read_low;
reg  [15:0] read_value;

wire        write_last = body & (next_position == 2'd3) & (operation == OP_WRITE) & addressed;
wire        read_here = (operation == OP_READ) & addressed;
wire [15:0] write_data = {data_high, ring_in_data};

// Both read bytes are taken at byte 2, so a STATUS read is never torn.
always @(posedge ring_clk) begin
  if (header) begin
    operation <= ring_in_data[7:6];
    addressed <= (ring_in_data[5:0] == 6'd0);
  end

  if (body && next_position == 2'd1) begin
    address <= ring_in_data;
  end

  if (body && next_position == 2'd2) begin
    data_high <= ring_in_data;
    read_low <= read_value[7:0];
  end
end

// RING REGISTERS
reg [3:0]  control;                    // flag_empty, pattern_valid, enable
reg [15:0] subset0;
reg [15:0] subset1;
reg [2:0]  sticky;                     // saturated, mismatch, overrun

always @(posedge ring_clk) begin
  if (ring_reset) begin
    control <= 4'd0;
    subset0 <= 16'd0;
    subset1 <= 16'd0;
  end else if (write_last) begin
    if (address == ADDRESS_CONTROL) begin
      control <= write_data[3:0];
    end

    if (address == ADDRESS_SUBSET0) begin
      subset0 <= write_data;
    end

    if (address == ADDRESS_SUBSET1) begin
      subset1 <= write_data;
    end
  end
end

always @(*) begin
  case (address)
    ADDRESS_CONTROL:  read_value = {12'd0, control};
    ADDRESS_SUBSET0:  read_value = subset0;
    ADDRESS_SUBSET1:  read_value = subset1;
    ADDRESS_STATUS:   read_value = {12'd0, sticky, busy_sync};
    ADDRESS_REVISION: read_value = revision_value;
    default:          read_value = 16'd0;
  endcase
end

// STATUS EVENTS
reg  [2:0] event_acknowledge;

wire [2:0] event_set = event_req_sync & ~event_acknowledge;
wire       status_write = write_last & (address == ADDRESS_STATUS);
wire [2:0] status_clear = status_write ? write_data[3:1] : 3'b000;

// An event and a clear at the same edge leave the bit set.
always @(posedge ring_clk) begin
  if (ring_reset) begin
    event_acknowledge <= 3'b000;
    sticky <= 3'b000;
  end else begin
    event_acknowledge <= event_req_sync;
    sticky <= event_set | (sticky & ~status_clear);
  end
end

assign event_ack = event_acknowledge;

// CONFIGURATION HANDSHAKE
reg        config_acknowledge;
reg [35:0] snapshot;

always @(posedge ring_clk) begin
  if (ring_reset) begin
    config_acknowledge <= 1'b0;
  end else begin
    config_acknowledge <= cfg_req_sync;
  end
end

always @(posedge ring_clk) begin
  if (cfg_req_sync && !config_acknowledge) begin
    snapshot <= {control[3], subset1, subset0, control[2:0]};
  end
end

assign cfg_ack = config_acknowledge;
assign cfg_snapshot = snapshot;

// OUTPUT BYTE
reg [7:0] out_byte;

always @(*) begin
  out_byte = ring_in_data;

  if (position == 2'd0 && (ring_in_data[7:6] == OP_WRITE || ring_in_data[7:6] == OP_READ)) begin
    if (ring_in_data[5:0] == 6'd0) begin
      out_byte = {OP_RESPONSE, 6'd0};
    end else begin
      out_byte = {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
    end
  end

  if (position == 2'd2 && read_here) begin
    out_byte = read_value[15:8];
  end

  if (position == 2'd3 && read_here) begin
    out_byte = read_low;
  end
end

reg       out_valid;
reg [7:0] out_data;

always @(posedge ring_clk) begin
  if (ring_reset || !forward) begin
    out_valid <= 1'b0;
    out_data <= 8'd0;
  end else begin
    out_valid <= 1'b1;
    out_data <= out_byte;
  end
end

assign ring_out_valid = out_valid;
assign ring_out_data = out_data;

endmodule
