module trogon_psw_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psw_tb_reference::*;

  // RING CODES
  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] SUBSET0 = 8'h01;
  localparam logic [7:0] SUBSET1 = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;

  // STROBE OUTCOMES
  localparam int STARTS = 1;
  localparam int OVERRUN = 2;
  localparam int MISMATCH = 4;
  localparam int QUIET = 8;

  // STROBE TIMING
  localparam int AT_ONCE = 0;
  localparam int AT_LAST_BEAT = 1;
  localparam int AFTER_LAST_BEAT = 2;

  // RING EXPECTATIONS
  localparam int RING_IDLE = 0;
  localparam int RING_BYTE = 1;
  localparam int RING_READ_HIGH = 2;
  localparam int RING_READ_LOW = 3;
  localparam int IDLE_POSITION = 4;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_MARGIN = 2.0 * RING_PERIOD;
  localparam real NEVER = 1.0e15;
  localparam longint FOREVER = 64'h0fff_ffff_ffff_ffff;

  // CLOCKS
  real clk_period = 0.9435;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint clk_edges = 0;
  longint ring_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that the two clocks keep no fixed phase.
  initial begin
    #3.71;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) clk_edges = clk_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;

  // DEVICE UNDER TEST
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic inv_valid = 1'b0;
  logic [127:0] inv_data = '0;
  logic corr_valid = 1'b0;
  logic [10:0] corr_addr = '0;
  logic [63:0] corr_data = '0;
  logic cmd_strobe = 1'b0;
  logic [15:0] cmd_mask = '0;
  logic cmd_pattern = 1'b0;
  logic out_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire inv_ready;
  wire corr_ready;
  wire out_valid;
  wire [127:0] out_data;
  wire out_last;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

  trogon_psw dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .inv_valid(inv_valid),
    .inv_data(inv_data),
    .inv_ready(inv_ready),
    .corr_valid(corr_valid),
    .corr_addr(corr_addr),
    .corr_data(corr_data),
    .corr_ready(corr_ready),
    .cmd_strobe(cmd_strobe),
    .cmd_mask(cmd_mask),
    .cmd_pattern(cmd_pattern),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REPORTING
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", error_count, test_name);
      $fatal(1, "testbench found errors");
    end
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("%0.3f ns  ERROR  %s", $realtime, message);
    if (error_count >= 10)
      finish_bench();
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns  %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // Own generators keep a run identical in every simulator and from any start state.
  longint unsigned data_random = 64'h0123_4567_89ab_cdef;
  longint unsigned stall_random = 64'h5555_3333_0f0f_7777;
  longint unsigned ring_random = 64'h2468_ace0_1357_9bdf;

  function automatic logic [31:0] next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int data_below(input int limit);
    logic [31:0] value = next_random(data_random);
    return int'(value % 32'(limit));
  endfunction

  function automatic int stall_below(input int limit);
    logic [31:0] value = next_random(stall_random);
    return int'(value % 32'(limit));
  endfunction

  function automatic bit stall_chance(input int percent);
    return stall_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(stall_random), next_random(stall_random),
            next_random(stall_random), next_random(stall_random)};
  endfunction

  // TEST DATA
  function automatic logic [15:0] edge_value();
    case (data_below(8))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h8001;
      3: return 16'hffff;
      4: return 16'h0001;
      5: return 16'h0000;
      6: return 16'h4000;
      default: return 16'hc000;
    endcase
  endfunction

  function automatic logic [15:0] scaled_value(input int shift);
    logic [31:0] value = next_random(data_random);
    return 16'($signed(value[15:0]) >>> shift);
  endfunction

  function automatic logic [15:0] inverse_part();
    int choice = data_below(100);
    if (choice < 30)
      return scaled_value(0);
    if (choice < 90)
      return scaled_value(1 + data_below(5));
    return edge_value();
  endfunction

  // Correction styles per tone: 0 full range, 1 scaled, 2 halves, 3 edge values.
  // Multiples of one half leave 0x800 or 0 in the low twelve bits of every product, so ties are common.
  function automatic logic [15:0] correction_part(input int style);
    case (style)
      0: return scaled_value(0);
      1: return scaled_value(3 + data_below(5));
      2: return 16'((data_below(5) - 2) * 2048);
      default: return edge_value();
    endcase
  endfunction

  function automatic int correction_style();
    int choice = data_below(100);
    if (choice < 8)
      return 0;
    if (choice < 70)
      return 1;
    if (choice < 92)
      return 2;
    return 3;
  endfunction

  // CORRECTION SHADOW
  logic [63:0] shadow [2][TONES][PAIRS_PER_TONE];
  bit shadow_written [2][TONES][PAIRS_PER_TONE];
  logic [74:0] correction_queue[$];
  int corrections_taken = 0;

  function automatic logic [31:0] correction_entry(input logic pattern, input int tone, input int position);
    int pair = position / 2;
    if (!shadow_written[pattern][tone][pair])
      fail($sformatf("bench: pattern %0d tone %0d pair %0d used before any write", pattern, tone, pair));
    return shadow[pattern][tone][pair][32 * (position % 2) +: 32];
  endfunction

  function automatic void queue_corrections(input logic pattern, input logic [15:0] mask);
    int used = (LINES - active_count(mask)) * active_count(mask);
    for (int tone = 0; tone < TONES; tone++) begin
      int style = correction_style();
      for (int pair = 0; pair < PAIRS_PER_TONE; pair++) begin
        logic [31:0] low = '0;
        logic [31:0] high = '0;
        if (2 * pair < used)
          low = {correction_part(style), correction_part(style)};
        if (2 * pair + 1 < used)
          high = {correction_part(style), correction_part(style)};
        correction_queue.push_back({pattern, 5'(tone), 5'(pair), high, low});
      end
    end
  endfunction

  // Updates land on positions that the mask reads, so a rebuild that sees them differs.
  function automatic void queue_correction_updates(input logic pattern, input logic [15:0] mask, input int count);
    int used = (LINES - active_count(mask)) * active_count(mask);
    for (int n = 0; n < count; n++) begin
      int tone = data_below(TONES);
      int pair = data_below((used + 1) / 2);
      logic [31:0] low = {correction_part(0), correction_part(0)};
      logic [31:0] high = 2 * pair + 1 < used ? {correction_part(0), correction_part(0)} : '0;
      correction_queue.push_back({pattern, 5'(tone), 5'(pair), high, low});
    end
  endfunction

  // INVERSE SETS
  logic [127:0] inverse_set [2][BEATS_PER_REBUILD];
  bit inverse_armed [2] = '{0, 0};
  int inverse_current = 0;
  int inverse_index = 0;

  function automatic logic [31:0] inverse_entry(input int set, input int tone, input int row, input int column);
    return slot_of(inverse_set[set][tone * BEATS_PER_TONE + row * BEATS_PER_ROW + column / 4], column % 4);
  endfunction

  function automatic void fill_inverse_set(input int set);
    for (int beat = 0; beat < BEATS_PER_REBUILD; beat++) begin
      logic [127:0] word;
      for (int slot = 0; slot < 4; slot++)
        word[32 * slot +: 32] = {inverse_part(), inverse_part()};
      inverse_set[set][beat] = word;
    end
  endfunction

  // REFERENCE REBUILD
  logic [128:0] computed_beats[$];
  longint entries_computed = 0;
  longint entries_saturated = 0;

  function automatic void compute_expected(input logic [15:0] mask, input logic pattern, input int set);
    int active[LINES];
    int inactive[LINES];
    int count = 0;
    int missing = 0;
    int per_row;
    logic [31:0] row_terms[LINES];
    logic [31:0] corrections[LINES];

    for (int n = 0; n < LINES; n++) begin
      if (mask[n])
        active[count++] = n;
      else
        inactive[missing++] = n;
    end
    per_row = (count + 3) / 4;
    computed_beats.delete();

    for (int tone = 0; tone < TONES; tone++) begin
      for (int j = 0; j < count; j++) begin
        for (int b = 0; b < per_row; b++) begin
          logic [127:0] word = '0;
          for (int m = 0; m < 4; m++) begin
            int u = 4 * b + m;
            if (u < count) begin
              for (int i = 0; i < missing; i++) begin
                row_terms[i] = inverse_entry(set, tone, active[j], inactive[i]);
                corrections[i] = correction_entry(pattern, tone, i * count + u);
              end
              word[32 * m +: 32] = rebuild_entry(inverse_entry(set, tone, active[j], active[u]),
                                                 row_terms, corrections, missing);
              entries_computed += 2;
              entries_saturated += longint'(word[32 * m + 16 +: 16] == 16'h7fff || word[32 * m + 16 +: 16] == 16'h8000);
              entries_saturated += longint'(word[32 * m +: 16] == 16'h7fff || word[32 * m +: 16] == 16'h8000);
            end
          end
          computed_beats.push_back({j == count - 1 && b == per_row - 1, word});
        end
      end
    end
  endfunction

  // CONFIGURATION MODEL
  typedef struct {
    real from;
    real settled;
    logic [2:0] control;
    logic [15:0] subset0;
    logic [15:0] subset1;
  } configuration_t;

  configuration_t configuration_history[$];
  logic [2:0] control_register = '0;
  logic [15:0] subset_register [2];

  function automatic void push_configuration(input real from, input real settled, input bit dropped = 0);
    configuration_t entry;
    entry.from = from;
    entry.settled = settled;
    entry.control = dropped ? 3'b000 : control_register;
    entry.subset0 = dropped ? 16'h0000 : subset_register[0];
    entry.subset1 = dropped ? 16'h0000 : subset_register[1];
    configuration_history.push_back(entry);
    if (configuration_history.size() > 16)
      void'(configuration_history.pop_front());
  endfunction

  function automatic int judge_configuration(input configuration_t entry, input logic [15:0] mask, input logic pattern);
    if (!entry.control[0])
      return MISMATCH;
    if (mask == 16'h0000)
      return QUIET;
    if (mask == 16'hffff)
      return STARTS;
    if (!entry.control[1 + pattern] || (pattern ? entry.subset1 : entry.subset0) != mask)
      return MISMATCH;
    return STARTS;
  endfunction

  // STATUS MODEL
  bit sticky_value [3];  // indexed by STATUS bit
  bit sticky_unknown [3];
  real sticky_settled [3];
  real sticky_last_event [3];
  bit busy_value = 0;
  real busy_changed = 0.0;
  real busy_unknown_until = NEVER;

  // RESET TRACKING
  longint core_reset_edge = 1;
  longint core_reset_until = FOREVER;
  longint core_release_edge = -100;
  real core_reset_time = 0.0;
  real core_copy_return = NEVER;
  bit core_pin_low = 1;
  bit core_abort_pending = 1;

  longint ring_reset_edge = 1;
  longint ring_release_edge = FOREVER;
  real ring_fall_time = 0.0;
  real ring_release_time = NEVER;
  bit ring_pin_low = 1;
  bit ring_model_reset = 0;

  function automatic void record_event(input int index, input real when);
    sticky_last_event[index] = when;
    if (ring_pin_low) begin
      if (when < ring_fall_time + 3.0 * RING_PERIOD)
        sticky_unknown[index] = 1;
    end else if (when < ring_release_time + 4.0 * RING_PERIOD) begin
      sticky_unknown[index] = 1;
    end else if (!sticky_value[index]) begin
      sticky_value[index] = 1;
      sticky_settled[index] = when + 12.0 * RING_PERIOD + RING_MARGIN;
    end
  endfunction

  function automatic void clear_sticky(input int index, input real when);
    if (when < sticky_last_event[index] + 12.0 * RING_PERIOD + RING_MARGIN) begin
      sticky_unknown[index] = 1;
    end else begin
      sticky_value[index] = 0;
      sticky_unknown[index] = 0;
      sticky_settled[index] = when + RING_PERIOD;
    end
  endfunction

  function automatic void status_expectation(input real window_start, output logic [15:0] value, output logic [15:0] care);
    value = '0;
    care = 16'hffff;
    if (busy_unknown_until > window_start - RING_PERIOD || busy_changed + 4.0 * RING_PERIOD + RING_MARGIN > window_start)
      care[0] = 0;
    value[0] = busy_value;
    for (int index = 1; index <= 2; index++) begin
      if (sticky_unknown[index] || sticky_settled[index] > window_start)
        care[index] = 0;
      value[index] = sticky_value[index];
    end
  endfunction

  // CORE SIDE STATE
  bit running = 0;
  logic [15:0] running_mask = '0;
  logic running_pattern = 0;
  longint running_start_edge = 0;
  int running_inverse_taken = 0;
  int running_beats_taken = 0;
  longint last_progress_edge = 0;
  int rebuilds_started = 0;
  int rebuilds_completed = 0;
  longint last_end_edge = -1;
  longint worst_rebuild_cycles = 0;
  logic [15:0] worst_rebuild_mask = '0;
  bit budget_checked = 0;
  logic [128:0] expected_beats[$];
  bit expected_from_case = 0;
  logic [128:0] case_beats[$];

  bit hold_active = 0;
  longint hold_first_edge = 0;
  longint hold_release_edge = -100;

  bit output_held = 0;
  logic [127:0] held_data;
  logic held_last;
  bit last_take_inverse = 0;
  bit last_take_correction = 0;

  int inverse_gap_percent = 0;
  int correction_gap_percent = 0;
  int output_stall_percent = 0;
  int inverse_burst = 0;
  int output_burst = 0;
  bit output_block = 0;

  bit strobe_pending = 0;
  int strobe_timing = AT_ONCE;
  longint strobe_earliest = 0;
  logic [15:0] strobe_mask_request = '0;
  logic strobe_pattern_request = 0;
  bit strobe_follow = 0;
  bit strobe_done = 0;
  int strobe_outcome = 0;
  longint strobe_edge = 0;
  bit pending_start = 0;

  function automatic string outcome_name(input int outcome);
    string text = "";
    if ((outcome & STARTS) != 0) text = {text, " starts"};
    if ((outcome & OVERRUN) != 0) text = {text, " overrun"};
    if ((outcome & MISMATCH) != 0) text = {text, " mismatch"};
    if ((outcome & QUIET) != 0) text = {text, " ignored"};
    return text;
  endfunction

  function automatic int predict_strobe(input logic [15:0] mask, input logic pattern, input longint clock_edge, input real when);
    int outcome = 0;
    if (clock_edge >= core_reset_edge && clock_edge <= core_reset_edge + 1)
      return STARTS | OVERRUN | MISMATCH | QUIET;
    if (clock_edge >= core_reset_edge + 2 && clock_edge <= core_reset_until)
      return QUIET;
    if (clock_edge >= core_release_edge && clock_edge <= core_release_edge + 4)
      return QUIET;
    if (clock_edge == core_release_edge + 5)
      return QUIET | MISMATCH;
    if (running)
      return OVERRUN;
    for (int i = configuration_history.size() - 1; i >= 0; i--) begin
      if (configuration_history[i].from > when)
        continue;
      outcome |= judge_configuration(configuration_history[i], mask, pattern);
      if (configuration_history[i].settled <= when)
        break;
    end
    if (when < core_copy_return)
      outcome |= MISMATCH;
    return outcome;
  endfunction

  function automatic void begin_rebuild(input longint clock_edge, input real when);
    if (!inverse_armed[inverse_current] || inverse_index != 0)
      fail("bench: a rebuild started with no fresh inverse set");
    if (expected_from_case) begin
      expected_beats = case_beats;
      expected_from_case = 0;
    end else begin
      compute_expected(running_mask, running_pattern, inverse_current);
      expected_beats = computed_beats;
    end
    running = 1;
    running_start_edge = clock_edge;
    running_inverse_taken = 0;
    running_beats_taken = 0;
    last_progress_edge = clock_edge;
    rebuilds_started++;
    busy_value = 1;
    busy_changed = when;
  endfunction

  function automatic void end_rebuild(input longint clock_edge, input real when);
    longint cycles = clock_edge - running_start_edge;
    running = 0;
    busy_value = 0;
    busy_changed = when;
    hold_active = 0;
    hold_release_edge = clock_edge;
    last_end_edge = clock_edge;
    rebuilds_completed++;
    if (cycles > worst_rebuild_cycles) begin
      worst_rebuild_cycles = cycles;
      worst_rebuild_mask = running_mask;
    end
    note($sformatf("rebuild %0d mask %04h pattern %0d: %0d cycles", rebuilds_completed, running_mask,
                   running_pattern, cycles));
    if (budget_checked && cycles > CYCLE_BUDGET)
      fail($sformatf("rebuild with mask %04h took %0d cycles, over the budget of %0d",
                     running_mask, cycles, CYCLE_BUDGET));
  endfunction

  function automatic void abort_core(input longint clock_edge);
    if (running)
      note($sformatf("core reset aborts the rebuild with mask %04h after %0d inverse and %0d output beats",
                     running_mask, running_inverse_taken, running_beats_taken));
    running = 0;
    expected_beats.delete();
    inverse_index = 0;
    output_held = 0;
    hold_active = 0;
    hold_release_edge = clock_edge;
    pending_start = 0;
    strobe_follow = 0;
    if (busy_value) begin
      busy_value = 0;
      busy_changed = core_reset_time + 6.0 * clk_period;
    end
    for (int index = 1; index <= 2; index++)
      if (sticky_last_event[index] + 12.0 * RING_PERIOD + RING_MARGIN > core_reset_time)
        sticky_unknown[index] = 1;
    core_abort_pending = 0;
  endfunction

  function automatic void accept_correction(input longint clock_edge);
    logic pattern = corr_addr[10];
    shadow[pattern][corr_addr[9:5]][corr_addr[4:0]] = corr_data;
    shadow_written[pattern][corr_addr[9:5]][corr_addr[4:0]] = 1;
    corrections_taken++;
    void'(correction_queue.pop_front());
    if (hold_active) begin
      if (clock_edge >= hold_first_edge + 2)
        fail($sformatf("correction write %03h taken at edge %0d while held writes wait (first held at %0d)",
                       corr_addr, clock_edge, hold_first_edge));
    end else if (running && running_mask != 16'hffff && pattern == running_pattern) begin
      hold_active = 1;
      hold_first_edge = clock_edge;
    end
  endfunction

  function automatic bit correction_due(input longint observed, input bit forced_low);
    if (forced_low || core_pin_low || hold_active)
      return 0;
    if (observed < core_release_edge + 10 || observed < hold_release_edge + 16)
      return 0;
    return 1;
  endfunction

  function automatic void accept_output(input longint clock_edge, input real when);
    logic [128:0] expected;
    logic [128:0] received;
    int active;
    int per_tone;
    if (expected_beats.size() == 0)
      return;
    expected = expected_beats.pop_front();
    received = {out_last, out_data};
    if (received !== expected) begin
      active = active_count(running_mask);
      per_tone = active * beats_per_row(running_mask);
      fail($sformatf("rebuild %0d mask %04h pattern %0d beat %0d (tone %0d, row %0d, beat %0d of the row): got last %0d data %032h, expected last %0d data %032h",
                     rebuilds_started, running_mask, running_pattern, running_beats_taken,
                     running_beats_taken / per_tone, (running_beats_taken % per_tone) / beats_per_row(running_mask),
                     running_beats_taken % beats_per_row(running_mask), received[128], received[127:0],
                     expected[128], expected[127:0]));
    end
    running_beats_taken++;
    last_progress_edge = clock_edge;
    if (expected_beats.size() == 0)
      end_rebuild(clock_edge, when);
  endfunction

  function automatic void accept_inverse(input longint clock_edge);
    running_inverse_taken++;
    last_progress_edge = clock_edge;
    inverse_index++;
    if (inverse_index == BEATS_PER_REBUILD) begin
      inverse_armed[inverse_current] = 0;
      inverse_current = 1 - inverse_current;
      inverse_index = 0;
    end
  endfunction

  function automatic void judge_strobe(input longint clock_edge, input real when);
    int outcome = predict_strobe(cmd_mask, cmd_pattern, clock_edge, when);
    strobe_outcome = outcome;
    strobe_edge = clock_edge;
    strobe_done = 1;
    if (outcome == STARTS) begin
      pending_start = 1;
      running_mask = cmd_mask;
      running_pattern = cmd_pattern;
    end else if ((outcome & STARTS) != 0) begin
      fail($sformatf("bench: strobe at edge %0d has no single outcome (%s)", clock_edge, outcome_name(outcome)));
    end
    if (outcome == OVERRUN)
      record_event(1, when);
    if (outcome == MISMATCH)
      record_event(2, when);
    if (outcome != MISMATCH && (outcome & MISMATCH) != 0) begin
      sticky_unknown[2] = 1;
      sticky_last_event[2] = when;
    end
  endfunction

  // CORE STIMULUS
  function automatic void drive_inverse(input bit blocked);
    if (blocked) begin
      inv_valid = 0;
      inv_data = random_word();
    end else if (!(inv_valid && !last_take_inverse)) begin
      if (inverse_burst > 0) begin
        inverse_burst--;
        inv_valid = 0;
      end else if (inverse_gap_percent > 0 && stall_chance(inverse_gap_percent)) begin
        inverse_burst = stall_below(8);
        inv_valid = 0;
      end else begin
        inv_valid = inverse_armed[inverse_current] && inverse_index < BEATS_PER_REBUILD;
      end
      inv_data = inv_valid ? inverse_set[inverse_current][inverse_index] : random_word();
    end
  endfunction

  function automatic void drive_correction();
    if (!(corr_valid && !last_take_correction)) begin
      corr_valid = correction_queue.size() != 0 && !(correction_gap_percent > 0 && stall_chance(correction_gap_percent));
      if (corr_valid) begin
        {corr_addr, corr_data} = correction_queue[0];
      end else begin
        logic [127:0] noise = random_word();
        corr_addr = noise[74:64];
        corr_data = noise[63:0];
      end
    end
  endfunction

  function automatic void drive_output_ready();
    if (output_block) begin
      out_ready = 0;
    end else if (output_burst > 0) begin
      output_burst--;
      out_ready = 0;
    end else if (output_stall_percent > 0 && stall_chance(output_stall_percent)) begin
      output_burst = stall_below(12);
      out_ready = 0;
    end else begin
      out_ready = 1;
    end
  endfunction

  function automatic bit choose_strobe(input longint clock_edge, input bit last_beat_now);
    if (strobe_follow) begin
      strobe_follow = 0;
      return 1;
    end
    if (!strobe_pending)
      return 0;
    if (strobe_timing != AT_ONCE && !running)
      strobe_timing = AT_ONCE;
    case (strobe_timing)
      AT_LAST_BEAT: begin
        if (last_beat_now) begin
          strobe_pending = 0;
          return 1;
        end
      end
      AFTER_LAST_BEAT: begin
        if (last_beat_now) begin
          strobe_pending = 0;
          strobe_follow = 1;
        end
      end
      default: begin
        if (clock_edge >= strobe_earliest) begin
          strobe_pending = 0;
          return 1;
        end
      end
    endcase
    return 0;
  endfunction

  // CORE CHECKS EACH CYCLE
  // Inputs change and outputs are sampled at the falling edge, half a cycle from the rising edge
  // that transfers them, so the bench has no race with a netlist whose clock passes through buffers.
  task automatic core_step();
    longint observed = clk_edges;
    longint clock_edge = observed + 1;
    real when = $realtime + clk_period / 2.0;
    bit judged;
    bit forced_low;
    bit withdraw_allowed;
    bit take_inverse;
    bit take_correction;
    bit take_output;
    bit strobe_now;

    // Nothing is judged before the power-up reset has acted, because a netlist may start in any state.
    judged = observed >= 3;
    if (judged) begin
      if ($isunknown({inv_ready, corr_ready, out_valid}))
        fail($sformatf("handshake output unknown after reset: inv_ready %b corr_ready %b out_valid %b",
                       inv_ready, corr_ready, out_valid));
      if (out_valid === 1'b1 && $isunknown({out_last, out_data}))
        fail("output beat with unknown bits");
    end

    if (core_abort_pending && observed >= core_reset_edge + 2)
      abort_core(clock_edge);
    forced_low = observed >= core_reset_edge + 2 && observed <= core_reset_until;
    withdraw_allowed = observed >= core_reset_edge && observed <= core_reset_until;
    if (forced_low && (inv_ready !== 1'b0 || corr_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("handshake output high after edge %0d of a core reset asserted at edge %0d",
                     observed, core_reset_edge));

    if (judged && output_held && !withdraw_allowed && (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last))
      fail("output beat changed or withdrawn before its transfer");
    if (judged && out_valid === 1'b1 && !forced_low && expected_beats.size() == 0)
      fail("output beat offered with no beat due");
    if (judged && inv_ready === 1'b1 && !forced_low && !(running && running_inverse_taken < BEATS_PER_REBUILD))
      fail($sformatf("inv_ready high outside a rebuild's %0d beats", BEATS_PER_REBUILD));

    drive_inverse(core_pin_low && observed >= core_reset_edge + 2);
    drive_correction();
    drive_output_ready();
    take_output = out_valid === 1'b1 && out_ready;
    strobe_now = choose_strobe(clock_edge, take_output && expected_beats.size() == 1);
    if (strobe_now) begin
      cmd_strobe = 1;
      cmd_mask = strobe_mask_request;
      cmd_pattern = strobe_pattern_request;
    end else begin
      logic [31:0] noise = next_random(stall_random);
      cmd_strobe = 0;
      cmd_mask = noise[15:0];
      cmd_pattern = noise[16];
    end
    take_inverse = inv_valid && inv_ready === 1'b1;
    take_correction = corr_valid && corr_ready === 1'b1;

    if (take_correction)
      accept_correction(clock_edge);
    else if (corr_valid && correction_due(observed, forced_low))
      fail($sformatf("correction write %03h refused with no held write pending", corr_addr));
    if (strobe_now)
      judge_strobe(clock_edge, when);
    if (take_output)
      accept_output(clock_edge, when);
    if (take_inverse)
      accept_inverse(clock_edge);
    if (pending_start) begin
      pending_start = 0;
      begin_rebuild(clock_edge, when);
    end

    output_held = out_valid === 1'b1 && !take_output;
    held_data = out_data;
    held_last = out_last;
    last_take_inverse = take_inverse;
    last_take_correction = take_correction;

    if (running && clock_edge - last_progress_edge > 4000)
      fail($sformatf("rebuild with mask %04h stalled after %0d inverse and %0d output beats",
                     running_mask, running_inverse_taken, running_beats_taken));
  endtask

  initial begin
    for (int index = 0; index < 3; index++) begin
      sticky_value[index] = 0;
      sticky_unknown[index] = 0;
      sticky_settled[index] = 0.0;
      sticky_last_event[index] = -NEVER;
    end
    subset_register[0] = '0;
    subset_register[1] = '0;
    foreach (shadow_written[pattern, tone, pair])
      shadow_written[pattern][tone][pair] = 0;
    push_configuration(0.0, 0.0);
    forever begin
      @(negedge clk);
      core_step();
    end
  end

  // RING STIMULUS AND CHECKS
  typedef struct {
    logic valid;
    logic [7:0] data;
    int position;
  } ring_symbol_t;

  ring_symbol_t ring_transmit[$];
  int ring_position = -1;
  bit ring_need_idle = 1;
  bit ring_previous_valid = 0;
  logic [7:0] frame_header;
  logic [7:0] frame_address;
  logic [7:0] frame_high;
  real frame_start_time = 0.0;
  int ring_frames_checked = 0;
  int optional_frames_taken = 0;
  int optional_frames_dropped = 0;

  bit expect_present = 0;
  int expect_kind = RING_IDLE;
  logic [7:0] expect_byte;
  bit expect_optional = 0;
  logic [7:0] expect_address;
  real expect_window = 0.0;
  logic [7:0] read_high_observed;
  logic [15:0] last_read_value = '0;

  function automatic logic [7:0] forwarded_header(input logic [7:0] header);
    if (header[7:6] == OP_WRITE || header[7:6] == OP_READ)
      return header[5:0] == 0 ? {OP_RESPONSE, 6'd0} : {header[7:6], header[5:0] - 6'd1};
    return header;
  endfunction

  function automatic void write_register(input logic [7:0] address, input logic [15:0] data, input real when);
    case (address)
      CONTROL: begin
        control_register = data[2:0];
        push_configuration(when, when + 12.0 * RING_PERIOD + RING_MARGIN);
      end
      SUBSET0, SUBSET1: begin
        subset_register[address[1]] = data;
        push_configuration(when, when + 12.0 * RING_PERIOD + RING_MARGIN);
      end
      STATUS: begin
        if (data[1])
          clear_sticky(1, when);
        if (data[2])
          clear_sticky(2, when);
      end
      default: ;
    endcase
  endfunction

  function automatic void reset_ring_model();
    control_register = '0;
    subset_register[0] = '0;
    subset_register[1] = '0;
    for (int index = 1; index <= 2; index++) begin
      sticky_value[index] = 0;
      sticky_settled[index] = 0.0;
      sticky_unknown[index] = sticky_last_event[index] + 12.0 * RING_PERIOD + RING_MARGIN > ring_fall_time;
    end
    busy_unknown_until = NEVER;
    ring_model_reset = 1;
    push_configuration($realtime, $realtime, 1);
  endfunction

  function automatic void set_expectation(input int kind, input logic [7:0] data);
    expect_present = 1;
    expect_kind = kind;
    expect_byte = data;
    expect_optional = 0;
  endfunction

  function automatic void decode_ring_byte(input longint clock_edge, input real when, input logic valid, input logic [7:0] data);
    bit reset_now = clock_edge >= ring_reset_edge + 2 && clock_edge < ring_release_edge;
    bit previous_valid = ring_previous_valid;
    ring_previous_valid = valid;

    if (reset_now) begin
      ring_need_idle = 1;
      ring_position = IDLE_POSITION;
      set_expectation(RING_IDLE, 8'h00);
      return;
    end

    if (ring_need_idle) begin
      if (!valid) begin
        if (clock_edge >= ring_release_edge + 3)
          ring_need_idle = 0;
        ring_position = -1;
        set_expectation(RING_IDLE, 8'h00);
      end else if (!previous_valid && clock_edge <= ring_release_edge + 3) begin
        // Whether the slice had left reset when this frame began depends on its synchronizer.
        // The frame must then be forwarded whole or dropped whole.
        ring_position = 0;
        frame_header = data;
        frame_start_time = when;
        set_expectation(RING_BYTE, forwarded_header(data));
        expect_optional = 1;
      end else begin
        ring_position = IDLE_POSITION;
        set_expectation(RING_IDLE, 8'h00);
      end
      return;
    end

    if (!valid) begin
      ring_position = -1;
      set_expectation(RING_IDLE, 8'h00);
      return;
    end

    case (ring_position)
      -1: begin
        ring_position = 0;
        frame_header = data;
        frame_start_time = when;
        set_expectation(RING_BYTE, forwarded_header(data));
      end
      0: begin
        ring_position = 1;
        frame_address = data;
        set_expectation(RING_BYTE, data);
      end
      1: begin
        ring_position = 2;
        frame_high = data;
        if (frame_header == {OP_READ, 6'd0})
          set_expectation(RING_READ_HIGH, 8'h00);
        else
          set_expectation(RING_BYTE, data);
      end
      2: begin
        ring_position = 3;
        if (frame_header == {OP_READ, 6'd0}) begin
          set_expectation(RING_READ_LOW, 8'h00);
          expect_address = frame_address;
          expect_window = frame_start_time - RING_PERIOD;
        end else begin
          set_expectation(RING_BYTE, data);
        end
        if (frame_header == {OP_WRITE, 6'd0})
          write_register(frame_address, {frame_high, data}, when);
      end
      default: begin
        ring_position = IDLE_POSITION;
        set_expectation(RING_IDLE, 8'h00);
      end
    endcase
  endfunction

  function automatic logic [15:0] register_value(input logic [7:0] address, output logic [15:0] care);
    logic [15:0] value;
    care = 16'hffff;
    case (address)
      CONTROL: return {13'd0, control_register};
      SUBSET0: return subset_register[0];
      SUBSET1: return subset_register[1];
      STATUS: begin
        status_expectation(expect_window, value, care);
        return value;
      end
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void check_ring_output(input longint observed);
    logic [15:0] value;
    logic [15:0] care;
    logic [15:0] received;
    if (expect_kind == RING_IDLE) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring byte %02h forwarded after ring edge %0d where none is due", ring_out_data, observed));
      return;
    end
    if (expect_optional) begin
      if (ring_out_valid === 1'b1) begin
        ring_need_idle = 0;
        optional_frames_taken++;
      end else begin
        ring_position = IDLE_POSITION;
        optional_frames_dropped++;
        return;
      end
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring byte missing after ring edge %0d", observed));
      return;
    end
    case (expect_kind)
      RING_BYTE: begin
        if (ring_out_data !== expect_byte)
          fail($sformatf("ring byte %02h after ring edge %0d, expected %02h", ring_out_data, observed, expect_byte));
      end
      RING_READ_HIGH: read_high_observed = ring_out_data;
      default: begin
        value = register_value(expect_address, care);
        received = {read_high_observed, ring_out_data};
        last_read_value = received;
        if ((received & care) !== (value & care))
          fail($sformatf("register %02h read %04h, expected %04h (bits compared %04h)",
                         expect_address, received, value, care));
        ring_frames_checked++;
      end
    endcase
  endfunction

  task automatic ring_step();
    longint observed = ring_edges;
    longint clock_edge = observed + 1;
    real when = $realtime + RING_PERIOD / 2.0;
    ring_symbol_t symbol;

    if (observed >= 3) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown after reset");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail("ring byte with unknown bits");
    end
    if (expect_present && observed >= 3)
      check_ring_output(observed);

    if (!ring_model_reset && clock_edge >= ring_reset_edge + 2)
      reset_ring_model();

    if (ring_transmit.size() != 0) begin
      symbol = ring_transmit.pop_front();
    end else begin
      symbol.valid = 0;
      symbol.position = IDLE_POSITION;
    end
    if (!symbol.valid)
      symbol.data = 8'(next_random(ring_random));
    ring_in_valid = symbol.valid;
    ring_in_data = symbol.data;
    decode_ring_byte(clock_edge, when, symbol.valid, symbol.data);
  endtask

  initial begin
    forever begin
      @(negedge ring_clk);
      ring_step();
    end
  end

  // RING TASKS
  task automatic ring_push_frame(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] address,
                                 input logic [15:0] data);
    ring_transmit.push_back('{1'b1, {op, hop}, 0});
    ring_transmit.push_back('{1'b1, address, 1});
    ring_transmit.push_back('{1'b1, data[15:8], 2});
    ring_transmit.push_back('{1'b1, data[7:0], 3});
    ring_transmit.push_back('{1'b0, 8'h00, IDLE_POSITION});
  endtask

  task automatic ring_flush();
    while (ring_transmit.size() != 0)
      @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_push_frame(OP_WRITE, 6'd0, address, data);
    ring_flush();
  endtask

  task automatic ring_read(input logic [7:0] address);
    ring_push_frame(OP_READ, 6'd0, address, 16'h0000);
    ring_flush();
  endtask

  task automatic read_all_registers();
    ring_read(CONTROL);
    ring_read(SUBSET0);
    ring_read(SUBSET1);
    ring_read(STATUS);
  endtask

  task automatic wait_configuration_settled();
    while ($realtime < configuration_history[configuration_history.size() - 1].settled || $realtime < core_copy_return)
      @(posedge clk);
  endtask

  task automatic wait_events_settled();
    repeat (12 + 2) @(posedge ring_clk);
  endtask

  task automatic configure(input logic [2:0] control, input logic [15:0] subset0, input logic [15:0] subset1);
    ring_write(CONTROL, {13'd0, control});
    ring_write(SUBSET0, subset0);
    ring_write(SUBSET1, subset1);
    read_all_registers();
    wait_configuration_settled();
  endtask

  task automatic clear_status();
    ring_write(STATUS, 16'h0006);
  endtask

  // RESET TASKS
  task automatic core_reset_assert();
    rst_n = 0;
    core_reset_edge = clk_edges + 1;
    core_reset_until = FOREVER;
    core_reset_time = $realtime;
    core_pin_low = 1;
    core_abort_pending = 1;
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    core_release_edge = clk_edges + 1;
    core_reset_until = core_release_edge - 1;
    core_pin_low = 0;
    core_copy_return = $realtime + 8.0 * clk_period + 12.0 * RING_PERIOD + RING_MARGIN;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 0;
    ring_reset_edge = ring_edges + 1;
    ring_release_edge = FOREVER;
    ring_fall_time = $realtime;
    ring_pin_low = 1;
    ring_model_reset = 0;
    busy_unknown_until = NEVER;
    push_configuration($realtime, $realtime + 6.0 * clk_period, 1);
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1;
    ring_release_edge = ring_edges + 1;
    ring_release_time = $realtime;
    ring_pin_low = 0;
    busy_unknown_until = $realtime + 8.0 * RING_PERIOD;
  endtask

  // A random phase inside the clock cycle, kept clear of both clock edges.
  task automatic core_phase();
    @(posedge clk);
    #(clk_period * (0.05 + 0.4 * data_below(1000) / 1000.0 + (data_below(2) == 1 ? 0.5 : 0.0)));
  endtask

  task automatic ring_phase();
    @(posedge ring_clk);
    #(RING_PERIOD * (0.05 + 0.4 * data_below(1000) / 1000.0 + (data_below(2) == 1 ? 0.5 : 0.0)));
  endtask

  // Both releases fall early in a cycle, so the first access after them is sampled one edge later.
  task automatic core_release_early();
    @(posedge clk);
    #(clk_period * (0.1 + 0.3 * data_below(1000) / 1000.0));
    core_reset_release();
  endtask

  task automatic ring_release_early();
    @(posedge ring_clk);
    #(RING_PERIOD * (0.1 + 0.3 * data_below(1000) / 1000.0));
    ring_reset_release();
  endtask

  task automatic power_up();
    repeat (10) @(posedge ring_clk);
    core_release_early();
    ring_release_early();
    wait_configuration_settled();
    repeat (4) @(posedge ring_clk);
  endtask

  // CORE TASKS
  task automatic clock_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_corrections_done();
    while (correction_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic fill_next_inverse();
    int set;
    while (inverse_armed[0] && inverse_armed[1])
      @(posedge clk);
    set = inverse_armed[inverse_current] ? 1 - inverse_current : inverse_current;
    fill_inverse_set(set);
    inverse_armed[set] = 1;
  endtask

  task automatic wait_rebuild_end();
    while (running)
      @(posedge clk);
  endtask

  task automatic strobe(input logic [15:0] mask, input logic pattern, input int timing, output int outcome);
    while (strobe_pending || strobe_follow)
      @(posedge clk);
    strobe_mask_request = mask;
    strobe_pattern_request = pattern;
    strobe_timing = timing;
    strobe_earliest = 0;
    strobe_done = 0;
    strobe_pending = 1;
    while (!strobe_done)
      @(posedge clk);
    outcome = strobe_outcome;
  endtask

  task automatic ensure_inverse();
    bit needed;
    if (running && running_inverse_taken < BEATS_PER_REBUILD)
      needed = !inverse_armed[1 - inverse_current];
    else
      needed = !inverse_armed[inverse_current];
    if (needed)
      fill_next_inverse();
  endtask

  task automatic expect_strobe(input logic [15:0] mask, input logic pattern, input int timing, input int expected);
    int outcome;
    if (expected == STARTS)
      ensure_inverse();
    strobe(mask, pattern, timing, outcome);
    if (outcome != expected)
      fail($sformatf("bench: strobe with mask %04h pattern %0d judged%s where the test needs%s",
                     mask, pattern, outcome_name(outcome), outcome_name(expected)));
  endtask

  task automatic rebuild(input logic [15:0] mask, input logic pattern);
    expect_strobe(mask, pattern, AT_ONCE, STARTS);
    wait_rebuild_end();
  endtask

  function automatic logic [15:0] random_mask(input int lowest, input int highest);
    logic [15:0] mask;
    int active = lowest + data_below(highest - lowest + 1);
    mask = '0;
    while (active_count(mask) < active)
      mask[data_below(LINES)] = 1;
    return mask;
  endfunction

  function automatic logic [15:0] block_mask(input int inactive, input int offset);
    logic [15:0] mask = 16'hffff;
    for (int n = offset; n < offset + inactive; n++)
      mask[n] = 0;
    return mask;
  endfunction

  function automatic void set_stalls(input int inverse, input int output_stall, input int correction);
    inverse_gap_percent = inverse;
    output_stall_percent = output_stall;
    correction_gap_percent = correction;
  endfunction

  // WORKLOAD
  // The worst subset back to back with unstalled streams, reloading the idle pattern during each rebuild.
  task automatic run_workload();
    logic [15:0] mask = 16'hfc1f;
    budget_checked = 1;
    configure(3'b111, mask, mask);
    queue_corrections(0, mask);
    queue_corrections(1, mask);
    fill_next_inverse();
    wait_corrections_done();
    for (int r = 0; r < 5; r++) begin
      expect_strobe(mask, 1'(r % 2), r == 0 ? AT_ONCE : AFTER_LAST_BEAT, STARTS);
      if (r < 4) begin
        queue_corrections(1'(1 - r % 2), mask);
        fill_next_inverse();
        wait_corrections_done();
      end
    end
    wait_rebuild_end();
    $display("FIGURE rebuild_cycles %0d", worst_rebuild_cycles);
  endtask

  // SWEEP
  task automatic run_sweep();
    logic [15:0] masks[$];
    budget_checked = 1;
    for (int active = 1; active < LINES; active++) begin
      int inactive = LINES - active;
      int offsets[3] = '{0, active / 2, active};
      for (int k = 0; k < 3; k++) begin
        logic [15:0] mask = block_mask(inactive, offsets[k]);
        bit seen = 0;
        foreach (masks[i])
          if (masks[i] == mask)
            seen = 1;
        if (!seen)
          masks.push_back(mask);
      end
    end
    masks.push_back(16'hffff);

    configure(3'b111, masks[0], masks[1]);
    queue_corrections(0, masks[0]);
    fill_next_inverse();
    wait_corrections_done();
    for (int i = 0; i < masks.size(); i++) begin
      expect_strobe(masks[i], 1'(i % 2), i == 0 ? AT_ONCE : AFTER_LAST_BEAT, STARTS);
      if (i + 1 < masks.size()) begin
        if (masks[i + 1] != 16'hffff) begin
          ring_write((i + 1) % 2 == 0 ? SUBSET0 : SUBSET1, masks[i + 1]);
          queue_corrections(1'((i + 1) % 2), masks[i + 1]);
        end
        fill_next_inverse();
        wait_corrections_done();
        wait_configuration_settled();
      end
    end
    wait_rebuild_end();
    note($sformatf("sweep of %0d subsets: worst %0d cycles with mask %04h", masks.size(), worst_rebuild_cycles,
                   worst_rebuild_mask));
    $display("FIGURE rebuild_cycles %0d", worst_rebuild_cycles);
  endtask

  // RANDOM
  task automatic run_random();
    logic [15:0] masks [2];
    int extra_overruns = 0;
    int extra_mismatches = 0;
    int held_updates = 0;
    masks[0] = random_mask(2, 14);
    masks[1] = random_mask(2, 14);
    configure(3'b111, masks[0], masks[1]);
    queue_corrections(0, masks[0]);
    queue_corrections(1, masks[1]);
    wait_corrections_done();
    fill_next_inverse();

    for (int r = 0; r < 10; r++) begin
      int choice = data_below(100);
      logic pattern = 1'(data_below(2));
      logic [15:0] mask;
      int timing;
      set_stalls(data_below(4) * 12, data_below(4) * 12, data_below(3) * 20);

      if (running && (choice < 30 || r == 2)) begin
        // Writes to the pattern in use must wait for the rebuild and reach the next one.
        pattern = running_pattern;
        mask = running_mask == 16'hffff ? masks[pattern] : running_mask;
        if (running_mask != 16'hffff) begin
          queue_correction_updates(pattern, mask, 1 + data_below(6));
          held_updates++;
        end
      end else if (choice < 40) begin
        mask = 16'hffff;
      end else begin
        mask = data_below(3) == 0 ? masks[pattern] : random_mask(1, 15);
        if (mask != masks[pattern]) begin
          masks[pattern] = mask;
          ring_write(pattern ? SUBSET1 : SUBSET0, mask);
        end
        if (!(running && running_pattern == pattern && running_mask != 16'hffff))
          queue_corrections(pattern, mask);
      end

      fill_next_inverse();
      if (!(running && running_pattern == pattern))
        wait_corrections_done();
      wait_configuration_settled();

      if (running && running_beats_taken + 50 < beats_per_rebuild(running_mask) && data_below(4) == 0) begin
        expect_strobe(mask, pattern, AT_ONCE, OVERRUN);
        extra_overruns++;
      end

      timing = data_below(3);
      if (timing == AT_LAST_BEAT && running) begin
        expect_strobe(mask, pattern, AT_LAST_BEAT, OVERRUN);
        extra_overruns++;
        timing = AT_ONCE;
      end else if (timing == AT_ONCE) begin
        wait_rebuild_end();
        clock_cycles(data_below(200));
        if (data_below(2) == 0) begin
          logic [15:0] wrong = masks[pattern] ^ (16'h1 << data_below(LINES));
          if (wrong != 16'h0000 && wrong != 16'hffff) begin
            expect_strobe(wrong, pattern, AT_ONCE, MISMATCH);
            extra_mismatches++;
          end
        end
      end
      if (running && pattern == running_pattern && running_mask != 16'hffff)
        timing = AFTER_LAST_BEAT;
      expect_strobe(mask, pattern, timing, STARTS);
      wait_corrections_done();
    end
    wait_rebuild_end();
    set_stalls(0, 0, 0);
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    wait_events_settled();
    ring_read(STATUS);
    note($sformatf("random seed %0d: %0d rebuilds, %0d held update bursts, %0d overruns, %0d mismatches provoked",
                   seed, rebuilds_completed, held_updates, extra_overruns, extra_mismatches));
  endtask

  // CORE RESET
  task automatic core_reset_pulse(input int hold_cycles);
    core_phase();
    core_reset_assert();
    note($sformatf("core reset asserted before edge %0d", core_reset_edge));
    clock_cycles(hold_cycles);
    @(posedge clk);
    #(clk_period * (0.1 + 0.3 * data_below(1000) / 1000.0));
    core_reset_release();
    output_block = 0;
  endtask

  task automatic run_core_reset();
    logic [15:0] masks [2];
    masks[0] = random_mask(4, 13);
    masks[1] = random_mask(4, 13);
    configure(3'b111, masks[0], masks[1]);
    queue_corrections(0, masks[0]);
    queue_corrections(1, masks[1]);
    wait_corrections_done();

    for (int iteration = 0; iteration < 8; iteration++) begin
      int scenario = iteration % 4;
      logic pattern = 1'(data_below(2));
      logic after_pattern = 1'(data_below(2));
      int hold = 6 + data_below(15);

      set_stalls(data_below(3) * 10, data_below(3) * 10, 0);
      if (!inverse_armed[inverse_current])
        fill_next_inverse();
      if (iteration == 1) begin
        expect_strobe(masks[pattern], pattern, AT_ONCE, STARTS);
        expect_strobe(masks[pattern], pattern, AT_ONCE, OVERRUN);
        wait_rebuild_end();
        fill_next_inverse();
        wait_events_settled();
        ring_read(STATUS);
      end
      expect_strobe(masks[pattern], pattern, AT_ONCE, STARTS);

      case (scenario)
        0: begin
          int target = 50 + data_below(1800);
          while (running && running_inverse_taken < target)
            @(posedge clk);
        end
        1: begin
          int target = data_below(1800);
          while (running && running_inverse_taken < target)
            @(posedge clk);
          queue_correction_updates(!pattern, masks[!pattern], 200);
          clock_cycles(20 + data_below(120));
        end
        2: begin
          while (running && out_valid !== 1'b1)
            @(posedge clk);
          output_block = 1;
          clock_cycles(1 + data_below(6));
        end
        default: begin
          int target = data_below(1800);
          while (running && running_inverse_taken < target)
            @(posedge clk);
          queue_correction_updates(pattern, masks[pattern], 6);
          while (running && !hold_active)
            @(posedge clk);
          clock_cycles(data_below(5));
        end
      endcase

      if (iteration == 4) begin
        // A long reset, so that the registers can be read while the core is held
        core_phase();
        core_reset_assert();
        wait_events_settled();
        read_all_registers();
        core_release_early();
      end else begin
        core_reset_pulse(hold);
      end

      // First cycle after release: a write, a strobe and the first inverse beat
      if (correction_queue.size() == 0)
        queue_correction_updates(after_pattern, masks[after_pattern], 1);
      strobe_mask_request = masks[pattern];
      strobe_pattern_request = pattern;
      strobe_timing = AT_ONCE;
      strobe_earliest = core_release_edge;
      strobe_done = 0;
      strobe_pending = 1;
      while (!strobe_done)
        @(posedge clk);
      if (strobe_edge != core_release_edge)
        fail($sformatf("bench: strobe after the core reset landed at edge %0d, not %0d", strobe_edge, core_release_edge));
      if ((strobe_outcome & STARTS) != 0)
        fail("bench: strobe in the first cycle after a core reset judged able to start");


      wait_corrections_done();
      wait_configuration_settled();
      read_all_registers();
      note($sformatf("strobe in the first cycle after release left the mismatch bit at %0d", last_read_value[2]));
      clear_status();
      wait_events_settled();
      ring_read(STATUS);

      set_stalls(0, 0, 0);
      rebuild(masks[after_pattern], after_pattern);
      fill_next_inverse();
      rebuild(masks[!after_pattern], !after_pattern);
    end
  endtask

  // RING RESET
  task automatic push_random_frames(input int count);
    for (int n = 0; n < count; n++) begin
      logic [7:0] address = 8'(data_below(4));
      logic [15:0] data = 16'(next_random(data_random));
      ring_push_frame(data_below(2) == 0 ? OP_WRITE : OP_READ, 6'd0, address, data);
    end
  endtask

  task automatic wait_ring_position(input int position);
    @(posedge ring_clk);
    while (ring_transmit.size() == 0 || ring_transmit[0].position != position)
      @(posedge ring_clk);
  endtask

  task automatic ring_protocol_checks();
    configure(3'b111, 16'h0f0f, 16'hf0f0);
    ring_write(CONTROL, 16'hfff8);
    ring_write(CONTROL, 16'hffff);
    ring_write(STATUS, 16'hfff9);
    ring_write(8'h04, 16'h1234);
    ring_write(8'hff, 16'hffff);
    ring_read(8'h04);
    ring_read(8'h80);
    ring_read(8'hff);
    read_all_registers();

    // Frames for other slices and frames that only pass
    ring_push_frame(OP_WRITE, 6'd3, SUBSET0, 16'h1111);
    ring_push_frame(OP_READ, 6'd1, SUBSET1, 16'h2222);
    ring_push_frame(OP_READ, 6'd63, CONTROL, 16'h3333);
    ring_push_frame(OP_NONE, 6'd0, SUBSET0, 16'h4444);
    ring_push_frame(OP_NONE, 6'd5, SUBSET1, 16'h5555);
    ring_push_frame(OP_RESPONSE, 6'd0, SUBSET0, 16'h6666);
    ring_push_frame(OP_RESPONSE, 6'd9, STATUS, 16'h7777);
    ring_flush();
    read_all_registers();

    // A frame cut short writes nothing
    ring_transmit.push_back('{1'b1, {OP_WRITE, 6'd0}, 0});
    ring_transmit.push_back('{1'b1, SUBSET0, 1});
    ring_transmit.push_back('{1'b1, 8'hab, 2});
    ring_transmit.push_back('{1'b0, 8'h00, IDLE_POSITION});
    ring_flush();
    ring_read(SUBSET0);

    // A fifth byte with no idle cycle before it is dropped
    ring_transmit.push_back('{1'b1, {OP_WRITE, 6'd0}, 0});
    ring_transmit.push_back('{1'b1, SUBSET1, 1});
    ring_transmit.push_back('{1'b1, 8'h12, 2});
    ring_transmit.push_back('{1'b1, 8'h34, 3});
    ring_transmit.push_back('{1'b1, {OP_WRITE, 6'd0}, 0});
    ring_transmit.push_back('{1'b1, SUBSET0, 1});
    ring_transmit.push_back('{1'b0, 8'h00, IDLE_POSITION});
    ring_flush();
    read_all_registers();
  endtask

  task automatic run_ring_reset();
    logic [15:0] mask;

    ring_protocol_checks();

    // Reset at each byte position and in idle, released at another position
    for (int position = 0; position <= IDLE_POSITION; position++) begin
      mask = random_mask(2, 14);
      configure(3'b111, mask, ~mask);
      expect_strobe(mask ^ 16'h0100, 0, AT_ONCE, MISMATCH);
      wait_events_settled();
      ring_read(STATUS);

      push_random_frames(12);
      wait_ring_position(position);
      #(RING_PERIOD * (0.1 + 0.8 * data_below(1000) / 1000.0));
      ring_reset_assert();
      note($sformatf("ring reset asserted at byte position %0d, edge %0d", position, ring_reset_edge));
      repeat (3 + data_below(5)) @(posedge ring_clk);
      wait_ring_position((position + 2) % 5);
      #(RING_PERIOD * (0.1 + 0.8 * data_below(1000) / 1000.0));
      ring_reset_release();
      ring_flush();
      read_all_registers();
    end

    // A frame in the first cycle after release
    for (int n = 0; n < 2; n++) begin
      configure(3'b111, 16'h00ff, 16'hff00);
      ring_phase();
      ring_reset_assert();
      repeat (4) @(posedge ring_clk);
      ring_release_early();
      ring_push_frame(OP_WRITE, 6'd0, n == 0 ? SUBSET1 : CONTROL, 16'h5a5a);
      ring_flush();
      read_all_registers();
      ring_write(SUBSET0, 16'h0ff0);
      read_all_registers();
    end
    note($sformatf("frames at release: %0d forwarded whole, %0d dropped whole", optional_frames_taken,
                   optional_frames_dropped));

    // A strobe while the ring is held in reset is a mismatch that is not recorded
    mask = random_mask(3, 13);
    configure(3'b111, mask, mask);
    queue_corrections(0, mask);
    wait_corrections_done();
    fill_next_inverse();
    clear_status();
    wait_events_settled();
    ring_phase();
    ring_reset_assert();
    repeat (4) @(posedge ring_clk);
    expect_strobe(mask, 0, AT_ONCE, MISMATCH);
    repeat (6) @(posedge ring_clk);
    ring_release_early();
    repeat (16) @(posedge ring_clk);
    ring_read(STATUS);
    expect_strobe(mask, 0, AT_ONCE, MISMATCH);
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    wait_events_settled();
    ring_read(STATUS);

    // A rebuild running across a ring reset keeps its latched subset
    configure(3'b111, mask, 16'h0001);
    expect_strobe(mask, 0, AT_ONCE, STARTS);
    while (running && running_inverse_taken < 600)
      @(posedge clk);
    ring_phase();
    ring_reset_assert();
    repeat (20) @(posedge ring_clk);
    ring_release_early();
    repeat (6) @(posedge ring_clk);
    ring_read(STATUS);
    ring_read(SUBSET0);
    wait_rebuild_end();
    expect_strobe(mask, 0, AT_ONCE, MISMATCH);
    configure(3'b011, mask, 16'h0001);
    fill_next_inverse();
    rebuild(mask, 0);
    wait_events_settled();
    ring_read(STATUS);
  endtask

  // STATUS
  task automatic run_status();
    logic [15:0] masks [2];
    longint first_edge;
    masks[0] = 16'hffe0;
    masks[1] = 16'h7bde;
    configure(3'b111, masks[0], masks[1]);
    queue_corrections(0, masks[0]);
    queue_corrections(1, masks[1]);
    wait_corrections_done();
    fill_next_inverse();

    // Overrun: set, read, clear, set again, with busy read during the rebuild
    expect_strobe(masks[0], 0, AT_ONCE, STARTS);
    clock_cycles(100);
    expect_strobe(masks[1], 1, AT_ONCE, OVERRUN);
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    ring_read(STATUS);
    expect_strobe(16'hffff, 0, AT_ONCE, OVERRUN);
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    wait_rebuild_end();
    wait_events_settled();
    ring_read(STATUS);

    // Mismatch: set, read, clear, set again through a pattern that is not valid
    fill_next_inverse();
    expect_strobe(masks[0] ^ 16'h0040, 0, AT_ONCE, MISMATCH);
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    wait_events_settled();
    ring_read(STATUS);
    ring_write(CONTROL, 16'h0003);
    wait_configuration_settled();
    expect_strobe(masks[1], 1, AT_ONCE, MISMATCH);
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    ring_write(CONTROL, 16'h0007);
    wait_configuration_settled();

    // Two strobes four cycles apart during a rebuild, then two mismatches as close
    expect_strobe(masks[0], 0, AT_ONCE, STARTS);
    clock_cycles(50);
    expect_strobe(masks[0], 0, AT_ONCE, OVERRUN);
    first_edge = strobe_edge;
    clock_cycles(3);
    expect_strobe(masks[1], 1, AT_ONCE, OVERRUN);
    if (strobe_edge != first_edge + 4)
      fail($sformatf("bench: overrun strobes at edges %0d and %0d", first_edge, strobe_edge));
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    wait_events_settled();
    ring_read(STATUS);
    wait_rebuild_end();
    fill_next_inverse();

    // Pairs of events from one to eight cycles apart, each pair setting the bit once
    for (int gap = 1; gap <= 8; gap++) begin
      expect_strobe(16'h0001, 0, AT_ONCE, MISMATCH);
      first_edge = strobe_edge;
      clock_cycles(gap - 1);
      expect_strobe(16'h0002, 1, AT_ONCE, MISMATCH);
      if (strobe_edge != first_edge + gap)
        fail($sformatf("bench: mismatch strobes at edges %0d and %0d", first_edge, strobe_edge));
      wait_events_settled();
      ring_read(STATUS);
      clear_status();
      wait_events_settled();
      ring_read(STATUS);
    end

    // A core reset alone leaves the sticky bits as they are, set or clear
    expect_strobe(16'h0003, 0, AT_ONCE, MISMATCH);
    wait_events_settled();
    ring_read(STATUS);
    core_reset_pulse(10);
    wait_configuration_settled();
    read_all_registers();
    clear_status();
    wait_events_settled();
    ring_read(STATUS);
    core_reset_pulse(10);
    wait_configuration_settled();
    read_all_registers();
    wait_events_settled();
    ring_read(STATUS);

    // An event, a ring reset alone, then a clear: no false event afterwards
    expect_strobe(masks[0], 0, AT_ONCE, STARTS);
    expect_strobe(masks[0], 0, AT_ONCE, OVERRUN);
    expect_strobe(16'h0005, 0, AT_LAST_BEAT, OVERRUN);
    fill_next_inverse();
    wait_events_settled();
    ring_read(STATUS);
    ring_phase();
    ring_reset_assert();
    repeat (5) @(posedge ring_clk);
    ring_release_early();
    repeat (8) @(posedge ring_clk);
    read_all_registers();
    configure(3'b111, masks[0], masks[1]);
    clear_status();
    wait_events_settled();
    wait_events_settled();
    ring_read(STATUS);

    // A full mask needs no valid pattern and no matching table
    ring_write(CONTROL, 16'h0001);
    wait_configuration_settled();
    rebuild(16'hffff, 0);
    fill_next_inverse();
    ring_write(CONTROL, 16'h0007);
    ring_write(SUBSET1, 16'hfdf7);
    wait_configuration_settled();
    rebuild(16'hffff, 1);
    fill_next_inverse();
    wait_events_settled();
    ring_read(STATUS);

    // A disabled block, and mask 0 with the block enabled and disabled
    ring_write(CONTROL, 16'h0006);
    wait_configuration_settled();
    expect_strobe(masks[0], 0, AT_ONCE, MISMATCH);
    expect_strobe(16'hffff, 1, AT_ONCE, MISMATCH);
    expect_strobe(16'h0000, 0, AT_ONCE, MISMATCH);
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    ring_write(CONTROL, 16'h0007);
    ring_write(SUBSET1, masks[1]);
    wait_configuration_settled();
    for (int n = 0; n < 2; n++) begin
      expect_strobe(16'h0000, 1'(n), AT_ONCE, QUIET);
      wait_events_settled();
      ring_read(STATUS);
    end

    // A strobe at the last beat's edge is an overrun, one edge later it starts
    expect_strobe(masks[1], 1, AT_ONCE, STARTS);
    fill_next_inverse();
    expect_strobe(masks[0], 0, AT_LAST_BEAT, OVERRUN);
    expect_strobe(masks[0], 0, AT_ONCE, STARTS);
    if (strobe_edge != last_end_edge + 1)
      fail($sformatf("bench: strobe after the last beat landed at edge %0d, not %0d", strobe_edge, last_end_edge + 1));
    wait_rebuild_end();
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    wait_events_settled();
    ring_read(STATUS);
  endtask

  // CASES
  logic [23:0] case_command [0:1];
  logic [131:0] case_inverse [0:BEATS_PER_REBUILD];
  logic [83:0] case_corrections [0:1024];
  logic [135:0] case_output [0:2048];

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    logic [15:0] mask;
    logic pattern;
    int count;
    int differences = 0;

    foreach (case_command[i]) case_command[i] = {24{1'b1}};
    foreach (case_inverse[i]) case_inverse[i] = {132{1'b1}};
    foreach (case_corrections[i]) case_corrections[i] = {84{1'b1}};
    foreach (case_output[i]) case_output[i] = {136{1'b1}};
    if (!file_exists({folder, "cmd.hex"}) || !file_exists({folder, "inv.hex"}) ||
        !file_exists({folder, "corr.hex"}) || !file_exists({folder, "out.hex"})) begin
      fail($sformatf("case %s: files missing in %s", name, folder));
      return;
    end
    $readmemh({folder, "cmd.hex"}, case_command);
    $readmemh({folder, "inv.hex"}, case_inverse);
    $readmemh({folder, "corr.hex"}, case_corrections);
    $readmemh({folder, "out.hex"}, case_output);

    mask = case_command[0][15:0];
    pattern = case_command[0][16];
    count = beats_per_rebuild(mask);
    if (case_command[0][23:17] != 0 || case_command[1] != {24{1'b1}} || mask == 16'h0000 ||
        case_inverse[BEATS_PER_REBUILD - 1][131:128] != 0 || case_inverse[BEATS_PER_REBUILD] != {132{1'b1}} ||
        case_corrections[1023][83:75] != 0 || case_corrections[1024] != {84{1'b1}} ||
        case_output[count - 1][135:129] != 0 || case_output[count] != {136{1'b1}}) begin
      fail($sformatf("case %s: a file has the wrong number of words for mask %04h", name, mask));
      return;
    end

    if (mask != 16'hffff)
      ring_write(pattern ? SUBSET1 : SUBSET0, mask);
    for (int w = 0; w < 1024; w++) begin
      if (case_corrections[w][74:64] != {pattern, 5'(w / 32), 5'(w % 32)}) begin
        fail($sformatf("case %s: corr.hex word %0d has address %03h", name, w, case_corrections[w][74:64]));
        return;
      end
      correction_queue.push_back(case_corrections[w][74:0]);
    end
    wait_corrections_done();
    while (inverse_armed[0] || inverse_armed[1])
      @(posedge clk);
    for (int beat = 0; beat < BEATS_PER_REBUILD; beat++)
      inverse_set[inverse_current][beat] = case_inverse[beat][127:0];
    inverse_armed[inverse_current] = 1;

    compute_expected(mask, pattern, inverse_current);
    case_beats.delete();
    for (int beat = 0; beat < count; beat++) begin
      case_beats.push_back(case_output[beat][128:0]);
      if (computed_beats[beat] !== case_output[beat][128:0]) begin
        differences++;
        if (differences <= 3)
          fail($sformatf("case %s beat %0d: bench reference %033h, out.hex %033h", name, beat,
                         computed_beats[beat], case_output[beat][128:0]));
      end
    end
    expected_from_case = 1;
    wait_configuration_settled();
    rebuild(mask, pattern);
    note($sformatf("case %s: mask %04h pattern %0d, %0d beats checked, reference agrees: %s", name, mask, pattern,
                   count, differences == 0 ? "yes" : "no"));
  endtask

  task automatic run_cases();
    string list = "ties,saturate,full,worst,single,fifteen,random0,random1,random2,random3";
    int start = 0;
    budget_checked = 1;
    void'($value$plusargs("cases=%s", list));
    configure(3'b111, 16'h0000, 16'h0000);
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          run_case(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  // MAIN SEQUENCE
  function automatic longint watchdog_cycles(input string name);
    case (name)
      "workload": return 60_000;
      "sweep": return 400_000;
      "random": return 300_000;
      "core_reset": return 300_000;
      "ring_reset": return 200_000;
      "status": return 200_000;
      "cases": return 150_000;
      default: return 10_000;
    endcase
  endfunction

  initial begin
    #1;
    #(watchdog_cycles(test_name) * clk_period);
    fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles(test_name)));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // Test mode bypasses both reset synchronizers, so the run also covers the resets taken from the pins.
    if ($test$plusargs("test_mode"))
      test_mode = 1'b1;
    data_random ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    stall_random ^= 64'(seed) * 64'hc2b2_ae3d_27d4_eb4f;
    ring_random ^= 64'(seed) * 64'h1656_67b1_9e37_79f9;
    note($sformatf("run %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period));

    power_up();
    case (test_name)
      "workload": run_workload();
      "sweep": run_sweep();
      "random": run_random();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "status": run_status();
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_rebuild_end();
    wait_corrections_done();
    ring_flush();
    clock_cycles(20);
    if (expected_beats.size() != 0 || inverse_index != 0)
      fail("bench: a rebuild was left unfinished");
    note($sformatf("%0d rebuilds, %0d correction writes, %0d register reads checked", rebuilds_completed,
                   corrections_taken, ring_frames_checked));
    if (entries_computed != 0)
      note($sformatf("%0d of %0d result parts at full scale", entries_saturated, entries_computed));
    finish_bench();
  end

endmodule
