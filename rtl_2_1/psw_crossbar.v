// Subset crossbar from the row slots to the broadcast and start operands.
module psw_crossbar #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  scan_en,
  input  wire                  core_reset,

  input  wire [1023:0]         rows,

  input  wire                  issue_valid,
  input  wire [3:0]            issue_inactive,
  input  wire [LANES-1:0]      issue_slot,
  input  wire [4*LANES-1:0]    issue_line,

  output wire [63:0]           broadcast,      // Inv[row][k] of slot 1 and slot 0
  output wire [32*LANES-1:0]   start_value     // Inv[row][c] for each lane
);

genvar m;
genvar l;

// SELECT REGISTERS
reg                 select_valid;
reg [3:0]           select_inactive;
reg [LANES-1:0]     select_slot;
reg [4*LANES-1:0]   select_line;

always @(posedge clk) begin
  if (core_reset) begin
    select_valid <= 1'b0;
  end else begin
    select_valid <= issue_valid;
  end
end

always @(posedge clk) begin
  if (issue_valid) begin
    select_inactive <= issue_inactive;
    select_slot <= issue_slot;
    select_line <= issue_line;
  end
end

// COLUMN-LOCAL SELECT
// Slot column m holds entries m, m + 4, m + 8 and m + 12 of both row slots. Each column picks by
// slot and entry bits 3:2, and bits 1:0 pick the column in the next stage.
reg                 column_valid;
reg [1:0]           column_inactive;
reg [2*LANES-1:0]   column_line;
reg [255:0]         column_broadcast;  // slot s, column m at 128s + 32m
reg [128*LANES-1:0] column_start;      // lane l, column m at 128l + 32m

wire column_clock;

psw_clock_gate u_column_gate (
  .clk         (clk),
  .enable      (select_valid),
  .scan_en     (scan_en),
  .gated_clock (column_clock)
);

always @(posedge clk) begin
  if (core_reset) begin
    column_valid <= 1'b0;
  end else begin
    column_valid <= select_valid;
  end
end

generate
  for (m = 0; m < 4; m = m + 1) begin : g_column
    wire [255:0] entries = {
      rows[512 + 384 + 32*m +: 32], rows[512 + 256 + 32*m +: 32],
      rows[512 + 128 + 32*m +: 32], rows[512 + 32*m +: 32],
      rows[384 + 32*m +: 32], rows[256 + 32*m +: 32],
      rows[128 + 32*m +: 32], rows[32*m +: 32]
    };

    always @(posedge column_clock) begin
      column_broadcast[32*m +: 32] <= entries[32*{1'b0, select_inactive[3:2]} +: 32];
      column_broadcast[128 + 32*m +: 32] <= entries[32*{1'b1, select_inactive[3:2]} +: 32];
    end

    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      always @(posedge column_clock) begin
        column_start[128*l + 32*m +: 32] <= entries[32*{select_slot[l], select_line[4*l+2 +: 2]} +: 32];
      end
    end
  end

  for (l = 0; l < LANES; l = l + 1) begin : g_line
    always @(posedge column_clock) begin
      column_line[2*l +: 2] <= select_line[4*l +: 2];
    end
  end
endgenerate

always @(posedge column_clock) begin
  column_inactive <= select_inactive[1:0];
end

// CROSS-COLUMN SELECT
reg [63:0]           broadcast_q;
reg [32*LANES-1:0]   start_q;

wire cross_clock;

psw_clock_gate u_cross_gate (
  .clk         (clk),
  .enable      (column_valid),
  .scan_en     (scan_en),
  .gated_clock (cross_clock)
);

always @(posedge cross_clock) begin
  broadcast_q[31:0] <= column_broadcast[32*column_inactive +: 32];
  broadcast_q[63:32] <= column_broadcast[128 + 32*column_inactive +: 32];
end

generate
  for (l = 0; l < LANES; l = l + 1) begin : g_cross
    always @(posedge cross_clock) begin
      start_q[32*l +: 32] <= column_start[128*l + 32*column_line[2*l +: 2] +: 32];
    end
  end
endgenerate

assign broadcast = broadcast_q;
assign start_value = start_q;

endmodule
