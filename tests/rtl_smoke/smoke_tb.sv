`timescale 1ps/1ps

module smoke_tb #(
  parameter LANES = 4
);

localparam int CLOCK_HALF_PS = 472;
localparam int RING_HALF_PS = 5000;
localparam int BUDGET = 5520;

// CLOCKS AND PORTS
logic clk = 1'b0;
logic ring_clk = 1'b0;

always #(CLOCK_HALF_PS) clk = ~clk;
always #(RING_HALF_PS) ring_clk = ~ring_clk;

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
logic         out_ready = 1'b1;
logic         ring_in_valid = 1'b0;
logic [7:0]   ring_in_data = '0;
wire          ring_out_valid;
wire [7:0]    ring_out_data;
wire [7:0]    scan_out;

trogon_psw #(
  .LANES (LANES)
) dut (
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
  .scan_in        (8'd0),
  .scan_out       (scan_out)
);

// BENCH STATE
longint unsigned cycle = 0;
int              errors = 0;
bit              stall_inputs = 0;
bit              stall_outputs = 0;

logic [127:0] inverse_beats [$];
int           inverse_next = 0;
logic [10:0]  write_addr [$];
logic [63:0]  write_data [$];
logic [63:0]  macro_model [0:2047];
logic [63:0]  snapshot [0:1023];
logic [127:0] expected_beats [$];
bit           expected_last [$];
int           beats_seen = 0;
longint       strobe_cycle = 0;
longint       end_cycle = 0;
bit           rebuild_open = 0;

always @(posedge clk) begin
  cycle <= cycle + 1;
end

// INVERSE STREAM
always @(posedge clk) begin
  if (inv_valid && inv_ready) begin
    inverse_next = inverse_next + 1;
  end

  if (inverse_next < inverse_beats.size() && ((inv_valid && !inv_ready) || !stall_inputs || $urandom_range(3) != 0)) begin
    inv_valid <= 1'b1;
    inv_data <= inverse_beats[inverse_next];
  end else begin
    inv_valid <= 1'b0;
  end
end

// CORRECTION WRITES
always @(posedge clk) begin
  if (corr_valid && corr_ready) begin
    macro_model[corr_addr] = corr_data;
    void'(write_addr.pop_front());
    void'(write_data.pop_front());
  end

  if (cmd_strobe && rst_n) begin
    for (int index = 0; index < 1024; index++) begin
      snapshot[index] = macro_model[{cmd_pattern, index[9:0]}];
    end
    strobe_cycle = cycle;
  end

  if (corr_valid && !(corr_valid && corr_ready)) begin
    corr_valid <= 1'b1;
  end else if (write_addr.size() > 0 && (!stall_inputs || $urandom_range(3) != 0)) begin
    corr_valid <= 1'b1;
    corr_addr <= write_addr[0];
    corr_data <= write_data[0];
  end else begin
    corr_valid <= 1'b0;
  end
end

// RESET CHECKS
// Edge E is the first edge that samples rst_n low. From E + 2 the handshake outputs must be low.
longint reset_edge = -1;
bit     in_reset = 0;

always @(posedge clk) begin
  if (!rst_n && !in_reset) begin
    in_reset = 1;
    reset_edge = cycle;
  end
  if (rst_n) begin
    in_reset = 0;
  end
  if (cycle > 20 && $isunknown({inv_ready, corr_ready, out_valid, out_last, ring_out_valid})) begin
    $display("BENCH FAIL unknown control output at cycle %0d", cycle);
    errors++;
  end
  if (in_reset && cycle > reset_edge + 2 && (inv_ready || corr_ready || out_valid)) begin
    $display("BENCH FAIL handshake output high at cycle %0d, %0d after the reset edge", cycle, cycle - reset_edge);
    errors++;
  end
end

// OUTPUT CHECK
always @(posedge clk) begin
  if (out_valid && out_ready) begin
    if (expected_beats.size() == 0) begin
      $display("BENCH FAIL unexpected output beat at cycle %0d", cycle);
      errors++;
    end else begin
      if (out_data !== expected_beats[0] || out_last !== expected_last[0]) begin
        if (errors < 10) begin
          $display("mismatch beat %0d: got %h last %b, want %h last %b", beats_seen, out_data, out_last,
                   expected_beats[0], expected_last[0]);
        end
        errors++;
      end
      void'(expected_beats.pop_front());
      void'(expected_last.pop_front());
      beats_seen++;
      if (expected_beats.size() == 0) begin
        end_cycle = cycle;
      end
    end
  end

  out_ready <= !stall_outputs || $urandom_range(2) != 0;
end

// REFERENCE
function automatic logic [15:0] finish(longint acc);
  longint value;
  longint fraction;

  value = acc >>> 12;
  fraction = acc & 64'hfff;
  if (fraction > 64'h800 || (fraction == 64'h800 && value[0])) begin
    value = value + 1;
  end
  if (value > 32767) begin
    value = 32767;
  end
  if (value < -32768) begin
    value = -32768;
  end
  return value[15:0];
endfunction

function automatic logic [31:0] entry_of(logic [127:0] beat, int slot);
  return beat[32*slot +: 32];
endfunction

task automatic build_expected(input logic [15:0] mask, input logic [127:0] beats [$]);
  int          active [0:15];
  int          inactive [0:15];
  int          a;
  int          n_inactive;
  int          r;
  int          q;
  longint      acc_re;
  longint      acc_im;
  longint      ore;
  longint      oim;
  longint      cre;
  longint      cim;
  logic [31:0] start;
  logic [31:0] operand;
  logic [31:0] correction;
  logic [31:0] row_entries [0:15];
  logic [127:0] beat;

  a = 0;
  n_inactive = 0;
  for (int n = 0; n < 16; n++) begin
    if (mask[n]) begin
      active[a] = n;
      a++;
    end else begin
      inactive[n_inactive] = n;
      n_inactive++;
    end
  end

  for (int tone = 0; tone < 32; tone++) begin
    for (int j = 0; j < a; j++) begin
      r = active[j];
      for (int u = 0; u < a; u++) begin
        start = entry_of(beats[(tone * 16 + r) * 4 + active[u] / 4], active[u] % 4);
        acc_re = longint'($signed(start[31:16])) <<< 12;
        acc_im = longint'($signed(start[15:0])) <<< 12;
        for (int i = 0; i < n_inactive; i++) begin
          q = i * a + u;
          operand = entry_of(beats[(tone * 16 + r) * 4 + inactive[i] / 4], inactive[i] % 4);
          correction = snapshot[tone * 32 + q / 2][32 * (q % 2) +: 32];
          ore = $signed(operand[31:16]);
          oim = $signed(operand[15:0]);
          cre = $signed(correction[31:16]);
          cim = $signed(correction[15:0]);
          acc_re = acc_re - (ore * cre - oim * cim);
          acc_im = acc_im - (ore * cim + oim * cre);
        end
        row_entries[u] = {finish(acc_re), finish(acc_im)};
      end
      for (int b = 0; b < (a + 3) / 4; b++) begin
        beat = '0;
        for (int m = 0; m < 4; m++) begin
          if (4 * b + m < a) begin
            beat[32*m +: 32] = row_entries[4 * b + m];
          end
        end
        expected_beats.push_back(beat);
        expected_last.push_back(j == a - 1 && b == (a + 3) / 4 - 1);
      end
    end
  end
endtask

// STIMULUS TASKS
function automatic logic [15:0] random_part(int scale);
  int value;
  value = $urandom_range(2 * scale) - scale;
  return value[15:0];
endfunction

task automatic make_inverse(input int scale);
  inverse_beats.delete();
  inverse_next = 0;
  for (int index = 0; index < 2048; index++) begin
    logic [127:0] beat;
    for (int m = 0; m < 4; m++) begin
      beat[32*m +: 32] = {random_part(scale), random_part(scale)};
    end
    inverse_beats.push_back(beat);
  end
endtask

task automatic queue_corrections(input int pattern, input int scale);
  for (int tone = 0; tone < 32; tone++) begin
    for (int pair = 0; pair < 32; pair++) begin
      write_addr.push_back({pattern[0], tone[4:0], pair[4:0]});
      write_data.push_back({random_part(scale), random_part(scale), random_part(scale), random_part(scale)});
    end
  end
endtask

task automatic wait_writes;
  while (write_addr.size() > 0 || corr_valid) begin
    @(posedge clk);
  end
  repeat (4) @(posedge clk);
endtask

task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
  @(posedge ring_clk);
  ring_in_valid <= 1'b1;
  ring_in_data <= 8'h40;
  @(posedge ring_clk);
  ring_in_data <= address;
  @(posedge ring_clk);
  ring_in_data <= value[15:8];
  @(posedge ring_clk);
  ring_in_data <= value[7:0];
  @(posedge ring_clk);
  ring_in_valid <= 1'b0;
  repeat (2) @(posedge ring_clk);
endtask

logic [7:0] ring_bytes [$];

always @(posedge ring_clk) begin
  if (ring_out_valid) begin
    ring_bytes.push_back(ring_out_data);
  end
end

task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
  ring_bytes.delete();
  @(posedge ring_clk);
  ring_in_valid <= 1'b1;
  ring_in_data <= 8'h80;
  @(posedge ring_clk);
  ring_in_data <= address;
  @(posedge ring_clk);
  ring_in_data <= 8'h00;
  @(posedge ring_clk);
  ring_in_data <= 8'h00;
  @(posedge ring_clk);
  ring_in_valid <= 1'b0;
  repeat (3) @(posedge ring_clk);
  if (ring_bytes.size() != 4) begin
    $display("BENCH FAIL ring read returned %0d bytes", ring_bytes.size());
    errors++;
    value = '0;
  end else begin
    value = {ring_bytes[2], ring_bytes[3]};
  end
endtask

task automatic check_status(input logic [2:0] want);
  logic [15:0] value;
  ring_read(8'h03, value);
  if (value[2:1] !== want[2:1]) begin
    $display("BENCH FAIL status %h, want sticky bits %b", value, want[2:1]);
    errors++;
  end
  ring_write(8'h03, 16'h0006);
endtask

task automatic configure(input int pattern, input logic [15:0] mask);
  ring_write(8'h00, 16'h0007);
  ring_write(pattern == 0 ? 8'h01 : 8'h02, mask);
  repeat (30) @(posedge ring_clk);
endtask

task automatic strobe(input logic [15:0] mask, input int pattern);
  @(posedge clk);
  cmd_strobe <= 1'b1;
  cmd_mask <= mask;
  cmd_pattern <= pattern[0];
  @(posedge clk);
  cmd_strobe <= 1'b0;
  @(negedge clk);
endtask

task automatic wait_rebuild(output longint cycles);
  longint limit;
  limit = cycle + 40000;
  while (expected_beats.size() > 0 && cycle < limit) begin
    @(posedge clk);
  end
  if (expected_beats.size() > 0) begin
    $display("BENCH FAIL rebuild did not finish, %0d beats left", expected_beats.size());
    errors++;
    expected_beats.delete();
    expected_last.delete();
  end
  cycles = end_cycle - strobe_cycle;
  repeat (4) @(posedge clk);
endtask

task automatic run_rebuild(input logic [15:0] mask, input int pattern, input int scale, output longint cycles);
  make_inverse(scale);
  configure(pattern, mask);
  wait_writes();
  strobe(mask, pattern);
  build_expected(mask, inverse_beats);
  wait_rebuild(cycles);
endtask

function automatic logic [15:0] block_mask(int inactive, int place);
  int first;
  logic [15:0] mask;
  first = place == 0 ? 0 : place == 1 ? (16 - inactive) / 2 : 16 - inactive;
  mask = 16'hffff;
  for (int n = first; n < first + inactive; n++) begin
    mask[n] = 1'b0;
  end
  return mask;
endfunction

// SEQUENCE
longint cycles;
longint worst [1:16];
logic [15:0] worst_mask [1:16];
int pattern;
string test;

initial begin
  if (!$value$plusargs("test=%s", test)) begin
    test = "sweep";
  end

  repeat (10) @(posedge ring_clk);
  rst_n <= 1'b1;
  ring_rst_n <= 1'b1;
  repeat (20) @(posedge clk);

  if (test == "sweep") begin
    pattern = 0;
    for (int a = 1; a <= 16; a++) begin
      worst[a] = 0;
      for (int place = 0; place < (a == 16 ? 1 : 3); place++) begin
        logic [15:0] mask;
        mask = block_mask(16 - a, place);
        queue_corrections(pattern, a < 8 ? 2000 : 32767);
        run_rebuild(mask, pattern, 32767, cycles);
        $display("a %0d mask %h cycles %0d", a, mask, cycles);
        if (cycles > worst[a]) begin
          worst[a] = cycles;
          worst_mask[a] = mask;
        end
        if (cycles > BUDGET) begin
          $display("BENCH FAIL %0d cycles over the budget", cycles);
          errors++;
        end
        pattern = 1 - pattern;
      end
    end
    for (int a = 1; a <= 16; a++) begin
      $display("worst a %0d: %0d cycles (mask %h)", a, worst[a], worst_mask[a]);
    end
  end

  if (test == "single") begin
    logic [15:0] mask;
    int count;
    if (!$value$plusargs("mask=%h", mask)) begin
      mask = 16'hfc1f;
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 1;
    end
    for (int trial = 0; trial < count; trial++) begin
      pattern = trial % 2;
      queue_corrections(pattern, 32767);
      run_rebuild(mask, pattern, 32767, cycles);
      $display("single mask %h cycles %0d", mask, cycles);
    end
  end

  if (test == "held") begin
    // Writes to the running pattern wait for the end of the rebuild, writes to the other pattern
    // pass at full rate, and the next rebuild on the first pattern sees the held writes.
    logic [15:0] mask;
    int held_taken;
    mask = 16'hfc1f;
    queue_corrections(0, 32767);
    make_inverse(32767);
    configure(0, mask);
    configure(1, mask);
    wait_writes();
    strobe(mask, 0);
    build_expected(mask, inverse_beats);
    queue_corrections(1, 32767);
    begin
      longint first;
      first = cycle;
      wait_writes();
      $display("1024 writes to the other pattern took %0d cycles", cycle - first);
      if (cycle - first > 1024 + 8) begin
        $display("BENCH FAIL writes to the other pattern were stalled");
        errors++;
      end
    end
    for (int index = 0; index < 40; index++) begin
      write_addr.push_back({1'b0, index[4:0], 5'd3});
      write_data.push_back({random_part(32767), random_part(32767), random_part(32767), random_part(32767)});
    end
    repeat (200) @(posedge clk);
    held_taken = 40 - write_addr.size();
    $display("held writes taken during the rebuild: %0d", held_taken);
    if (held_taken > 2) begin
      $display("BENCH FAIL %0d held writes taken", held_taken);
      errors++;
    end
    wait_rebuild(cycles);
    $display("held rebuild cycles %0d", cycles);
    wait_writes();
    run_rebuild(mask, 0, 32767, cycles);
    $display("after held writes cycles %0d", cycles);
    run_rebuild(mask, 1, 32767, cycles);
  end

  if (test == "events") begin
    // An overrun and a mismatch are ignored and set their sticky bits.
    logic [15:0] mask;
    mask = 16'hf00f;
    queue_corrections(0, 32767);
    make_inverse(32767);
    configure(0, mask);
    wait_writes();
    strobe(mask, 0);
    build_expected(mask, inverse_beats);
    repeat (100) @(posedge clk);
    strobe(mask, 0);
    repeat (100) @(posedge clk);
    check_status(3'b010);
    wait_rebuild(cycles);
    strobe(16'h00ff, 0);
    repeat (50) @(posedge clk);
    check_status(3'b100);
    make_inverse(32767);
    strobe(16'hffff, 1);
    build_expected(16'hffff, inverse_beats);
    wait_rebuild(cycles);
    check_status(3'b000);
    run_rebuild(mask, 0, 32767, cycles);
  end

  if (test == "reset") begin
    // A core reset in mid-rebuild, with writes in flight, then a clean rebuild.
    logic [15:0] mask;
    for (int trial = 0; trial < 8; trial++) begin
      mask = 16'hfc1f;
      stall_inputs = trial % 2;
      queue_corrections(0, 32767);
      make_inverse(32767);
      configure(0, mask);
      configure(1, mask);
      wait_writes();
      strobe(mask, 0);
      build_expected(mask, inverse_beats);
      queue_corrections(trial < 4 ? 1 : 0, 32767);
      repeat ($urandom_range(3000, 100)) @(posedge clk);
      rst_n <= 1'b0;
      repeat ($urandom_range(12, 3)) @(posedge clk);
      expected_beats.delete();
      expected_last.delete();
      rst_n <= 1'b1;
      repeat (10) @(posedge clk);
      wait_writes();
      make_inverse(32767);
      repeat (40) @(posedge ring_clk);
      stall_inputs = 0;
      run_rebuild(mask, trial < 4 ? 1 : 0, 32767, cycles);
      $display("after reset %0d cycles %0d", trial, cycles);
    end
  end

  if (test == "ring") begin
    // A ring reset leaves the running rebuild alone and disables the block.
    logic [15:0] mask;
    mask = 16'he007;
    queue_corrections(1, 32767);
    make_inverse(32767);
    configure(1, mask);
    wait_writes();
    strobe(mask, 1);
    build_expected(mask, inverse_beats);
    repeat (300) @(posedge clk);
    ring_rst_n <= 1'b0;
    repeat (5) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (5) @(posedge ring_clk);
    wait_rebuild(cycles);
    $display("ring reset rebuild cycles %0d", cycles);
    strobe(mask, 1);
    repeat (50) @(posedge clk);
    check_status(3'b100);
    run_rebuild(mask, 1, 32767, cycles);
  end

  if (test == "stall") begin
    stall_inputs = 1;
    stall_outputs = 1;
    for (int trial = 0; trial < 6; trial++) begin
      logic [15:0] mask;
      mask = $urandom_range(16'hfffe, 1);
      if (trial == 0) begin
        mask = 16'hffff;
      end
      pattern = trial % 2;
      queue_corrections(pattern, 4000);
      run_rebuild(mask, pattern, 32767, cycles);
      $display("stall mask %h cycles %0d", mask, cycles);
    end
  end

  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL %0d errors", errors);
  end
  $finish;
end

initial begin
  #(64'd2000000000);
  $display("BENCH FAIL watchdog");
  $finish;
end

endmodule
