`timescale 1ns/1ps

module power_duty_monitor;

localparam int MACROS = 8;
localparam int LANES = 5;
localparam int GATES = LANES + 1 + 8 + 2 + 2 + 8 + 3;
localparam int PROPOSED = 2 + 1 + 2 + MACROS;
localparam int SIGNALS = MACROS + GATES + PROPOSED;
localparam int NAME_WIDTH = 46;

wire clk = trogon_psw_tb.dut.clk;

wire [SIGNALS-1:0] level;
wire [SIGNALS-1:0] gated;
string names [SIGNALS];
string kinds [SIGNALS];

longint cycles = 0;
longint high [SIGNALS];
longint unknown [SIGNALS];
longint edges [SIGNALS];

// MACRO CHIP ENABLES
for (genvar m = 0; m < MACROS; m++) begin : g_macro
  assign level[m] = trogon_psw_tb.dut.u_banks.g_macro[m].u_sram.ce;
  assign gated[m] = 1'b0;
  initial begin
    names[m] = $sformatf("u_banks/g_macro[%0d].u_sram/u_ram", m);
    kinds[m] = "macro ce";
  end
end

// CLOCK GATES
// Index of each gate after the macros, in the order of the table.
localparam int LANE_GATE = MACROS;
localparam int INPUT_GATE = LANE_GATE + LANES;
localparam int BEAT_GATE = INPUT_GATE + 1;
localparam int COLUMN_GATE = BEAT_GATE + 8;
localparam int CROSS_GATE = COLUMN_GATE + 1;
localparam int ENTRY_GATE = CROSS_GATE + 1;
localparam int WRITE_GATE = ENTRY_GATE + 2;
localparam int READ_GATE = WRITE_GATE + 4;
localparam int PLACE_GATE = READ_GATE + 4;

for (genvar l = 0; l < LANES; l++) begin : g_lane
  assign level[LANE_GATE + l] = trogon_psw_tb.dut.g_lane[l].u_lane.u_lane_gate.enable;
  assign gated[LANE_GATE + l] = trogon_psw_tb.dut.g_lane[l].u_lane.u_lane_gate.gated_clock;
  initial names[LANE_GATE + l] = $sformatf("g_lane[%0d].u_lane/u_lane_gate/u_icg", l);
end

assign level[INPUT_GATE] = trogon_psw_tb.dut.u_row_buffer.u_input_gate.enable;
assign gated[INPUT_GATE] = trogon_psw_tb.dut.u_row_buffer.u_input_gate.gated_clock;
initial names[INPUT_GATE] = "u_row_buffer/u_input_gate/u_icg";

for (genvar s = 0; s < 2; s++) begin : g_slot
  for (genvar b = 0; b < 4; b++) begin : g_beat
    assign level[BEAT_GATE + 4 * s + b] = trogon_psw_tb.dut.u_row_buffer.g_slot[s].g_beat[b].u_gate.enable;
    assign gated[BEAT_GATE + 4 * s + b] = trogon_psw_tb.dut.u_row_buffer.g_slot[s].g_beat[b].u_gate.gated_clock;
    initial names[BEAT_GATE + 4 * s + b] = $sformatf("u_row_buffer/g_slot[%0d].g_beat[%0d].u_gate/u_icg", s, b);
  end
end

assign level[COLUMN_GATE] = trogon_psw_tb.dut.u_crossbar.u_column_gate.enable;
assign gated[COLUMN_GATE] = trogon_psw_tb.dut.u_crossbar.u_column_gate.gated_clock;
initial names[COLUMN_GATE] = "u_crossbar/u_column_gate/u_icg";
assign level[CROSS_GATE] = trogon_psw_tb.dut.u_crossbar.u_cross_gate.enable;
assign gated[CROSS_GATE] = trogon_psw_tb.dut.u_crossbar.u_cross_gate.gated_clock;
initial names[CROSS_GATE] = "u_crossbar/u_cross_gate/u_icg";

for (genvar e = 0; e < 2; e++) begin : g_entry
  assign level[ENTRY_GATE + e] = trogon_psw_tb.dut.u_banks.g_entry[e].u_gate.enable;
  assign gated[ENTRY_GATE + e] = trogon_psw_tb.dut.u_banks.g_entry[e].u_gate.gated_clock;
  initial names[ENTRY_GATE + e] = $sformatf("u_banks/g_entry[%0d].u_gate/u_icg", e);
end

for (genvar p = 0; p < 4; p++) begin : g_pair
  assign level[WRITE_GATE + p] = trogon_psw_tb.dut.u_banks.g_pair[p].u_write_gate.enable;
  assign gated[WRITE_GATE + p] = trogon_psw_tb.dut.u_banks.g_pair[p].u_write_gate.gated_clock;
  assign level[READ_GATE + p] = trogon_psw_tb.dut.u_banks.g_pair[p].u_read_gate.enable;
  assign gated[READ_GATE + p] = trogon_psw_tb.dut.u_banks.g_pair[p].u_read_gate.gated_clock;
  initial begin
    names[WRITE_GATE + p] = $sformatf("u_banks/g_pair[%0d].u_write_gate/u_icg", p);
    names[READ_GATE + p] = $sformatf("u_banks/g_pair[%0d].u_read_gate/u_icg", p);
  end
end

for (genvar p = 0; p < 3; p++) begin : g_place
  assign level[PLACE_GATE + p] = trogon_psw_tb.dut.u_packer.g_place[p].u_gate.enable;
  assign gated[PLACE_GATE + p] = trogon_psw_tb.dut.u_packer.g_place[p].u_gate.gated_clock;
  initial names[PLACE_GATE + p] = $sformatf("u_packer/g_place[%0d].u_gate/u_icg", p);
end

// ENABLES OF STEP 2
// The enables that the recovery's later gates would take, counted before they are made: a write entry's take,
// the sequencer's issue state (registered strobe, busy or core reset), the packer's skid load (the stall
// itself, and the registered superset that a gate would take) and each macro's address load. They gate nothing yet, so they have no gated edges.
localparam int TAKE_ENABLE = MACROS + GATES;
localparam int ISSUE_ENABLE = TAKE_ENABLE + 2;
localparam int SKID_ENABLE = ISSUE_ENABLE + 1;
localparam int ADDRESS_ENABLE = SKID_ENABLE + 2;

for (genvar e = 0; e < 2; e++) begin : g_take
  assign level[TAKE_ENABLE + e] = trogon_psw_tb.dut.u_banks.take & (trogon_psw_tb.dut.u_banks.write_pointer == e);
  assign gated[TAKE_ENABLE + e] = 1'b0;
  initial names[TAKE_ENABLE + e] = $sformatf("u_banks/g_entry[%0d] take", e);
end

assign level[ISSUE_ENABLE] = trogon_psw_tb.dut.u_sequencer.strobe | trogon_psw_tb.dut.u_sequencer.busy
  | trogon_psw_tb.dut.core_reset;
assign gated[ISSUE_ENABLE] = 1'b0;
initial names[ISSUE_ENABLE] = "u_sequencer issue state";

assign level[SKID_ENABLE] = trogon_psw_tb.dut.u_packer.beat_move & ~trogon_psw_tb.dut.u_packer.output_free;
assign gated[SKID_ENABLE] = 1'b0;
initial names[SKID_ENABLE] = "u_packer skid load in a stall";
assign level[SKID_ENABLE + 1] = trogon_psw_tb.dut.u_packer.beat_move & trogon_psw_tb.dut.u_packer.out_valid_q;
assign gated[SKID_ENABLE + 1] = 1'b0;
initial names[SKID_ENABLE + 1] = "u_packer skid gate, registered";

for (genvar m = 0; m < MACROS; m++) begin : g_address
  assign level[ADDRESS_ENABLE + m] = trogon_psw_tb.dut.u_banks.g_macro[m].write_hit
    | trogon_psw_tb.dut.u_banks.g_macro[m].read_hit;
  assign gated[ADDRESS_ENABLE + m] = 1'b0;
  initial names[ADDRESS_ENABLE + m] = $sformatf("u_banks/g_macro[%0d] address load", m);
end

initial begin
  for (int index = MACROS; index < SIGNALS; index++) begin
    kinds[index] = index < TAKE_ENABLE ? "clock gate" : "proposed";
  end
  for (int index = 0; index < SIGNALS; index++) begin
    high[index] = 0;
    unknown[index] = 0;
    edges[index] = 0;
  end
end

// COUNTS
// Levels are read at the rising edge of clk, before the design's registers update, which is the value that
// the macro and the gate's latch take at that edge.
always @(posedge clk) begin
  cycles++;
  for (int index = 0; index < SIGNALS; index++) begin
    if (level[index] === 1'b1) begin
      high[index]++;
    end else if (level[index] !== 1'b0) begin
      unknown[index]++;
    end
  end
end

for (genvar index = MACROS; index < SIGNALS; index++) begin : g_edges
  always @(posedge gated[index]) begin
    if (gated[index] === 1'b1) begin
      edges[index]++;
    end
  end
end

// TABLE
function automatic string repeated(string text, int count);
  string result = "";
  for (int index = 0; index < count; index++) begin
    result = {result, text};
  end
  return result;
endfunction

function automatic string padded(string text, int width, bit right = 0);
  string spaces = repeated(" ", width - text.len());
  return right ? {spaces, text} : {text, spaces};
endfunction

final begin
  string line = {repeated("=", NAME_WIDTH), "  ==========  ===========  ========  =======  =======  ==========="};
  int failures = 0;

  $display("Duty over the workload");
  $display("----------------------");
  $display("");
  $display("%s", line);
  $display("%s  kind        cycles high    cycles     duty  unknown  gated edges", padded("instance", NAME_WIDTH));
  $display("%s", line);
  for (int index = 0; index < SIGNALS; index++) begin
    $display("%s  %s  %s  %s  %s  %s  %s", padded(names[index], NAME_WIDTH), padded(kinds[index], 10),
      padded($sformatf("%0d", high[index]), 11, 1), padded($sformatf("%0d", cycles), 8, 1),
      padded($sformatf("%.4f", cycles ? real'(high[index]) / real'(cycles) : 0.0), 7, 1),
      padded($sformatf("%0d", unknown[index]), 7, 1),
      padded(index < MACROS || index >= TAKE_ENABLE ? "" : $sformatf("%0d", edges[index]), 11, 1));
  end
  $display("%s", line);
  $display("");

  // The gated clock must pulse exactly at the cycles counted high, which also proves the sampling edge.
  for (int index = MACROS; index < TAKE_ENABLE; index++) begin
    if (edges[index] < high[index] || edges[index] > high[index] + unknown[index]) begin
      $display("FAIL power duty: %s pulsed %0d times in %0d cycles with its enable high", names[index],
        edges[index], high[index]);
      failures++;
    end
  end
  if (cycles == 0 || cycles != trogon_psw_tb.clk_edges) begin
    $display("FAIL power duty: %0d clk cycles counted, the bench counted %0d", cycles, trogon_psw_tb.clk_edges);
    failures++;
  end
  if (failures == 0) begin
    $display("PASS power duty: %0d signals over %0d clk cycles from 0 to %.3f ns", SIGNALS, cycles, $realtime);
  end
end

endmodule
