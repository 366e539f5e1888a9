// Complex multiply-accumulate lane with rounding to Q1.15.
module psw_lane (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         core_reset,

  input  wire         issue_valid,
  input  wire         issue_first,
  input  wire         issue_last,
  input  wire         issue_slot,
  input  wire [2:0]   issue_select,
  input  wire         issue_zero,

  input  wire [63:0]  broadcast,
  input  wire [31:0]  start_value,
  input  wire [255:0] correction_words,

  output wire [31:0]  result,
  output wire         saturated
);

// CONTROL PIPELINE
// Stages 0 to 2 wait for the crossbar and the correction read, then the datapath stages follow.
reg [2:0] valid_pipe;                  // issue to operand stage
reg [2:0] first_pipe;
reg [2:0] last_pipe;
reg [2:0] slot_pipe;
reg [2:0] zero_pipe;
reg [8:0] select_pipe;
reg       operand_valid;
reg       operand_first;
reg       operand_last;
reg       product_valid;
reg       product_first;
reg       product_last;
reg       sum_valid;
reg       sum_first;
reg       sum_last;
reg       round_valid;

always @(posedge clk) begin
  if (core_reset) begin
    valid_pipe <= 3'd0;
    operand_valid <= 1'b0;
    product_valid <= 1'b0;
    sum_valid <= 1'b0;
    round_valid <= 1'b0;
  end else begin
    valid_pipe <= {valid_pipe[1:0], issue_valid};
    operand_valid <= valid_pipe[2];
    product_valid <= operand_valid;
    sum_valid <= product_valid;
    round_valid <= sum_valid & sum_last;
  end
end

always @(posedge clk) begin
  first_pipe <= {first_pipe[1:0], issue_first};
  last_pipe <= {last_pipe[1:0], issue_last};
  slot_pipe <= {slot_pipe[1:0], issue_slot};
  zero_pipe <= {zero_pipe[1:0], issue_zero};
  select_pipe <= {select_pipe[5:0], issue_select};
  operand_first <= first_pipe[2];
  operand_last <= last_pipe[2];
  product_first <= operand_first;
  product_last <= operand_last;
  sum_first <= product_first;
  sum_last <= product_last;
end

wire lane_clock;

psw_clock_gate u_lane_gate (
  .clk         (clk),
  .enable      (valid_pipe[2] | operand_valid | product_valid | sum_valid | round_valid),
  .scan_en     (scan_en),
  .gated_clock (lane_clock)
);

// OPERAND STAGE
reg [31:0] inverse_operand;
reg [31:0] correction_operand;
reg [31:0] start_operand;

// With a full mask there is no inactive line, so the broadcast operand is cleared with the
// correction and the product is a known zero.
always @(posedge lane_clock) begin
  inverse_operand <= zero_pipe[2] ? 32'd0 : slot_pipe[2] ? broadcast[63:32] : broadcast[31:0];
  correction_operand <= zero_pipe[2] ? 32'd0 : correction_words[32*select_pipe[8:6] +: 32];
  start_operand <= start_value;
end

// PARTIAL PRODUCTS
// Each 16 x 16 product is split on the correction byte boundary: the signed high byte and the
// unsigned low byte give two 24-bit partial products, added in the next stage.
wire signed [15:0] inverse_re = inverse_operand[31:16];
wire signed [15:0] inverse_im = inverse_operand[15:0];
wire signed [7:0]  correction_re_high = correction_operand[31:24];
wire signed [8:0]  correction_re_low = {1'b0, correction_operand[23:16]};
wire signed [7:0]  correction_im_high = correction_operand[15:8];
wire signed [8:0]  correction_im_low = {1'b0, correction_operand[7:0]};

reg signed [23:0] re_re_high;
reg signed [24:0] re_re_low;
reg signed [23:0] im_im_high;
reg signed [24:0] im_im_low;
reg signed [23:0] re_im_high;
reg signed [24:0] re_im_low;
reg signed [23:0] im_re_high;
reg signed [24:0] im_re_low;
reg        [31:0] start_product_stage;

always @(posedge lane_clock) begin
  re_re_high <= inverse_re * correction_re_high;
  re_re_low <= inverse_re * correction_re_low;
  im_im_high <= inverse_im * correction_im_high;
  im_im_low <= inverse_im * correction_im_low;
  re_im_high <= inverse_re * correction_im_high;
  re_im_low <= inverse_re * correction_im_low;
  im_re_high <= inverse_im * correction_re_high;
  im_re_low <= inverse_im * correction_re_low;
  start_product_stage <= start_operand;
end

// COMPLEX SUM
wire signed [32:0] re_re = {{1{re_re_high[23]}}, re_re_high, 8'd0} + {{8{re_re_low[24]}}, re_re_low};
wire signed [32:0] im_im = {{1{im_im_high[23]}}, im_im_high, 8'd0} + {{8{im_im_low[24]}}, im_im_low};
wire signed [32:0] re_im = {{1{re_im_high[23]}}, re_im_high, 8'd0} + {{8{re_im_low[24]}}, re_im_low};
wire signed [32:0] im_re = {{1{im_re_high[23]}}, im_re_high, 8'd0} + {{8{im_re_low[24]}}, im_re_low};

reg signed [32:0] product_re;
reg signed [32:0] product_im;
reg        [31:0] start_sum_stage;

always @(posedge lane_clock) begin
  product_re <= re_re - im_im;
  product_im <= re_im + im_re;
  start_sum_stage <= start_product_stage;
end

// ACCUMULATE
reg signed [39:0] acc_re;
reg signed [39:0] acc_im;

wire signed [39:0] start_re = {{12{start_sum_stage[31]}}, start_sum_stage[31:16], 12'd0};
wire signed [39:0] start_im = {{12{start_sum_stage[15]}}, start_sum_stage[15:0], 12'd0};
wire signed [39:0] base_re = sum_first ? start_re : acc_re;
wire signed [39:0] base_im = sum_first ? start_im : acc_im;

always @(posedge lane_clock) begin
  if (sum_valid) begin
    acc_re <= base_re - {{7{product_re[32]}}, product_re};
    acc_im <= base_im - {{7{product_im[32]}}, product_im};
  end
end

// ROUND AND SATURATE
reg [31:0] result_q;
reg        result_saturated;

wire [15:0] rounded_re;
wire [15:0] rounded_im;
wire        saturated_re;
wire        saturated_im;

psw_round u_round_re (
  .acc       (acc_re),
  .value     (rounded_re),
  .saturated (saturated_re)
);

psw_round u_round_im (
  .acc       (acc_im),
  .value     (rounded_im),
  .saturated (saturated_im)
);

always @(posedge lane_clock) begin
  if (round_valid) begin
    result_q <= {rounded_re, rounded_im};
    result_saturated <= saturated_re | saturated_im;
  end
end

assign result = result_q;
assign saturated = result_saturated;

endmodule
