`timescale 1ns/1ps

module xprop_tb;

localparam real CLK_PERIOD = 0.9435;
localparam real RING_PERIOD = 10.0;
localparam int CORE_SETTLE = 10;    // clk edges into the first reset before outputs are judged
localparam int RING_SETTLE = 4;     // ring_clk edges likewise

reg          clk = 1'b0;
reg          ring_clk = 1'b0;
reg          rst_n = 1'b0;
reg          ring_rst_n = 1'b0;
reg          inv_valid = 1'b0;
reg  [127:0] inv_data = 'x;
reg          corr_valid = 1'b0;
reg  [10:0]  corr_addr = 'x;
reg  [63:0]  corr_data = 'x;
reg          cmd_strobe = 1'b0;
reg  [15:0]  cmd_mask = 'x;
reg          cmd_pattern = 1'bx;
reg          out_ready = 1'b0;
reg          ring_in_valid = 1'b0;
reg  [7:0]   ring_in_data = 'x;
reg  [7:0]   scan_in = 'x;
wire         inv_ready;
wire         corr_ready;
wire         out_valid;
wire         out_last;
wire [127:0] out_data;
wire         ring_out_valid;
wire [7:0]   ring_out_data;
wire [7:0]   scan_out;

trogon_psw dut (
  .clk            (clk),
  .ring_clk       (ring_clk),
  .rst_n          (rst_n),
  .ring_rst_n     (ring_rst_n),
  .inv_valid      (inv_valid),
  .inv_data       (inv_data),
  .inv_ready      (inv_ready),
  .corr_valid     (corr_valid),
  .corr_addr      (corr_addr),
  .corr_data      (corr_data),
  .corr_ready     (corr_ready),
  .cmd_strobe     (cmd_strobe),
  .cmd_mask       (cmd_mask),
  .cmd_pattern    (cmd_pattern),
  .out_valid      (out_valid),
  .out_data       (out_data),
  .out_last       (out_last),
  .out_ready      (out_ready),
  .ring_in_valid  (ring_in_valid),
  .ring_in_data   (ring_in_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .scan_en        (1'b0),
  .test_mode      (1'b0),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);

// CLOCKS
always #(CLK_PERIOD / 2) clk = ~clk;

initial begin
  #3.71;
  forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
end

// CHECKS
// Outputs are judged half a cycle after each rising edge of their clock.
int core_edges = 0;
int ring_edges = 0;
int core_samples = 0;
int ring_samples = 0;
int failures = 0;

always @(negedge clk) begin
  core_edges++;
  if (core_edges > CORE_SETTLE) begin
    core_samples++;
    if ($isunknown({inv_ready, corr_ready, out_valid, out_last})) begin
      if (failures < 10) begin
        $display("%t: inv_ready %b corr_ready %b out_valid %b out_last %b", $realtime, inv_ready, corr_ready,
          out_valid, out_last);
      end
      failures++;
    end
  end
end

always @(negedge ring_clk) begin
  ring_edges++;
  if (ring_edges > RING_SETTLE) begin
    ring_samples++;
    if ($isunknown(ring_out_valid)) begin
      if (failures < 10) begin
        $display("%t: ring_out_valid %b", $realtime, ring_out_valid);
      end
      failures++;
    end
  end
end

// STIMULUS
// Data stays unknown while its valid is low. out_ready is held low at first, so an output register that
// only leaves X when a beat moves keeps it.
task automatic traffic(input int cycles);
  repeat (cycles) begin
    @(negedge clk);
    corr_valid = $urandom_range(1);
    corr_addr = corr_valid ? 11'($urandom) : 'x;
    corr_data = corr_valid ? {$urandom, $urandom} : 'x;
    inv_valid = $urandom_range(1);
    inv_data = inv_valid ? {4{$urandom}} : 'x;
    cmd_strobe = $urandom_range(15) == 0;
    cmd_mask = cmd_strobe ? 16'($urandom) : 'x;
    cmd_pattern = cmd_strobe ? 1'($urandom) : 'x;
    out_ready = $urandom_range(1);
  end
  @(negedge clk);
  {corr_valid, inv_valid, cmd_strobe} = 3'b000;
  {corr_addr, corr_data, inv_data, cmd_mask, cmd_pattern} = 'x;
endtask

initial begin
  static string target = "design";
  void'($value$plusargs("design=%s", target));
  $timeformat(-9, 3, " ns", 12);
  void'($urandom(11));

  // first reset, from an unknown state
  #64;
  @(negedge clk) rst_n = 1'b1;
  @(negedge ring_clk) ring_rst_n = 1'b1;
  repeat (400) @(negedge clk);

  traffic(400);
  out_ready = 1'b1;
  repeat (100) @(negedge clk);

  // core reset alone, in traffic
  fork
    traffic(200);
    begin
      repeat (60) @(negedge clk);
      rst_n = 1'b0;
      repeat (20) @(negedge clk);
      rst_n = 1'b1;
    end
  join
  repeat (100) @(negedge clk);

  // ring reset alone
  @(negedge ring_clk) ring_rst_n = 1'b0;
  repeat (4) @(negedge ring_clk);
  ring_rst_n = 1'b1;
  repeat (20) @(negedge ring_clk);

  if (failures) begin
    $display("FAIL four-state reset: %0d unknown control outputs in %0d core and %0d ring samples (%0s)",
      failures, core_samples, ring_samples, target);
    $error("unknown control output");
  end else begin
    $display("PASS four-state reset: no unknown control output in %0d core and %0d ring samples (%0s)",
      core_samples, ring_samples, target);
  end
  $finish;
end

endmodule
