`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.svh"

localparam real PERIOD_NS = 10.0;   // shift at 100 MHz
localparam int WINDOW = 256;        // checked bits after each chain has filled

reg          clk = 1'b0;
reg          ring_clk = 1'b0;
reg  [7:0]   scan_in = 8'd0;
wire [7:0]   scan_out;
wire         inv_ready;
wire         corr_ready;
wire         out_valid;
wire         out_last;
wire [127:0] out_data;
wire         ring_out_valid;
wire [7:0]   ring_out_data;

trogon_psw dut (
  .clk            (clk),
  .ring_clk       (ring_clk),
  .rst_n          (1'b1),
  .ring_rst_n     (1'b1),
  .inv_valid      (1'b0),
  .inv_data       (128'd0),
  .inv_ready      (inv_ready),
  .corr_valid     (1'b0),
  .corr_addr      (11'd0),
  .corr_data      (64'd0),
  .corr_ready     (corr_ready),
  .cmd_strobe     (1'b0),
  .cmd_mask       (16'd0),
  .cmd_pattern    (1'b0),
  .out_valid      (out_valid),
  .out_data       (out_data),
  .out_last       (out_last),
  .out_ready      (1'b0),
  .ring_in_valid  (1'b0),
  .ring_in_data   (8'd0),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .scan_en        (1'b1),
  .test_mode      (1'b1),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);

int failures = 0;

// SHIFT ONE GROUP OF CHAINS
// Only the clock of the group toggles, so a flip-flop of the other clock in a chain stops it. The output
// sampled before the edge of cycle u carries the input of cycle u - length, inverted once for every scan
// flip-flop and inverter on the way.
task automatic shift(input bit ring, input int first, input int last);
  int cycles = 0;
  bit history [CHAINS][$];
  int matched [CHAINS];
  for (int c = first; c <= last; c++) begin
    cycles = CHAIN_LENGTH[c] + WINDOW > cycles ? CHAIN_LENGTH[c] + WINDOW : cycles;
    matched[c] = 0;
  end

  for (int u = 0; u < cycles; u++) begin
    for (int c = first; c <= last; c++) begin
      int length = CHAIN_LENGTH[c];
      if (u >= length && u < length + WINDOW) begin
        logic expected = history[c][u - length] ^ CHAIN_INVERTS[c];
        if (scan_out[c] !== expected) begin
          if (failures < 20) begin
            $display("chain %0d: cycle %0d gives %b, expected %b", c, u, scan_out[c], expected);
          end
          failures++;
        end else begin
          matched[c]++;
        end
      end
      history[c].push_back(1'($urandom));
      scan_in[c] = history[c][u];
    end
    #(PERIOD_NS / 2);
    if (ring) ring_clk = 1'b1; else clk = 1'b1;
    #(PERIOD_NS / 2);
    if (ring) ring_clk = 1'b0; else clk = 1'b0;
  end

  for (int c = first; c <= last; c++) begin
    $display("chain %0d: %0d flip-flops, %0d of %0d bits out as shifted in", c, CHAIN_LENGTH[c], matched[c], WINDOW);
  end
endtask

// TEST
initial begin
  static int total = 0;
  void'($urandom(7));
  #(PERIOD_NS);
  shift(1'b0, 0, CHAINS - 2);
  shift(1'b1, CHAINS - 1, CHAINS - 1);

  for (int c = 0; c < CHAINS; c++) begin
    total += CHAIN_LENGTH[c];
    if (CHAIN_LENGTH[c] == 0) begin
      $display("chain %0d holds no flip-flop", c);
      failures++;
    end
  end
  if (total != FLIP_FLOPS) begin
    $display("chains hold %0d of the %0d flip-flops", total, FLIP_FLOPS);
    failures++;
  end

  if (failures) begin
    $display("FAIL scan shift: %0d faults over %0d chains, %0d flip-flops", failures, CHAINS, total);
    $error("scan shift failed");
  end else begin
    $display("PASS scan shift: %0d chains, %0d flip-flops, every bit out as shifted in", CHAINS, total);
  end
  $finish;
end

endmodule
