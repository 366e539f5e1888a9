`timescale 1ns/1ps

// Clock gates of release 2.0, each checked cycle by cycle against its enable.
module power_duty_monitor_2_0;

localparam int MACROS = 8;
localparam int GATES = 2 * MACROS + 1;
localparam int NAME_WIDTH = 40;

wire clk = trogon_psw_tb.dut.clk;

wire [GATES-1:0] level;
wire [GATES-1:0] gated;
string names [GATES];

longint cycles = 0;
longint high [GATES];
longint edges [GATES];
longint mismatches [GATES];
longint judged_edges [GATES];
bit sampled [GATES];
bit known [GATES];
bit previous [GATES];
bit delayed;

// GATES
for (genvar m = 0; m < MACROS; m++) begin : g_macro
  assign level[m] = trogon_psw_tb.dut.u_banks.g_macro[m].u_clock_gate.enable;
  assign gated[m] = trogon_psw_tb.dut.u_banks.g_macro[m].u_clock_gate.gated_clock;
  assign level[MACROS + m] = trogon_psw_tb.dut.u_banks.g_macro[m].u_address_gate.enable;
  assign gated[MACROS + m] = trogon_psw_tb.dut.u_banks.g_macro[m].u_address_gate.gated_clock;
  initial begin
    names[m] = $sformatf("u_banks/g_macro[%0d].u_clock_gate/u_icg", m);
    names[MACROS + m] = $sformatf("u_banks/g_macro[%0d].u_address_gate/u_icg", m);
  end
end

assign level[2 * MACROS] = trogon_psw_tb.dut.u_packer.u_skid_gate.enable;
assign gated[2 * MACROS] = trogon_psw_tb.dut.u_packer.u_skid_gate.gated_clock;
initial names[2 * MACROS] = "u_packer/u_skid_gate/u_icg";

// +duty_delayed compares each gated edge with the enable of the cycle before, which must fail.
initial begin
  delayed = $test$plusargs("duty_delayed");
  for (int index = 0; index < GATES; index++) begin
    high[index] = 0;
    edges[index] = 0;
    mismatches[index] = 0;
    judged_edges[index] = 0;
    previous[index] = 0;
  end
end

// CYCLES
// The enable is read at the rising edge of clk, before the design's registers update, and the gated edges
// counted between two falling edges belong to that rising edge. Cycles with an unknown enable are not judged.
always @(posedge clk) begin
  cycles++;
  for (int index = 0; index < GATES; index++) begin
    previous[index] = sampled[index];
    known[index] = level[index] === 1'b1 || level[index] === 1'b0;
    sampled[index] = level[index] === 1'b1;
    if (sampled[index]) begin
      high[index]++;
    end
  end
end

for (genvar index = 0; index < GATES; index++) begin : g_edges
  always @(posedge gated[index]) begin
    edges[index]++;
  end
end

always @(negedge clk) begin
  for (int index = 0; index < GATES; index++) begin
    if (cycles > 0 && known[index]
        && (edges[index] - judged_edges[index] != longint'(delayed ? previous[index] : sampled[index]))) begin
      mismatches[index]++;
    end
    judged_edges[index] = edges[index];
  end
end

// TABLE
final begin
  int failures = 0;

  $display("Gates of release 2.0 over the workload");
  $display("");
  for (int index = 0; index < GATES; index++) begin
    $display("%-40s  %8d of %8d cycles  %.4f  %8d edges  %6d mismatches", names[index], high[index], cycles,
      cycles ? real'(high[index]) / real'(cycles) : 0.0, edges[index], mismatches[index]);
    if (mismatches[index] != 0) begin
      $display("FAIL power duty: %s pulsed against its enable in %0d cycles", names[index], mismatches[index]);
      failures++;
    end
  end
  if (cycles == 0) begin
    $display("FAIL power duty: no clk cycle counted for the 2.0 gates");
    failures++;
  end
  if (failures == 0) begin
    $display("PASS power duty: %0d gates of release 2.0 pulsed in every cycle with their enable high, and in no other",
      GATES);
  end
end

endmodule
