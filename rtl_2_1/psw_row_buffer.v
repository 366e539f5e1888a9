// Inverse-row input and the two row slots that the crossbar reads.
module psw_row_buffer (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          core_reset,
  input  wire          reset_request,

  input  wire          inv_valid,
  input  wire [127:0]  inv_data,
  output reg           inv_ready,

  input  wire          start,
  input  wire [15:0]   mask,
  input  wire [1:0]    row_release,
  output wire [1:0]    row_full,
  output wire          input_done,
  output wire [1023:0] rows
);

genvar s;
genvar b;

// STREAM POSITION
reg [11:0] beat_count;                 // next beat of the rebuild, 2048 when all are taken
reg        fill_slot;
reg [1:0]  slot_free;

wire        take = inv_valid & inv_ready;
wire [11:0] beat_after = beat_count + 12'd1;
wire        row_active = mask[beat_count[5:2]];
wire        row_closes = row_active & (beat_count[1:0] == 2'd3);
wire        slot_claim = take & row_active & (beat_count[1:0] == 2'd0);
wire [1:0]  slot_open = slot_free | row_release;

always @(posedge clk) begin
  if (core_reset) begin
    beat_count <= 12'd2048;
  end else if (start) begin
    beat_count <= 12'd0;
  end else if (take) begin
    beat_count <= beat_after;
  end
end

always @(posedge clk) begin
  if (core_reset) begin
    fill_slot <= 1'b0;
    slot_free <= 2'b11;
  end else begin
    fill_slot <= fill_slot ^ (take & row_closes);
    slot_free[0] <= row_release[0] | (slot_free[0] & ~(slot_claim & ~fill_slot));
    slot_free[1] <= row_release[1] | (slot_free[1] & ~(slot_claim & fill_slot));
  end
end

assign input_done = beat_count[11];

// READY
// The ready register is set for the beat that will be next after this edge. Only the first beat
// of an active row waits for a slot, and a slot released now is free for it.
wire next_slot_if_taken = fill_slot ^ row_closes;
wire ready_if_taken = ~beat_after[11] & (~mask[beat_after[5:2]] | (beat_after[1:0] != 2'd0) | slot_open[next_slot_if_taken]);
wire ready_if_held = ~beat_count[11] & (~row_active | (beat_count[1:0] != 2'd0) | slot_open[fill_slot]);

always @(posedge clk) begin
  if (reset_request || core_reset) begin
    inv_ready <= 1'b0;
  end else begin
    inv_ready <= take ? ready_if_taken : ready_if_held;
  end
end

// INPUT REGISTER
reg         input_write;
reg         input_slot;
reg [1:0]   input_beat;
reg [127:0] input_data;

wire input_clock;

psw_clock_gate u_input_gate (
  .clk         (clk),
  .enable      (inv_ready),
  .scan_en     (scan_en),
  .gated_clock (input_clock)
);

always @(posedge input_clock) begin
  input_data <= inv_data;
end

always @(posedge clk) begin
  if (core_reset) begin
    input_write <= 1'b0;
  end else begin
    input_write <= take & row_active;
  end
end

always @(posedge clk) begin
  if (take) begin
    input_slot <= fill_slot;
    input_beat <= beat_count[1:0];
  end
end

// ROW SLOTS
// Beat b of a row holds entries 4b to 4b + 3, so slot column m keeps entries m, m + 4, m + 8 and
// m + 12 at bits 32m + 31 to 32m of each beat register.
generate
  for (s = 0; s < 2; s = s + 1) begin : g_slot
    for (b = 0; b < 4; b = b + 1) begin : g_beat
      reg  [127:0] row_slot;
      wire         beat_clock;
      wire         beat_write = input_write & (input_slot == s) & (input_beat == b);

      psw_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_write),
        .scan_en     (scan_en),
        .gated_clock (beat_clock)
      );

      always @(posedge beat_clock) begin
        row_slot <= input_data;
      end

      assign rows[512*s + 128*b +: 128] = row_slot;
    end

    reg full;

    always @(posedge clk) begin
      if (core_reset) begin
        full <= 1'b0;
      end else if (row_release[s]) begin
        full <= 1'b0;
      end else if (input_write && input_slot == s && input_beat == 2'd3) begin
        full <= 1'b1;
      end
    end

    assign row_full[s] = full;
  end
endgenerate

endmodule
