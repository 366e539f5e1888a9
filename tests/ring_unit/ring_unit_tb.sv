`timescale 1ns/1fs

module ring_unit_tb;

// CLOCK SETTINGS
real clk_period = 0.9435;
real ring_period = 10.0;
real ring_phase = 0.3;
int  check_bounds = 1;
int  seed = 1;

// BOUNDS IN RING CYCLES
localparam real CONFIG_BOUND = 12.0;
localparam real EVENT_BOUND = 12.0;
localparam real BUSY_BOUND = 4.0;

bit clk;
bit ring_clk;

// DESIGN
logic        rst_n;
logic        ring_rst_n;
logic        test_mode;
logic        ring_in_valid;
logic [7:0]  ring_in_data;
logic        event_overrun;
logic        event_mismatch;
logic        busy;

wire         reset_request;
wire         core_reset;
wire         ring_reset;
wire         ring_out_valid;
wire  [7:0]  ring_out_data;
wire         cfg_valid;
wire         cfg_enable;
wire  [1:0]  cfg_pattern_valid;
wire  [15:0] cfg_subset0;
wire  [15:0] cfg_subset1;
wire         cfg_req;
wire         cfg_ack;
wire  [34:0] cfg_snapshot;
wire  [1:0]  event_req;
wire  [1:0]  event_ack;
wire         busy_sync_src;

psw_core_reset u_core_reset (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .reset_request (reset_request),
  .core_reset    (core_reset)
);

psw_reset_sync u_ring_reset (
  .clk           (ring_clk),
  .reset_n_async (ring_rst_n),
  .test_mode     (test_mode),
  .reset         (ring_reset)
);

psw_core_config u_core (
  .clk               (clk),
  .core_reset        (core_reset),
  .ring_rst_n        (ring_rst_n),
  .cfg_valid         (cfg_valid),
  .cfg_enable        (cfg_enable),
  .cfg_pattern_valid (cfg_pattern_valid),
  .cfg_subset0       (cfg_subset0),
  .cfg_subset1       (cfg_subset1),
  .event_overrun     (event_overrun),
  .event_mismatch    (event_mismatch),
  .busy              (busy),
  .cfg_req           (cfg_req),
  .cfg_ack           (cfg_ack),
  .cfg_snapshot      (cfg_snapshot),
  .event_req         (event_req),
  .event_ack         (event_ack),
  .busy_sync_src     (busy_sync_src)
);

psw_ring_node u_ring (
  .ring_clk       (ring_clk),
  .ring_reset     (ring_reset),
  .ring_in_valid  (ring_in_valid),
  .ring_in_data   (ring_in_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .cfg_req        (cfg_req),
  .cfg_ack        (cfg_ack),
  .cfg_snapshot   (cfg_snapshot),
  .event_req      (event_req),
  .event_ack      (event_ack),
  .busy_sync_src  (busy_sync_src)
);

// RESULTS
int  errors;
real worst_config = 0.0;
real worst_event = 0.0;
real worst_busy = 0.0;
real worst_copy_drop = 0.0;
real worst_restart = 0.0;
real worst_ring_restart = 0.0;

function automatic void fail(string message);
  errors++;
  $display("ERROR %0.3f ns: %s", $realtime, message);
endfunction

function automatic real in_ring_cycles(realtime span);
  return span / ring_period;
endfunction

// RING MODEL
// Expected ring output and ring registers, kept from the same synchronized reset as the node.
int       model_next;                  // next byte of the open frame, -1 when none
bit       model_previous_valid = 1'b1;
bit [7:0] model_header;
bit [7:0] model_address;
bit [7:0] model_high;
bit [15:0] model_read;
bit       model_status_read;
bit [2:0] model_control;
bit [15:0] model_subset0;
bit [15:0] model_subset1;
bit       expect_valid;
bit [7:0] expect_data;
bit       expect_checked;
bit       model_started;               // the ring reset has acted once

function automatic bit [15:0] model_value(bit [7:0] address);
  case (address)
    8'h00: return {13'd0, model_control};
    8'h01: return model_subset0;
    8'h02: return model_subset1;
    default: return 16'd0;
  endcase
endfunction

always @(posedge ring_clk) begin
  bit header;
  bit body;
  int position;
  bit [1:0] op;
  bit here;

  header = ring_in_valid && !model_previous_valid;
  body = ring_in_valid && model_previous_valid && model_next > 0;
  expect_valid = 1'b0;
  expect_data = 8'd0;
  expect_checked = 1'b1;

  if (ring_reset) begin
    model_started = 1'b1;
    model_next = -1;
    model_control = 3'd0;
    model_subset0 = 16'd0;
    model_subset1 = 16'd0;
  end else if (header || body) begin
    position = header ? 0 : model_next;
    expect_valid = 1'b1;
    expect_data = ring_in_data;

    if (position == 0) begin
      model_header = ring_in_data;
      if (ring_in_data[7:6] == 2'b01 || ring_in_data[7:6] == 2'b10) begin
        expect_data = ring_in_data[5:0] == 0 ? 8'hC0 : ring_in_data - 8'd1;
      end
    end

    op = model_header[7:6];
    here = model_header[5:0] == 0;

    if (position == 1) begin
      model_address = ring_in_data;
    end

    if (position == 2) begin
      model_high = ring_in_data;
      model_read = model_value(model_address);
      model_status_read = model_address == 8'h03;
      if (op == 2'b10 && here) begin
        expect_data = model_read[15:8];
        expect_checked = !model_status_read;
      end
    end

    if (position == 3) begin
      if (op == 2'b10 && here) begin
        expect_data = model_read[7:0];
        expect_checked = !model_status_read;
      end
      if (op == 2'b01 && here) begin
        case (model_address)
          8'h00: model_control = ring_in_data[2:0];
          8'h01: model_subset0 = {model_high, ring_in_data};
          8'h02: model_subset1 = {model_high, ring_in_data};
          default: ;
        endcase
      end
    end

    model_next = position == 3 ? -1 : position + 1;
  end else begin
    model_next = -1;
  end

  model_previous_valid = ring_in_valid;
end

always @(negedge ring_clk) begin
  if (model_started) begin
    if (ring_out_valid !== expect_valid) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
    end else if (expect_checked && ring_out_data !== expect_data) begin
      fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expect_data));
    end

    if (u_ring.control !== model_control || u_ring.subset0 !== model_subset0 || u_ring.subset1 !== model_subset1) begin
      fail($sformatf("ring registers %h %h %h, expected %h %h %h", u_ring.control, u_ring.subset0, u_ring.subset1,
                     model_control, model_subset0, model_subset1));
    end
  end
end

function automatic bit [34:0] model_config();
  return {model_subset1, model_subset0, model_control};
endfunction

function automatic bit [34:0] core_copy();
  return {cfg_subset1, cfg_subset0, cfg_pattern_valid, cfg_enable};
endfunction

// CROSSING MONITORS
bit        previous_ack;
bit [34:0] previous_snapshot;
bit        ring_reset_seen;
bit        core_reset_seen;
bit        ring_in_reset_seen;
bit        stale_watch;
bit        stale_check = 1'b1;
int        set_count[2];
realtime   set_time[2][$];
int        clear_coincidences;
realtime   clear_time;

always @(posedge ring_clk) begin
  if (previous_ack && cfg_ack && cfg_snapshot !== previous_snapshot) begin
    fail("cfg_snapshot changed while cfg_ack was high");
  end
  previous_ack = cfg_ack;
  previous_snapshot = cfg_snapshot;
  ring_reset_seen = ring_reset;

  for (int n = 0; n < 2; n++) begin
    if (!ring_reset && u_ring.event_set[n]) begin
      set_count[n]++;
      set_time[n].push_back($realtime);
    end
  end

  if (!ring_reset && u_ring.status_clear[0]) begin
    clear_time = $realtime;
    if (u_ring.event_set[0]) begin
      clear_coincidences++;
    end
  end
end

always @(negedge ring_clk) begin
  if (ring_reset_seen && (cfg_ack || event_ack != 2'b00 || u_ring.sticky != 2'b00)) begin
    fail("ring handshake or sticky bits not cleared by the ring reset");
  end
end

always @(posedge clk) begin
  core_reset_seen = core_reset;
  ring_in_reset_seen = u_core.ring_in_reset;
  if (u_core.ring_in_reset) begin
    stale_watch = 1'b1;
  end
end

// Once the core has seen a ring reset, any copy it reports must hold the reset values until the next write.
always @(negedge clk) begin
  if ((core_reset_seen || ring_in_reset_seen) && (cfg_valid || cfg_req || event_req != 2'b00)) begin
    fail("core handshake or copy not cleared by a reset");
  end
  if (stale_watch && stale_check && cfg_valid && core_copy() != 35'd0) begin
    fail($sformatf("stale configuration copy %h after a ring reset", core_copy()));
  end
end

// RING DRIVER
task automatic ring_byte(bit valid, bit [7:0] data);
  @(negedge ring_clk);
  ring_in_valid = valid;
  ring_in_data = valid ? data : 8'd0;
endtask

task automatic send_frame(bit [1:0] op, bit [5:0] hop, bit [7:0] address, bit [15:0] data,
                          output bit [7:0] response[4], output realtime last_edge);
  bit [7:0] frame[4];

  if (op == 2'b01) begin
    stale_watch = 1'b0;
  end
  frame = '{{op, hop}, address, data[15:8], data[7:0]};
  ring_byte(1'b0, 8'd0);
  for (int i = 0; i < 4; i++) begin
    ring_byte(1'b1, frame[i]);
    if (i > 0) begin
      response[i - 1] = ring_out_data;
    end
  end
  @(posedge ring_clk);
  last_edge = $realtime;
  ring_byte(1'b0, 8'd0);
  response[3] = ring_out_data;
endtask

task automatic write_register(bit [7:0] address, bit [15:0] data, output realtime last_edge);
  bit [7:0] response[4];

  send_frame(2'b01, 6'd0, address, data, response, last_edge);
  if (response[0] != 8'hC0 || response[1] != address || {response[2], response[3]} != data) begin
    fail($sformatf("write response %p", response));
  end
endtask

task automatic read_register(bit [7:0] address, output bit [15:0] data);
  bit [7:0] response[4];
  realtime last_edge;

  send_frame(2'b10, 6'd0, address, 16'hFFFF, response, last_edge);
  if (response[0] != 8'hC0 || response[1] != address) begin
    fail($sformatf("read response %p", response));
  end
  data = {response[2], response[3]};
endtask

// CORE DRIVER
task automatic pulse_event(int n);
  @(negedge clk);
  if (n == 0) begin
    event_overrun = 1'b1;
  end else begin
    event_mismatch = 1'b1;
  end
  @(negedge clk);
  event_overrun = 1'b0;
  event_mismatch = 1'b0;
endtask

task automatic wait_ring(int cycles);
  repeat (cycles) @(posedge ring_clk);
endtask

task automatic wait_clk(int cycles);
  repeat (cycles) @(posedge clk);
endtask

task automatic wait_events_idle();
  int guard;

  guard = 0;
  while ((u_core.pending != 0 || event_req != 0 || event_ack != 0 || u_core.event_ack_sync != 0) && guard < 400) begin
    wait_ring(1);
    guard++;
  end
  wait_ring(4);
  if (guard >= 400) begin
    fail("event handshake did not go idle");
  end
endtask

// Waits until the core copy holds the ring registers and returns the time taken from a given edge.
task automatic wait_copy(realtime from_edge, output real cycles);
  int guard;

  guard = 0;
  while (!(cfg_valid && core_copy() == model_config()) && guard < 20000) begin
    @(posedge clk);
    guard++;
  end
  cycles = in_ring_cycles($realtime - from_edge);
  if (guard >= 20000) begin
    fail("configuration copy never followed the ring registers");
  end
endtask

// TESTS
task automatic power_up();
  real cycles;

  rst_n = 1'b0;
  ring_rst_n = 1'b0;
  test_mode = 1'b0;
  ring_in_valid = 1'b0;
  ring_in_data = 8'd0;
  event_overrun = 1'b0;
  event_mismatch = 1'b0;
  busy = 1'b0;
  wait_ring(10);
  @(negedge clk);
  rst_n = 1'b1;
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
  wait (!core_reset && !ring_reset);
  wait_copy($realtime, cycles);
  if (core_copy() != 35'd0) begin
    fail("no reset copy after power-up");
  end
  if ($isunknown({reset_request, core_reset, ring_reset, cfg_valid, core_copy(), cfg_req, event_req, busy_sync_src,
                  cfg_ack, cfg_snapshot, event_ack, ring_out_valid, ring_out_data})) begin
    fail("unknown output after power-up");
  end
endtask

task automatic test_core_reset_timing();
  int edges;

  $display("core reset timing");
  @(posedge clk);
  #(clk_period / 4);
  rst_n = 1'b0;
  edges = 0;
  while (!core_reset) begin
    @(posedge clk);
    #(clk_period / 4);
    edges++;
    if (edges == 1 && reset_request) begin
      fail("reset_request high at edge E");
    end
    if (edges == 2 && !reset_request) begin
      fail("reset_request low after edge E + 1");
    end
    if (edges > 10) begin
      break;
    end
  end
  if (edges != 5) begin
    fail($sformatf("core_reset rose after edge E + %0d, expected E + 4", edges - 1));
  end
  wait_clk(8);
  #(clk_period / 4);
  rst_n = 1'b1;
  edges = 0;
  while (core_reset) begin
    @(posedge clk);
    #(clk_period / 4);
    edges++;
    if (edges == 2 && reset_request) begin
      fail("reset_request still high after release edge + 1");
    end
    if (edges > 10) begin
      break;
    end
  end
  if (edges != 5) begin
    fail($sformatf("core_reset fell after release edge + %0d, expected + 4", edges - 1));
  end

  test_mode = 1'b1;
  #(clk_period / 3);
  rst_n = 1'b0;
  #(clk_period / 10);
  if (!reset_request || !core_reset) begin
    fail("test_mode does not pass rst_n straight through");
  end
  #(clk_period * 3);
  rst_n = 1'b1;
  #(clk_period / 10);
  if (reset_request || core_reset) begin
    fail("test_mode release does not pass straight through");
  end
  wait_clk(8);
  test_mode = 1'b0;
  wait_ring(20);
endtask

task automatic test_ring_reset_timing();
  int edges;
  realtime fall;
  real drop;

  $display("ring reset timing");
  @(posedge ring_clk);
  #(ring_period / 4);
  ring_rst_n = 1'b0;
  fall = $realtime;
  fork
    begin
      while (cfg_valid) begin
        @(posedge clk);
      end
      drop = ($realtime - fall) / clk_period;
      if (drop > worst_copy_drop) begin
        worst_copy_drop = drop;
      end
    end
    begin
      edges = 0;
      while (!ring_reset && edges < 10) begin
        @(posedge ring_clk);
        #(ring_period / 4);
        edges++;
      end
    end
  join
  if (edges != 2) begin
    fail($sformatf("ring reset took effect at edge R + %0d, expected R + 2", edges));
  end
  wait_ring(4);
  #(ring_period / 4);
  ring_rst_n = 1'b1;
  edges = 0;
  while (ring_reset && edges < 10) begin
    @(posedge ring_clk);
    #(ring_period / 4);
    edges++;
  end
  if (edges != 2) begin
    fail($sformatf("ring reset released after edge + %0d, expected + 2", edges));
  end

  test_mode = 1'b1;
  #(ring_period / 3);
  ring_rst_n = 1'b0;
  #(ring_period / 10);
  if (!ring_reset) begin
    fail("test_mode does not pass ring_rst_n straight through");
  end
  ring_rst_n = 1'b1;
  #(ring_period / 10);
  if (ring_reset) begin
    fail("test_mode ring release does not pass straight through");
  end
  wait_ring(4);
  test_mode = 1'b0;
  wait_ring(20);
endtask

task automatic test_config_latency(int writes);
  realtime last_edge;
  real cycles;
  bit [15:0] value;

  $display("configuration latency, %0d writes", writes);
  for (int i = 0; i < writes; i++) begin
    value = 16'($urandom);
    case (i % 3)
      0: write_register(8'h00, {13'd0, value[2:0]}, last_edge);
      1: write_register(8'h01, value, last_edge);
      2: write_register(8'h02, value, last_edge);
    endcase
    wait_copy(last_edge, cycles);
    if (cycles > worst_config) begin
      worst_config = cycles;
    end
    repeat ($urandom_range(0, 7)) @(posedge clk);
  end

  read_register(8'h00, value);
  if (value != {13'd0, model_control}) begin
    fail($sformatf("CONTROL read %h", value));
  end
  read_register(8'h01, value);
  if (value != model_subset0) begin
    fail($sformatf("SUBSET0 read %h", value));
  end
  read_register(8'h02, value);
  if (value != model_subset1) begin
    fail($sformatf("SUBSET1 read %h", value));
  end
  read_register(8'h07, value);
  if (value != 16'd0) begin
    fail($sformatf("unused address read %h", value));
  end
endtask

task automatic test_busy(int rounds);
  realtime start;
  real cycles;

  $display("busy latency, %0d rounds", rounds);
  for (int i = 0; i < rounds; i++) begin
    repeat ($urandom_range(1, 40)) @(negedge clk);
    busy = ~busy;
    @(posedge clk);
    start = $realtime;
    while (u_ring.busy_sync !== busy) begin
      @(posedge ring_clk);
    end
    cycles = in_ring_cycles($realtime - start);
    if (cycles > worst_busy) begin
      worst_busy = cycles;
    end
  end
  busy = 1'b0;
  wait_ring(6);
endtask

task automatic clear_status();
  realtime last_edge;
  bit [15:0] value;

  wait_events_idle();
  write_register(8'h03, 16'h0006, last_edge);
  read_register(8'h03, value);
  if (value[2:1] != 2'b00) begin
    fail($sformatf("STATUS %h after clearing", value));
  end
endtask

// Two events a given number of core cycles apart, each measured to the handshake that reports it.
task automatic event_pair(int first, int second, int gap);
  realtime first_edge;
  realtime second_edge;
  int count_first;
  int count_second;
  real cycles;

  count_first = set_count[first];
  count_second = set_count[second];
  @(negedge clk);
  if (first == 0) event_overrun = 1'b1;
  else event_mismatch = 1'b1;
  @(posedge clk);
  first_edge = $realtime;
  @(negedge clk);
  event_overrun = 1'b0;
  event_mismatch = 1'b0;
  repeat (gap - 1) @(negedge clk);
  if (second == 0) event_overrun = 1'b1;
  else event_mismatch = 1'b1;
  @(posedge clk);
  second_edge = $realtime;
  @(negedge clk);
  event_overrun = 1'b0;
  event_mismatch = 1'b0;
  wait_events_idle();

  if (first == second) begin
    if (set_count[first] != count_first + 2) begin
      fail($sformatf("events %0d clk apart gave %0d handshakes", gap, set_count[first] - count_first));
      return;
    end
    cycles = in_ring_cycles(set_time[first][count_first + 1] - second_edge);
  end else begin
    if (set_count[first] != count_first + 1 || set_count[second] != count_second + 1) begin
      fail($sformatf("events %0d clk apart not both reported", gap));
      return;
    end
    cycles = in_ring_cycles(set_time[second][count_second] - second_edge);
  end
  if (cycles > worst_event) begin
    worst_event = cycles;
  end
  cycles = in_ring_cycles(set_time[first][count_first] - first_edge);
  if (cycles > worst_event) begin
    worst_event = cycles;
  end
endtask

task automatic test_events();
  bit [15:0] value;
  int count;

  $display("status events");
  clear_status();
  event_pair(0, 0, 4);
  read_register(8'h03, value);
  if (value[2:1] != 2'b01) begin
    fail($sformatf("STATUS %h after two overruns", value));
  end
  clear_status();
  event_pair(0, 1, 4);
  read_register(8'h03, value);
  if (value[2:1] != 2'b11) begin
    fail($sformatf("STATUS %h after overrun and mismatch", value));
  end
  clear_status();
  pulse_event(1);
  wait_events_idle();
  read_register(8'h03, value);
  if (value[2:1] != 2'b10) begin
    fail($sformatf("STATUS %h after a mismatch following a clear", value));
  end
  clear_status();

  for (int gap = 1; gap < 140; gap += 3) begin
    event_pair(gap % 2, gap % 2, gap);
  end
  for (int gap = 2; gap < 140; gap += 5) begin
    event_pair(0, 1, gap);
  end

  // three events on consecutive cycles take two handshakes
  count = set_count[0];
  @(negedge clk);
  event_overrun = 1'b1;
  repeat (3) @(negedge clk);
  event_overrun = 1'b0;
  wait_events_idle();
  if (set_count[0] != count + 2) begin
    fail($sformatf("three close events took %0d handshakes", set_count[0] - count));
  end
  clear_status();
endtask

// A clear and an event reach STATUS at swept offsets. At a common edge the bit stays set.
task automatic test_set_wins();
  bit [7:0] frame[4];
  bit [15:0] value;
  realtime set_edge;
  int count;
  bit expected;

  $display("set against clear");
  frame = '{8'h40, 8'h03, 8'h00, 8'h06};
  for (int step = 0; step < 40; step++) begin
    clear_status();
    count = set_count[0];
    fork
      begin
        ring_byte(1'b0, 8'd0);
        for (int i = 0; i < 4; i++) begin
          ring_byte(1'b1, frame[i]);
        end
        ring_byte(1'b0, 8'd0);
      end
      begin
        @(negedge ring_clk);
        #(ring_period * (1.0 + step * 0.075));
        pulse_event(0);
      end
    join
    wait_events_idle();
    if (set_count[0] != count + 1) begin
      fail("overrun not reported once");
      continue;
    end
    set_edge = set_time[0][count];
    expected = set_edge >= clear_time;
    read_register(8'h03, value);
    if (value[1] != expected) begin
      fail($sformatf("overrun %b, expected %b (set at %0t, clear at %0t)", value[1], expected, set_edge, clear_time));
    end
  end
  if (clear_coincidences == 0) begin
    fail("no event met a clear at the same edge");
  end
  clear_status();
endtask

// Core reset pulse, then the time to a fresh copy
task automatic core_reset_pulse(int width);
  realtime release_edge;
  real cycles;

  @(negedge clk);
  rst_n = 1'b0;
  wait_clk(width);
  @(negedge clk);
  rst_n = 1'b1;
  while (core_reset) begin
    @(posedge clk);
  end
  release_edge = $realtime;
  wait_copy(release_edge, cycles);
  if (cycles > worst_restart) begin
    worst_restart = cycles;
  end
endtask

task automatic test_core_reset_handshakes();
  realtime last_edge;
  bit [15:0] value;
  int count;

  $display("core reset in mid-handshake");
  write_register(8'h01, 16'hA5C3, last_edge);
  write_register(8'h00, 16'h0005, last_edge);
  for (int i = 0; i < 12; i++) begin
    if (i % 2 == 0) begin
      wait (cfg_ack);
    end else begin
      wait (cfg_req && !cfg_ack);
    end
    repeat ($urandom_range(0, 12)) @(posedge clk);
    core_reset_pulse($urandom_range(8, 30));
  end

  clear_status();
  for (int i = 0; i < 8; i++) begin
    count = set_count[0];
    pulse_event(0);
    if (i % 2 == 0) begin
      wait (event_req[0]);
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end else begin
      wait (u_ring.event_acknowledge[0]);
    end
    core_reset_pulse($urandom_range(8, 30));
    wait_events_idle();
    wait_ring(30);
    if (i % 2 == 1 && set_count[0] != count + 1) begin
      fail("event acknowledged before a core reset not reported once");
    end
    if (set_count[0] > count + 1) begin
      fail("core reset gave a false event");
    end
  end

  // single event, clear, then a core reset alone
  clear_status();
  count = set_count[0];
  pulse_event(0);
  wait_events_idle();
  clear_status();
  core_reset_pulse(12);
  wait_ring(40);
  read_register(8'h03, value);
  if (value[2:1] != 2'b00 || set_count[0] != count + 1) begin
    fail($sformatf("STATUS %h after a core reset following one event", value));
  end

  // event in the first cycle after release
  count = set_count[1];
  @(negedge clk);
  rst_n = 1'b0;
  wait_clk(10);
  @(negedge clk);
  rst_n = 1'b1;
  wait (!core_reset);
  @(negedge clk);
  event_mismatch = 1'b1;
  @(negedge clk);
  event_mismatch = 1'b0;
  wait_events_idle();
  if (set_count[1] != count + 1) begin
    fail("event in the first cycle after a core reset lost");
  end
  clear_status();
endtask

task automatic ring_reset_pulse(int width);
  realtime fall;
  real drop;
  bit was_valid;

  @(negedge ring_clk);
  was_valid = cfg_valid;
  ring_rst_n = 1'b0;
  fall = $realtime;
  while (cfg_valid && $realtime - fall < 20 * clk_period) begin
    @(posedge clk);
  end
  drop = ($realtime - fall) / clk_period;
  if (was_valid && drop > worst_copy_drop) begin
    worst_copy_drop = drop;
  end
  repeat (width) @(negedge ring_clk);
  ring_rst_n = 1'b1;
  wait (ring_reset);
  wait (!ring_reset);
endtask

task automatic test_ring_reset_handshakes();
  realtime last_edge;
  real cycles;
  bit [15:0] value;
  int count;

  $display("ring reset in mid-handshake");
  for (int i = 0; i < 16; i++) begin
    write_register(8'h02, 16'h3C5A ^ i[15:0], last_edge);
    write_register(8'h00, 16'h0007, last_edge);
    wait_copy(last_edge, cycles);
    case (i % 3)
      0: wait (cfg_ack);
      1: wait (cfg_req && !cfg_ack);
      2: wait (!cfg_req && cfg_ack);
    endcase
    repeat ($urandom_range(0, 15)) @(posedge clk);
    ring_reset_pulse(1 + i % 4);
    last_edge = $realtime;
    wait_copy(last_edge, cycles);
    if (cycles > worst_ring_restart) begin
      worst_ring_restart = cycles;
    end
    if (core_copy() != 35'd0) begin
      fail("copy after a ring reset does not hold the reset values");
    end
  end

  for (int i = 0; i < 12; i++) begin
    clear_status();
    count = set_count[0];
    pulse_event(0);
    case (i % 3)
      0: wait (event_req[0]);
      1: wait (u_ring.event_acknowledge[0]);
      2: wait_events_idle();
    endcase
    repeat ($urandom_range(0, 6)) @(posedge clk);
    ring_reset_pulse(1 + i % 3);
    wait_ring(40);
    if (set_count[0] > count + 1) begin
      fail("ring reset gave a false event");
    end
    read_register(8'h03, value);
    if (value[2:1] != 2'b00) begin
      fail($sformatf("STATUS %h after a ring reset", value));
    end
  end

  // event in the first core cycle after the core sees the release
  count = set_count[0];
  ring_reset_pulse(3);
  wait (!u_core.ring_in_reset);
  @(negedge clk);
  event_overrun = 1'b1;
  @(negedge clk);
  event_overrun = 1'b0;
  wait_events_idle();
  if (set_count[0] != count + 1) begin
    fail("event in the first cycle after a ring reset lost");
  end
  clear_status();
endtask

// Frames separated by one idle cycle, with the ring reset taking effect on a chosen byte.
task automatic test_ring_reset_frames();
  bit       stream_valid[$];
  bit [7:0] stream_data[$];
  bit [15:0] value;
  int target;

  $display("ring reset at each frame position");
  stale_check = 1'b0;
  for (int gap = 0; gap < 2; gap++) begin
    for (int position = -1; position < 4; position++) begin
      for (int width = 1; width < 5; width++) begin
        stream_valid.delete();
        stream_data.delete();
        for (int frame = 0; frame < 8; frame++) begin
          if (gap == 1 || frame == 0) begin
            stream_valid.push_back(1'b0);
            stream_data.push_back(8'd0);
          end
          stream_valid.push_back(1'b1);
          stream_data.push_back(frame == 5 ? 8'h83 : 8'h40);
          stream_valid.push_back(1'b1);
          stream_data.push_back(frame % 3 == 2 ? 8'h00 : 8'h01);
          stream_valid.push_back(1'b1);
          stream_data.push_back(8'h10 + frame[7:0]);
          stream_valid.push_back(1'b1);
          stream_data.push_back({4'(position + 1), 4'(width)});
        end
        target = (gap == 1 ? 11 : 9) + position;

        for (int i = 0; i < stream_valid.size(); i++) begin
          @(negedge ring_clk);
          ring_in_valid = stream_valid[i];
          ring_in_data = stream_data[i];
          if (i == target - 1 && ring_reset) begin
            fail("ring reset took effect before the chosen byte");
          end
          if (i == target && !ring_reset) begin
            fail("ring reset not in effect at the chosen byte");
          end
          if (i == target - 2) begin
            ring_rst_n = 1'b0;
          end
          if (i == target - 2 + width) begin
            ring_rst_n = 1'b1;
          end
        end
        ring_byte(1'b0, 8'd0);
        wait (!ring_reset);
        wait_ring(4);
        read_register(8'h00, value);
        read_register(8'h01, value);
        if (value != model_subset0) begin
          fail($sformatf("SUBSET0 %h after reset at position %0d", value, position));
        end
        read_register(8'h02, value);
      end
    end
  end

  // frame in the first cycle after the ring reset ends
  ring_byte(1'b0, 8'd0);
  ring_rst_n = 1'b0;
  wait_ring(4);
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
  while (ring_reset) begin
    @(negedge ring_clk);
  end
  ring_in_valid = 1'b1;
  ring_in_data = 8'h40;
  ring_byte(1'b1, 8'h01);
  ring_byte(1'b1, 8'hBE);
  ring_byte(1'b1, 8'hEF);
  ring_byte(1'b0, 8'd0);
  read_register(8'h01, value);
  if (value != 16'hBEEF) begin
    fail($sformatf("write in the first cycle after a ring reset lost (SUBSET0 %h)", value));
  end
  stale_check = 1'b1;
endtask

task automatic test_ring_forwarding();
  bit [7:0] response[4];
  realtime last_edge;

  $display("forwarding");
  send_frame(2'b01, 6'd3, 8'h01, 16'h1234, response, last_edge);
  if (response[0] != 8'h42 || model_subset0 == 16'h1234) begin
    fail("write with hop 3 not forwarded with hop 2");
  end
  send_frame(2'b10, 6'd1, 8'h01, 16'h5555, response, last_edge);
  if (response[0] != 8'h80 || {response[2], response[3]} != 16'h5555) begin
    fail("read with hop 1 not forwarded with hop 0");
  end
  send_frame(2'b00, 6'd0, 8'h01, 16'h7777, response, last_edge);
  send_frame(2'b11, 6'd0, 8'h01, 16'h7777, response, last_edge);
  if (model_subset0 == 16'h7777) begin
    fail("op none or response wrote a register");
  end

  // cut short, fifth byte, and a write to an unused address
  ring_byte(1'b0, 8'd0);
  ring_byte(1'b1, 8'h40);
  ring_byte(1'b1, 8'h01);
  ring_byte(1'b1, 8'h66);
  ring_byte(1'b0, 8'd0);
  ring_byte(1'b1, 8'h40);
  ring_byte(1'b1, 8'h01);
  ring_byte(1'b1, 8'h99);
  ring_byte(1'b1, 8'h99);
  ring_byte(1'b1, 8'h40);
  ring_byte(1'b1, 8'h01);
  ring_byte(1'b0, 8'd0);
  send_frame(2'b01, 6'd0, 8'h09, 16'hFFFF, response, last_edge);
  wait_ring(4);
  if (model_subset0 != 16'h9999) begin
    fail("framing model lost the complete frame");
  end
endtask

// MAIN
initial begin
  void'($value$plusargs("clk_ns=%f", clk_period));
  void'($value$plusargs("ring_ns=%f", ring_period));
  void'($value$plusargs("ring_phase_ns=%f", ring_phase));
  void'($value$plusargs("bounds=%d", check_bounds));
  void'($value$plusargs("seed=%d", seed));
  void'($urandom(seed));
  $display("clk %0.4f ns, ring_clk %0.4f ns, phase %0.3f ns, seed %0d", clk_period, ring_period, ring_phase, seed);

  fork
    forever #(clk_period / 2.0) clk = ~clk;
    begin
      #(ring_phase);
      forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
    begin
      #(5.0e6);
      fail("watchdog");
      $fatal(1, "UNIT FAIL");
    end
  join_none

  power_up();
  test_core_reset_timing();
  test_ring_reset_timing();
  test_ring_forwarding();
  test_config_latency(60);
  test_busy(40);
  test_events();
  test_set_wins();
  test_core_reset_handshakes();
  test_ring_reset_handshakes();
  test_ring_reset_frames();
  test_config_latency(20);

  $display("worst configuration latency   %6.2f ring cycles (bound %0.0f)", worst_config, CONFIG_BOUND);
  $display("worst event latency           %6.2f ring cycles (bound %0.0f)", worst_event, EVENT_BOUND);
  $display("worst busy latency            %6.2f ring cycles (bound %0.0f)", worst_busy, BUSY_BOUND);
  $display("worst copy after core reset   %6.2f ring cycles (bound %0.0f)", worst_restart, CONFIG_BOUND);
  $display("worst copy after ring reset   %6.2f ring cycles", worst_ring_restart);
  $display("worst copy drop on ring reset %6.2f clk cycles (bound 4)", worst_copy_drop);
  if (check_bounds != 0) begin
    if (worst_config > CONFIG_BOUND) fail("configuration latency bound");
    if (worst_event > EVENT_BOUND) fail("event latency bound");
    if (worst_busy > BUSY_BOUND) fail("busy latency bound");
    if (worst_restart > CONFIG_BOUND) fail("copy after reset bound");
    if (worst_copy_drop > 4.0) fail("copy drop bound");
  end else begin
    $display("bounds not checked at this clock ratio");
  end

  if (errors != 0) begin
    $fatal(1, "UNIT FAIL, %0d errors", errors);
  end
  $display("UNIT PASS");
  $finish;
end

endmodule
