`timescale 1ps/1ps

module scan_cycle_tb;

import psw_tb_reference::*;

localparam int CLOCK_HALF_PS = 472;
localparam int RING_HALF_PS = 5000;
// Ring edges fall on odd picoseconds and clk edges on even ones, and the two clocks never share an edge.
localparam int RING_START_PS = 3711;
localparam longint CYCLE_LIMIT = 20000;

localparam logic [15:0] FULL_MASK = 16'hffff;
localparam logic [15:0] PAIR_MASK = 16'h0003;
localparam int PAIR_LAST_BEAT = 67;        // tone 1 row 0, beat 3
localparam int TONE_TWO_FIRST_BEAT = 128;  // tone 2 row 0, beat 0
localparam int TONE_TWO_LAST_BEAT = 135;   // tone 2 row 1, beat 3
localparam int PAIRS_USED = 14;            // 14 inactive lines by 2 active, two positions a pair
localparam int SETTLE_CYCLES = 64;
localparam int DRAIN_CYCLES = 200;

// Edges counted from the one that takes beat 128. The output is open at edges 5 and 6, and the strobe at edge 7
// starts the new rebuild at edge 8, where tone 2 row 1 fills slot 1. The pair-mask schedule therefore never
// starts tone 2, whose group would leave two packer rows open for good and stall the new rebuild's first row.
localparam int OPEN_OFFSET = 5;
localparam int STROBE_OFFSET = 7;

// CLOCKS AND PORTS
logic clk = 1'b0;
logic ring_clk = 1'b0;

always #(CLOCK_HALF_PS) clk = ~clk;

initial begin
  #(RING_START_PS);
  forever #(RING_HALF_PS) ring_clk = ~ring_clk;
end

logic         rst_n = 1'b0;
logic         ring_rst_n = 1'b0;
logic         inv_valid = 1'b0;
logic [127:0] inv_data = '0;
wire          inv_ready;
logic         corr_valid = 1'b0;
logic [10:0]  corr_addr = '0;
logic [63:0]  corr_data = '0;
wire          corr_ready;
logic         cmd_strobe = 1'b0;
logic [15:0]  cmd_mask = '0;
logic         cmd_pattern = 1'b0;
wire          out_valid;
wire [127:0]  out_data;
wire          out_last;
logic         out_ready = 1'b0;
logic         ring_in_valid = 1'b0;
logic [7:0]   ring_in_data = '0;
wire          ring_out_valid;
wire [7:0]    ring_out_data;
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [7:0]   scan_in = '0;
wire [7:0]    scan_out;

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
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);

// TRACE
// One line a clk edge, written at the falling edge after it, with the scan_en value that the edge sampled.
longint cycle = 0;
logic   scan_sampled = 1'b0;
int     trace = 0;
longint traced = 0;
string  trace_path = "scan_cycle.trace";

always @(posedge clk) begin
  cycle = cycle + 1;
  scan_sampled = scan_en;
  check_ports();
  if (cycle > CYCLE_LIMIT) begin
    $fatal(1, "BENCH FAIL no end after %0d cycles", CYCLE_LIMIT);
  end
end

always @(negedge clk) begin
  if (trace != 0 && cycle > 0) begin
    $fwrite(trace, "%0d %b %b %b %b %b %h %b %h %h\n", cycle, scan_sampled, inv_ready, corr_ready, out_valid,
            out_last, out_data, ring_out_valid, ring_out_data, scan_out);
    traced++;
  end
end

// TEST DATA
longint unsigned data_state = 64'h9e37_79b9_7f4a_7c15;

function automatic logic [31:0] next_random();
  data_state ^= data_state << 13;
  data_state ^= data_state >> 7;
  data_state ^= data_state << 17;
  return data_state[63:32];
endfunction

// Inverse parts within 1/8 and corrections within 1/8 of full scale, so no sum of 14 terms saturates.
function automatic logic [31:0] inverse_entry_value();
  logic [31:0] value = next_random();
  return {16'($signed(value[31:16]) >>> 3), 16'($signed(value[15:0]) >>> 3)};
endfunction

function automatic logic [31:0] correction_entry_value();
  logic [31:0] value = next_random();
  return {16'($signed(value[31:16]) >>> 6), 16'($signed(value[15:0]) >>> 6)};
endfunction

// Set 0 feeds the full-mask rebuild, set 1 the pair-mask rebuild and beat 0 of set 2 is the late beat.
logic [127:0] inverse [3][BEATS_PER_REBUILD];
logic [63:0]  correction_pairs [TONES][PAIRS_PER_TONE];

task automatic make_data();
  for (int set = 0; set < 3; set++) begin
    for (int beat = 0; beat < BEATS_PER_REBUILD; beat++) begin
      for (int slot = 0; slot < 4; slot++) begin
        inverse[set][beat][32*slot +: 32] = inverse_entry_value();
      end
    end
  end
  for (int tone = 0; tone < TONES; tone++) begin
    for (int pair = 0; pair < PAIRS_PER_TONE; pair++) begin
      correction_pairs[tone][pair] = {correction_entry_value(), correction_entry_value()};
    end
  end
endtask

function automatic logic [31:0] inverse_of(input int set, input int tone, input int row, input int column);
  return slot_of(inverse[set][tone * BEATS_PER_TONE + row * BEATS_PER_ROW + column / 4], column % 4);
endfunction

// EXPECTED BEATS
logic [128:0] expected [$];

task automatic expect_rebuild(input logic [15:0] mask, input int set);
  int          active [LINES];
  int          inactive [LINES];
  int          count = 0;
  int          missing = 0;
  logic [31:0] row_terms [LINES];
  logic [31:0] corrections [LINES];
  bit          saturated;

  for (int line = 0; line < LINES; line++) begin
    if (mask[line]) begin
      active[count++] = line;
    end else begin
      inactive[missing++] = line;
    end
  end

  for (int tone = 0; tone < TONES; tone++) begin
    for (int j = 0; j < count; j++) begin
      for (int b = 0; b < (count + 3) / 4; b++) begin
        logic [127:0] word = '0;
        for (int m = 0; m < 4; m++) begin
          int u = 4 * b + m;
          if (u < count) begin
            for (int i = 0; i < missing; i++) begin
              int position = i * count + u;
              row_terms[i] = inverse_of(set, tone, active[j], inactive[i]);
              corrections[i] = correction_pairs[tone][position / 2][32 * (position % 2) +: 32];
            end
            word[32*m +: 32] = rebuild_entry(inverse_of(set, tone, active[j], active[u]), row_terms, corrections,
                                             missing, saturated);
          end
        end
        expected.push_back({j == count - 1 && b == (count + 3) / 4 - 1, word});
      end
    end
  end
endtask

// PORT CHECKS
// The interface rules that the ports show. A scan_en cycle breaks some of them, and only the first ten
// violations are printed.
int           violations = 0;
bit           running = 0;
int           beats_taken = 0;
logic         held_valid = 1'b0;
logic [128:0] held_beat;

function automatic void violation(input string message);
  violations++;
  if (violations <= 10) begin
    $display("PROTOCOL cycle %0d: %s", cycle, message);
  end
endfunction

function automatic void check_ports();
  if (rst_n) begin
    if (held_valid && (!out_valid || {out_last, out_data} !== held_beat)) begin
      violation("out_valid fell or its beat changed before the transfer");
    end
    if (out_valid && out_ready) begin
      if (expected.size() == 0) begin
        violation($sformatf("beat %h with no rebuild owing one", out_data));
      end else begin
        if ({out_last, out_data} !== expected[0]) begin
          violation($sformatf("beat %h last %b, expected %h last %b", out_data, out_last, expected[0][127:0],
                              expected[0][128]));
        end
        void'(expected.pop_front());
        running = expected.size() != 0;
      end
    end
    if (inv_ready && (!running || beats_taken >= BEATS_PER_REBUILD)) begin
      violation("inv_ready high with no input beat owed");
    end
    if (inv_valid && inv_ready) begin
      beats_taken++;
    end
    if (scan_out !== 8'd0) begin
      violation("scan_out not 0");
    end
  end
  held_valid = out_valid && !out_ready;
  held_beat = {out_last, out_data};
endfunction

// STROBES
// The configuration is written once (enable, pattern 0 valid, SUBSET0 = PAIR_MASK). A strobe during a rebuild
// is an overrun, which the last STATUS read shows.
task automatic strobe(input logic [15:0] mask, input int set);
  cmd_strobe = 1'b1;
  cmd_mask = mask;
  cmd_pattern = 1'b0;
  step();
  cmd_strobe = 1'b0;
  if (!running) begin
    if (mask != FULL_MASK && mask != PAIR_MASK) begin
      $fatal(1, "BENCH FAIL strobe with mask %h is not part of the run", mask);
    end
    running = 1;
    beats_taken = 0;
    expect_rebuild(mask, set);
  end
endtask

// RING
logic [7:0] ring_bytes [$];

always @(negedge ring_clk) begin
  if (ring_out_valid) begin
    ring_bytes.push_back(ring_out_data);
  end
end

task automatic ring_frame(input logic [7:0] operation, input logic [7:0] address, input logic [15:0] value);
  logic [7:0] frame [4] = '{operation, address, value[15:8], value[7:0]};

  ring_bytes.delete();
  foreach (frame[position]) begin
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame[position];
  end
  @(negedge ring_clk);
  ring_in_valid = 1'b0;
  ring_in_data = '0;
  repeat (2) @(negedge ring_clk);
endtask

task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
  ring_frame(8'h40, address, value);
endtask

// Read 14 ring cycles after the last event, when the sticky bits and busy have settled.
task automatic check_status(input logic [15:0] want, input string when);
  logic [15:0] value;

  repeat (14) @(negedge ring_clk);
  ring_frame(8'h80, 8'h03, 16'h0000);
  if (ring_bytes.size() != 4) begin
    $fatal(1, "BENCH FAIL STATUS read %s returned %0d bytes", when, ring_bytes.size());
  end
  value = {ring_bytes[2], ring_bytes[3]};
  $display("STATUS %s: %h", when, value);
  if (value !== want) begin
    violation($sformatf("STATUS %s read %h, expected %h", when, value, want));
  end
endtask

// STIMULUS TASKS
// Every wait on clk goes through step, which keeps the inverse stream going up to stream_last.
int     stream_set = 0;
int     stream_last = -1;
int     next_beat = 0;
longint beat_edge [BEATS_PER_REBUILD];

task automatic stream(input int set, input int first, input int last);
  stream_set = set;
  next_beat = first;
  stream_last = last;
  inv_valid = next_beat <= stream_last;
  inv_data = inv_valid ? inverse[stream_set][next_beat] : '0;
endtask

task automatic step();
  bit taken = inv_valid && inv_ready;

  @(negedge clk);
  if (taken) begin
    beat_edge[next_beat] = cycle;
    next_beat++;
  end
  inv_valid = next_beat <= stream_last;
  inv_data = inv_valid ? inverse[stream_set][next_beat] : '0;
endtask

task automatic wait_edge(input longint edge_number);
  while (cycle < edge_number) begin
    step();
  end
endtask

task automatic write_correction(input int tone, input int pair);
  bit taken = 1'b0;

  corr_valid = 1'b1;
  corr_addr = {1'b0, 5'(tone), 5'(pair)};
  corr_data = correction_pairs[tone][pair];
  while (!taken) begin
    taken = corr_ready;
    step();
  end
  corr_valid = 1'b0;
endtask

// STATE CHECKS
// Read-only looks inside the block, to show that the run reaches the states of the hazard.
task automatic require(input bit condition, input string what);
  if (condition) begin
    $display("STATE %s", what);
  end else begin
    $fatal(1, "BENCH FAIL state not reached: %s", what);
  end
endtask

function automatic bit head_on_drained_final_place();
  return dut.u_packer.skid_valid && dut.u_packer.head == 3'b010 && !dut.u_packer.g_place[1].complete
         && dut.u_packer.g_place[1].final_row && dut.u_packer.g_place[1].tone_last;
endfunction

// RUN
bit     leave_out_scan;
longint tone_two_edge;

initial begin
  void'($value$plusargs("trace=%s", trace_path));
  leave_out_scan = $test$plusargs("no_scan");
  make_data();
  trace = $fopen(trace_path, "w");
  if (trace == 0) begin
    $fatal(1, "BENCH FAIL cannot write %s", trace_path);
  end
  $fwrite(trace, "# cycle scan_en inv_ready corr_ready out_valid out_last out_data ring_out_valid ring_out_data",
          " scan_out\n");

  // RESET AND CONFIGURATION
  repeat (10) @(negedge ring_clk);
  @(negedge clk);
  rst_n = 1'b1;
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
  repeat (4) @(negedge ring_clk);
  ring_write(8'h01, PAIR_MASK);
  ring_write(8'h00, 16'h0003);
  check_status(16'h0000, "after configuration");

  @(negedge clk);
  for (int tone = 0; tone < TONES; tone++) begin
    for (int pair = 0; pair < PAIRS_USED; pair++) begin
      write_correction(tone, pair);
    end
  end
  repeat (4) step();

  // FULL-MASK REBUILD
  // Unstalled. The packer place of the last row keeps final_row and tone_last after it drains.
  out_ready = 1'b1;
  strobe(FULL_MASK, 0);
  stream(0, 0, BEATS_PER_REBUILD - 1);
  while (running) begin
    step();
  end
  $display("PHASE full-mask rebuild ended at cycle %0d", cycle);
  check_status(16'h0000, "after the full-mask rebuild");

  // PAIR-MASK REBUILD, OUTPUT STALLED
  // Tone 0 fills the output register and the skid, and the head then waits on the drained place. Input stops
  // after tone 1 row 0, and tone 1 cannot start without its row 1, which keeps the place drained.
  @(negedge clk);
  out_ready = 1'b0;
  strobe(PAIR_MASK, 1);
  stream(1, 0, PAIR_LAST_BEAT);
  while (next_beat <= PAIR_LAST_BEAT) begin
    step();
  end
  repeat (SETTLE_CYCLES) step();
  require(head_on_drained_final_place(), "skid full, head on a drained place with final_row and tone_last");

  // SCAN_EN CYCLE
  // In RTL scan_en only opens the clock gates, and the skid takes the head's flags with no beat moving.
  scan_en = !leave_out_scan;
  step();
  scan_en = 1'b0;
  if (leave_out_scan) begin
    $display("SCAN_EN left out in cycle %0d", cycle);
  end else begin
    $display("SCAN_EN cycle %0d", cycle);
  end
  step();
  require(dut.u_packer.skid_final == !leave_out_scan,
          leave_out_scan ? "skid beat not final" : "skid beat marked final by the scan_en cycle");

  // TONE 1 AND TONE 2 ROWS, OUTPUT OPENED, STROBE
  stream(1, next_beat, TONE_TWO_LAST_BEAT);
  while (next_beat <= TONE_TWO_FIRST_BEAT) begin
    step();
  end
  tone_two_edge = beat_edge[TONE_TWO_FIRST_BEAT];
  wait_edge(tone_two_edge + OPEN_OFFSET - 1);
  out_ready = 1'b1;
  wait_edge(tone_two_edge + STROBE_OFFSET - 1);
  out_ready = 1'b0;
  require(dut.u_sequencer.busy == leave_out_scan,
          leave_out_scan ? "busy high after two beats" : "busy low after the beat from the skid");
  strobe(FULL_MASK, 0);
  require(next_beat == TONE_TWO_LAST_BEAT + 1, "tone 2 rows taken before the strobe");
  $display("PHASE beat 128 at cycle %0d, strobe at cycle %0d", tone_two_edge, tone_two_edge + STROBE_OFFSET);

  // ONE LATE BEAT
  // Offered once the strobe has been judged. With busy low it is the new rebuild's first beat.
  wait_edge(tone_two_edge + STROBE_OFFSET + 1);
  stream(2, 0, 0);
  while (next_beat == 0) begin
    step();
  end
  $display("PHASE late beat taken at cycle %0d", beat_edge[0]);
  if (!leave_out_scan) begin
    require(dut.u_row_buffer.input_write && !dut.u_row_buffer.input_slot && dut.u_row_buffer.input_beat == 2'd0
            && dut.u_row_buffer.g_slot[0].full && dut.u_row_buffer.g_slot[1].full,
            "late beat written to beat 0 of slot 0 while both slots hold unread rows");
    require(dut.u_sequencer.open_rows == 2'd0, "no packer rows held open by the pair-mask rebuild");
  end
  require(inverse[2][0] != inverse[1][TONE_TWO_FIRST_BEAT + 3], "late beat differs from beat 131");

  // DRAIN
  out_ready = 1'b1;
  repeat (DRAIN_CYCLES) step();
  check_status(16'h0003, "at the end");
  repeat (4) step();

  $display("PROTOCOL %0d violations", violations);
  @(posedge clk);
  $fwrite(trace, "# end %0d\n", traced);
  $fclose(trace);
  trace = 0;
  $display("BENCH DONE %0d cycles", traced);
  $finish;
end

endmodule
