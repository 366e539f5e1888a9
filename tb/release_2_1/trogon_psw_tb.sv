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
  localparam logic [7:0] REVISION = 8'h04;
  // Release 2.1: REVISION reads major 2, minor 1, and CONTROL bit 3 is flag_empty as in 1.3.
  localparam logic [15:0] REVISION_VALUE = 16'h0201;
  localparam int FLAG_EMPTY = 3;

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
  longint correction_taken_edge = -1;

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
  int computed_saturated_entries = 0;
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
    computed_saturated_entries = 0;

    for (int tone = 0; tone < TONES; tone++) begin
      for (int j = 0; j < count; j++) begin
        for (int b = 0; b < per_row; b++) begin
          logic [127:0] word = '0;
          for (int m = 0; m < 4; m++) begin
            int u = 4 * b + m;
            if (u < count) begin
              bit saturated;
              for (int i = 0; i < missing; i++) begin
                row_terms[i] = inverse_entry(set, tone, active[j], inactive[i]);
                corrections[i] = correction_entry(pattern, tone, i * count + u);
              end
              word[32 * m +: 32] = rebuild_entry(inverse_entry(set, tone, active[j], active[u]),
                                                 row_terms, corrections, missing, saturated);
              computed_saturated_entries += int'(saturated);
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
    logic [3:0] control;
    logic [15:0] subset0;
    logic [15:0] subset1;
  } configuration_t;

  configuration_t configuration_history[$];
  logic [3:0] control_register = '0;
  logic [15:0] subset_register [2];

  function automatic void push_configuration(input real from, input real settled, input bit dropped = 0);
    configuration_t entry;
    entry.from = from;
    entry.settled = settled;
    entry.control = dropped ? 4'b0000 : control_register;
    entry.subset0 = dropped ? 16'h0000 : subset_register[0];
    entry.subset1 = dropped ? 16'h0000 : subset_register[1];
    configuration_history.push_back(entry);
    if (configuration_history.size() > 16)
      void'(configuration_history.pop_front());
  endfunction

  function automatic int judge_configuration(input configuration_t entry, input logic [15:0] mask, input logic pattern);
    if (!entry.control[0])
      return MISMATCH;
    // Condition 4: mask 0 is ignored, and from release 1.3 raises a mismatch when flag_empty is set.
    if (mask == 16'h0000)
      return entry.control[FLAG_EMPTY] ? MISMATCH : QUIET;
    if (mask == 16'hffff)
      return STARTS;
    if (!entry.control[1 + pattern] || (pattern ? entry.subset1 : entry.subset0) != mask)
      return MISMATCH;
    return STARTS;
  endfunction

  // STATUS MODEL
  bit sticky_value [4];  // indexed by STATUS bit
  bit sticky_unknown [4];
  real sticky_settled [4];
  real sticky_last_event [4];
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

  // The saturation event has tighter bounds near a reset. It is dropped whenever it comes before
  // ring_rst_n rises and is recorded from 4 clk cycles after the rise.
  function automatic void record_event(input int index, input real when);
    sticky_last_event[index] = when;
    if (ring_pin_low) begin
      if (index != 3 && when < ring_fall_time + 3.0 * RING_PERIOD)
        sticky_unknown[index] = 1;
    end else if (when < ring_release_time + (index == 3 ? 4.0 * clk_period : 4.0 * RING_PERIOD)) begin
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
    for (int index = 1; index <= 3; index++) begin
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
  real last_end_time = 0.0;
  longint last_saturation_edge = -FOREVER;
  longint worst_rebuild_cycles = 0;
  logic [15:0] worst_rebuild_mask = '0;
  bit budget_checked = 0;
  logic [128:0] expected_beats[$];
  bit expected_from_case = 0;
  logic [128:0] case_beats[$];
  bit case_saturated = 0;
  bit running_saturated = 0;
  int running_saturated_entries = 0;

  bit hold_active = 0;
  longint hold_first_edge = 0;
  longint hold_release_edge = -100;

  bit output_held = 0;
  logic [127:0] held_data;
  logic held_last;
  bit last_take_inverse = 0;
  bit last_take_correction = 0;
  bit inverse_restart = 0;

  int inverse_gap_percent = 0;
  int correction_gap_percent = 0;
  int output_stall_percent = 0;
  int inverse_burst = 0;
  int output_burst = 0;
  bit output_block = 0;
  int output_stop_beat = -1;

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
      running_saturated = case_saturated;
      expected_from_case = 0;
    end else begin
      compute_expected(running_mask, running_pattern, inverse_current);
      expected_beats = computed_beats;
      running_saturated = computed_saturated_entries != 0;
    end
    running_saturated_entries = computed_saturated_entries;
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
    last_end_time = when;
    rebuilds_completed++;
    if (cycles > worst_rebuild_cycles) begin
      worst_rebuild_cycles = cycles;
      worst_rebuild_mask = running_mask;
    end
    note($sformatf("rebuild %0d mask %04h pattern %0d: %0d cycles, %0d entries saturated", rebuilds_completed,
                   running_mask, running_pattern, cycles, running_saturated_entries));
    if (running_saturated) begin
      last_saturation_edge = clock_edge;
      record_event(3, when);
    end
    if (budget_checked && cycles > CYCLE_BUDGET)
      fail($sformatf("rebuild with mask %04h took %0d cycles, over the budget of %0d",
                     running_mask, cycles, CYCLE_BUDGET));
  endfunction

  function automatic void abort_core(input longint clock_edge);
    if (running)
      note($sformatf("core reset aborts the rebuild with mask %04h after %0d inverse and %0d output beats",
                     running_mask, running_inverse_taken, running_beats_taken));
    running = 0;
    running_saturated = 0;
    expected_beats.delete();
    inverse_index = 0;
    inverse_restart = 1;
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
    // A last beat at edge E - 20 or earlier sets bit 3, and one from E - 19 to E + 2 may or may not.
    if (last_saturation_edge > core_reset_edge - 20)
      sticky_unknown[3] = 1;
    core_abort_pending = 0;
  endfunction

  function automatic void accept_correction(input longint clock_edge);
    logic pattern = corr_addr[10];
    shadow[pattern][corr_addr[9:5]][corr_addr[4:0]] = corr_data;
    shadow_written[pattern][corr_addr[9:5]][corr_addr[4:0]] = 1;
    corrections_taken++;
    correction_taken_edge = clock_edge;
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
    end else if (inverse_restart || !(inv_valid && !last_take_inverse)) begin
      // After a core reset the beat on offer is replaced by the first beat of the set
      inverse_restart = 0;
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
    if (output_block || (running && running_beats_taken == output_stop_beat)) begin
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

  function automatic string handshake_not_low();
    string names = "";
    if (inv_ready !== 1'b0) names = {names, " inv_ready"};
    if (corr_ready !== 1'b0) names = {names, " corr_ready"};
    if (out_valid !== 1'b0) names = {names, " out_valid"};
    return names;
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
      fail($sformatf("handshake output%s not low at edge E + %0d of the core reset from edge %0d",
                     handshake_not_low(), clock_edge - core_reset_edge, core_reset_edge));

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
    // A beat taken while the outputs must be low is already an error. The core's state is cleared in the
    // reset, so the stream starts again from the first beat and later rebuilds are still compared.
    if (take_inverse && forced_low)
      inverse_restart = 1;
    else if (take_inverse)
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
    for (int index = 0; index < 4; index++) begin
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
  int saturated_reads [3] = '{0, 0, 0};  // read as 0, as 1, not compared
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
        control_register = data[3:0];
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
        if (data[3])
          clear_sticky(3, when);
      end
      // REVISION has no storage: a write to it is ignored, as one to an unused address.
      default: ;
    endcase
  endfunction

  function automatic void reset_ring_model();
    control_register = '0;
    subset_register[0] = '0;
    subset_register[1] = '0;
    for (int index = 1; index <= 3; index++) begin
      sticky_value[index] = 0;
      sticky_settled[index] = 0.0;
      sticky_unknown[index] = index != 3 &&
                              sticky_last_event[index] + 12.0 * RING_PERIOD + RING_MARGIN > ring_fall_time;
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
      CONTROL: return {12'd0, control_register};
      REVISION: return REVISION_VALUE;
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
        if (expect_address == STATUS)
          saturated_reads[care[3] ? int'(value[3]) : 2]++;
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
    ring_read(REVISION);
  endtask

  task automatic wait_configuration_settled();
    while ($realtime < configuration_history[configuration_history.size() - 1].settled || $realtime < core_copy_return)
      @(posedge clk);
  endtask

  task automatic wait_events_settled();
    repeat (12 + 2) @(posedge ring_clk);
  endtask

  task automatic configure(input logic [3:0] control, input logic [15:0] subset0, input logic [15:0] subset1);
    ring_write(CONTROL, {12'd0, control});
    ring_write(SUBSET0, subset0);
    ring_write(SUBSET1, subset1);
    read_all_registers();
    wait_configuration_settled();
  endtask

  task automatic clear_status();
    ring_write(STATUS, 16'h000e);
  endtask

  // RELEASE 1.3 HELPERS
  // CONTROL written and read back, bits 3:0 kept (bit 3 is flag_empty).
  task automatic write_control(input logic [3:0] control);
    ring_write(CONTROL, {12'd0, control});
    ring_read(CONTROL);
  endtask

  // A strobe at clk edge earliest or later, judged by the model.
  task automatic strobe_from(input logic [15:0] mask, input logic pattern, input longint earliest, output int outcome);
    while (strobe_pending || strobe_follow)
      @(posedge clk);
    strobe_mask_request = mask;
    strobe_pattern_request = pattern;
    strobe_timing = AT_ONCE;
    strobe_earliest = earliest;
    strobe_done = 0;
    strobe_pending = 1;
    while (!strobe_done)
      @(posedge clk);
    outcome = strobe_outcome;
  endtask

  // After a STATUS read: the model must compare the given bits, with the given values.
  function automatic void check_status_model(input logic [15:0] bits, input logic [15:0] expected, input string what);
    logic [15:0] value;
    logic [15:0] care;
    status_expectation(expect_window, value, care);
    if ((care & bits) != bits || (value & bits) != (expected & bits))
      fail($sformatf("bench: %s needs STATUS bits %04h compared as %04h, but the model has %04h (bits compared %04h)",
                     what, bits, expected & bits, value, care));
  endfunction

  // The overrun and mismatch bits read once the events have settled, compared as given, then cleared.
  task automatic read_events(input logic [15:0] expected, input string what);
    wait_events_settled();
    while ($realtime < sticky_settled[1] + RING_PERIOD || $realtime < sticky_settled[2] + RING_PERIOD)
      @(posedge ring_clk);
    ring_read(STATUS);
    check_status_model(16'h0006, expected, what);
    clear_status();
  endtask

  // A read that the status model cannot judge fails, and every caller gets a compare of bit 3.
  task automatic check_saturated(input bit expected, input string what);
    logic [15:0] value;
    logic [15:0] care;
    wait_events_settled();
    while ($realtime < sticky_settled[3] + RING_PERIOD)
      @(posedge ring_clk);
    ring_read(STATUS);
    status_expectation(expect_window, value, care);
    if (!care[3] || value[3] != expected)
      fail($sformatf("bench: %s needs STATUS bit 3 at %0d, but the status model has %s", what, expected,
                     care[3] ? "the other value" : "no known value"));
    if (last_read_value[3] !== expected)
      note($sformatf("%s: STATUS bit 3 read %0d, expected %0d", what, last_read_value[3], expected));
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
    // The handshake outputs stay low through edge X + 5, or through X alone when test_mode takes the reset
    // straight from the pin.
    core_reset_until = test_mode ? core_release_edge - 1 : core_release_edge + 4;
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
    wait_events_settled();
    ring_read(STATUS);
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

    // Release 1.3: the sweep runs with flag_empty set, which changes no rebuild
    configure(4'b1111, masks[0], masks[1]);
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
    wait_events_settled();
    ring_read(STATUS);
    expect_strobe(16'h0000, 0, AT_ONCE, MISMATCH);
    read_events(16'h0004, "mask 0 after the sweep with flag_empty at 1");
  endtask

  // RANDOM
  task automatic run_random();
    logic [15:0] masks [2];
    int extra_overruns = 0;
    int extra_mismatches = 0;
    int held_updates = 0;
    int empty_strobes [2] = '{0, 0};  // idle strobes with mask 0, by flag_empty
    int empty_overruns = 0;
    logic flag;
    masks[0] = random_mask(2, 14);
    masks[1] = random_mask(2, 14);
    // Release 1.3: flag_empty starts at random and is toggled now and then. It changes only mask 0.
    flag = 1'(data_below(2));
    configure({flag, 3'b111}, masks[0], masks[1]);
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
      if (data_below(3) == 0) begin
        flag = !flag;
        ring_write(CONTROL, {12'd0, flag, 3'b111});
      end
      if (!(running && running_pattern == pattern))
        wait_corrections_done();
      wait_configuration_settled();

      if (running && running_beats_taken + 50 < beats_per_rebuild(running_mask) && data_below(4) == 0) begin
        logic [15:0] overrun_mask = data_below(3) == 0 ? 16'h0000 : mask;
        expect_strobe(overrun_mask, pattern, AT_ONCE, OVERRUN);
        extra_overruns++;
        empty_overruns += int'(overrun_mask == 16'h0000);
      end

      timing = data_below(3);
      if (timing == AT_LAST_BEAT && running) begin
        logic [15:0] overrun_mask = data_below(3) == 0 ? 16'h0000 : mask;
        expect_strobe(overrun_mask, pattern, AT_LAST_BEAT, OVERRUN);
        extra_overruns++;
        empty_overruns += int'(overrun_mask == 16'h0000);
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
        // Mask 0 while idle is judged by flag_empty alone: STATUS is read and cleared before it and read after
        wait_events_settled();
        ring_read(STATUS);
        clear_status();
        expect_strobe(16'h0000, pattern, AT_ONCE, flag ? MISMATCH : QUIET);
        empty_strobes[flag]++;
        read_events({13'd0, flag, 2'b00}, "mask 0 while idle");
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
    for (int n = 0; n < 2; n++) begin
      expect_strobe(16'h0000, 1'(n), AT_ONCE, flag ? MISMATCH : QUIET);
      empty_strobes[flag]++;
      read_events({13'd0, flag, 2'b00}, "mask 0 at the end of the random run");
      flag = !flag;
      write_control({flag, 3'b111});
      wait_configuration_settled();
    end
    note($sformatf("random seed %0d: %0d rebuilds, %0d held update bursts, %0d overruns, %0d mismatches provoked",
                   seed, rebuilds_completed, held_updates, extra_overruns, extra_mismatches));
    note($sformatf("random seed %0d: mask 0 strobed idle %0d times with flag_empty at 0 and %0d at 1, %0d overruns",
                   seed, empty_strobes[0], empty_strobes[1], empty_overruns));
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
      // Release 1.3: flag_empty is set in every other iteration and kept by the ring across the reset
      logic flag = 1'(iteration % 2);

      write_control({flag, 3'b111});
      wait_configuration_settled();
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

      // First cycle after release: a write, a strobe and the first inverse beat. With flag_empty set the
      // strobe has mask 0, still ignored with no flag
      if (correction_queue.size() == 0)
        queue_correction_updates(after_pattern, masks[after_pattern], 1);
      strobe_mask_request = flag ? 16'h0000 : masks[pattern];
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

      // The fetch after the reset brings flag_empty back to the core
      expect_strobe(16'h0000, pattern, AT_ONCE, flag ? MISMATCH : QUIET);
      read_events({13'd0, flag, 2'b00}, "mask 0 after a core reset");

      set_stalls(0, 0, 0);
      rebuild(masks[after_pattern], after_pattern);
      fill_next_inverse();
      rebuild(masks[!after_pattern], !after_pattern);
    end
  endtask

  // RING RESET
  task automatic push_random_frames(input int count);
    for (int n = 0; n < count; n++) begin
      logic [7:0] address = 8'(data_below(5));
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
    // Release 1.3 keeps CONTROL bit 3 (flag_empty): ones in bits 15:3 set it
    ring_write(CONTROL, 16'hfff8);
    ring_read(CONTROL);
    ring_write(CONTROL, 16'hffff);
    ring_read(CONTROL);
    ring_write(STATUS, 16'hfff9);
    ring_write(8'h04, 16'h1234);
    ring_write(8'hff, 16'hffff);
    ring_read(8'h04);
    ring_read(8'h80);
    ring_read(8'hff);
    read_all_registers();

    // REVISION reads 0x0201 and ignores writes, which leave CONTROL as it is; addresses one bit away from
    // REVISION and CONTROL read 0 and ignore writes
    for (int n = 0; n < 4; n++) begin
      write_control(n % 2 == 0 ? 4'b0111 : 4'b1111);
      ring_write(REVISION, n == 0 ? 16'hffff : n == 1 ? 16'h0000 : n == 2 ? ~REVISION_VALUE : 16'h0008);
      ring_read(REVISION);
      ring_read(CONTROL);
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bit_index != 2) begin
        ring_write(REVISION ^ (8'h01 << bit_index), 16'hffff);
        ring_read(REVISION ^ (8'h01 << bit_index));
      end
      if (bit_index >= 3) begin
        ring_write(CONTROL ^ (8'h01 << bit_index), 16'h0000);
        ring_read(CONTROL ^ (8'h01 << bit_index));
      end
    end
    read_all_registers();

    // Frames for other slices and frames that only pass
    ring_push_frame(OP_WRITE, 6'd3, SUBSET0, 16'h1111);
    ring_push_frame(OP_READ, 6'd1, SUBSET1, 16'h2222);
    ring_push_frame(OP_READ, 6'd63, CONTROL, 16'h3333);
    ring_push_frame(OP_NONE, 6'd0, SUBSET0, 16'h4444);
    ring_push_frame(OP_NONE, 6'd5, SUBSET1, 16'h5555);
    ring_push_frame(OP_RESPONSE, 6'd0, SUBSET0, 16'h6666);
    ring_push_frame(OP_RESPONSE, 6'd9, STATUS, 16'h7777);
    ring_push_frame(OP_READ, 6'd1, REVISION, 16'h8888);
    ring_push_frame(OP_WRITE, 6'd2, REVISION, 16'h9999);
    ring_push_frame(OP_RESPONSE, 6'd0, REVISION, 16'haaaa);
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

    // A strobe while the ring is held in reset is a mismatch that is not recorded. The reset clears
    // flag_empty (release 1.3): CONTROL reads 0, and mask 0 is a mismatch by condition 3 until the block is
    // enabled again
    mask = random_mask(3, 13);
    configure(4'b1111, mask, mask);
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
    ring_read(CONTROL);
    expect_strobe(mask, 0, AT_ONCE, MISMATCH);
    expect_strobe(16'h0000, 1, AT_ONCE, MISMATCH);
    wait_events_settled();
    ring_read(STATUS);
    clear_status();
    wait_events_settled();
    ring_read(STATUS);

    // A rebuild running across a ring reset keeps its latched subset. flag_empty, set before the reset,
    // is 0 after it: mask 0 raises nothing once the block is enabled again
    configure(4'b1111, mask, 16'h0001);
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
    ring_read(CONTROL);
    wait_rebuild_end();
    expect_strobe(mask, 0, AT_ONCE, MISMATCH);
    expect_strobe(16'h0000, 0, AT_ONCE, MISMATCH);
    read_events(16'h0004, "mask 0 after a ring reset, block disabled");
    configure(3'b011, mask, 16'h0001);
    expect_strobe(16'h0000, 0, AT_ONCE, QUIET);
    expect_strobe(16'h0000, 1, AT_ONCE, QUIET);
    read_events(16'h0000, "mask 0 after a ring reset, block enabled without the flag");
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

    status_flag_empty(masks[0], masks[1]);
  endtask

  // FLAG_EMPTY (release 1.3)
  // Condition 4 with the flag at 0 and at 1, conditions 1 to 3 coming first whatever the flag, the flag
  // written in the crossing window, and a core reset with the flag set.
  task automatic status_flag_empty(input logic [15:0] mask0, input logic [15:0] mask1);
    int outcome;
    longint earliest;

    // Mask 0 with the flag at 1 on both patterns is a mismatch, and the flag changes no other outcome
    write_control(4'b1111);
    wait_configuration_settled();
    for (int n = 0; n < 2; n++) begin
      expect_strobe(16'h0000, 1'(n), AT_ONCE, MISMATCH);
      read_events(16'h0004, "mask 0 with flag_empty at 1");
    end
    rebuild(mask0, 0);
    fill_next_inverse();
    rebuild(16'hffff, 1);
    fill_next_inverse();
    expect_strobe(mask1 ^ 16'h0010, 1, AT_ONCE, MISMATCH);
    read_events(16'h0004, "a wrong table with flag_empty at 1");
    write_control(4'b0111);
    wait_configuration_settled();
    expect_strobe(16'h0000, 1, AT_ONCE, QUIET);
    read_events(16'h0000, "mask 0 with flag_empty at 0");

    // Condition 4 comes before 6 and 7: a table of 0 never starts a rebuild, and no valid pattern is needed
    ring_write(SUBSET0, 16'h0000);
    for (int n = 0; n < 4; n++) begin
      logic flag = 1'(n % 2);
      write_control(n < 2 ? {flag, 3'b111} : {flag, 3'b001});
      wait_configuration_settled();
      expect_strobe(16'h0000, 0, AT_ONCE, flag ? MISMATCH : QUIET);
      read_events(flag ? 16'h0004 : 16'h0000, "mask 0 with a table of 0 or no valid pattern");
    end
    ring_write(SUBSET0, mask0);

    // Condition 3 comes first: a disabled block is a mismatch whatever the flag
    for (int n = 0; n < 3; n++) begin
      write_control(n == 0 ? 4'b0110 : n == 1 ? 4'b1110 : 4'b1000);
      wait_configuration_settled();
      expect_strobe(16'h0000, 1'(n), AT_ONCE, MISMATCH);
      read_events(16'h0004, "mask 0 with the block disabled");
    end
    expect_strobe(16'hffff, 0, AT_ONCE, MISMATCH);
    expect_strobe(mask0, 0, AT_ONCE, MISMATCH);
    read_events(16'h0004, "flag_empty alone");

    // Condition 2 comes first: mask 0 during a rebuild is an overrun whatever the flag, also at the last
    // beat's edge, and one edge later it is judged by the flag
    write_control(4'b1111);
    wait_configuration_settled();
    expect_strobe(mask1, 1, AT_ONCE, STARTS);
    clock_cycles(50);
    expect_strobe(16'h0000, 0, AT_ONCE, OVERRUN);
    read_events(16'h0002, "mask 0 with flag_empty at 1 during a rebuild");
    write_control(4'b0111);
    wait_configuration_settled();
    expect_strobe(16'h0000, 1, AT_ONCE, OVERRUN);
    read_events(16'h0002, "mask 0 with flag_empty at 0 during a rebuild");
    write_control(4'b1111);
    wait_configuration_settled();
    if (!running)
      fail("bench: the rebuild ended before the overrun strobes with mask 0");
    expect_strobe(16'h0000, 1, AT_LAST_BEAT, OVERRUN);
    expect_strobe(16'h0000, 0, AT_ONCE, MISMATCH);
    if (strobe_edge != last_end_edge + 1)
      fail($sformatf("bench: strobe after the last beat landed at edge %0d, not %0d", strobe_edge, last_end_edge + 1));
    read_events(16'h0006, "mask 0 at and after the last beat's edge with flag_empty at 1");
    fill_next_inverse();

    // The flag written in the crossing window: a strobe within 12 ring_clk cycles of byte 3 may be judged on
    // the old or the new value, and the new value holds once the window has passed
    write_control(4'b0111);
    wait_configuration_settled();
    for (int trial = 0; trial < 6; trial++) begin
      logic [3:0] control = {1'(trial % 2 == 0), 3'b111};
      int delay = trial < 2 ? data_below(4) : trial < 4 ? 40 + data_below(40) : 100 + data_below(20);
      ring_push_frame(OP_WRITE, 6'd0, CONTROL, {12'd0, control});
      while (ring_transmit.size() > 1)
        @(posedge ring_clk);
      earliest = clk_edges + 1 + delay;
      strobe_from(16'h0000, 1'(trial / 2), earliest, outcome);
      if (outcome != (QUIET | MISMATCH) && delay < 110)
        fail($sformatf("bench: a strobe %0d cycles after the write of flag_empty judged%s", delay, outcome_name(outcome)));
      wait_events_settled();
      ring_read(STATUS);
      note($sformatf("flag_empty written to %0d, mask 0 strobed %0d clk cycles after byte 3: mismatch bit read %0d",
                     control[3], delay, last_read_value[2]));
      clear_status();
      ring_read(CONTROL);
      wait_configuration_settled();
      expect_strobe(16'h0000, 1'(trial / 2), AT_ONCE, control[3] ? MISMATCH : QUIET);
      read_events({13'd0, control[3], 2'b00}, "mask 0 once the window has passed");
    end

    // A core reset with the flag set: mask 0 in the reset raises nothing, the ring keeps the flag, and the
    // next fetch brings it back to the core
    write_control(4'b1111);
    wait_configuration_settled();
    core_phase();
    core_reset_assert();
    clock_cycles(4);
    expect_strobe(16'h0000, 0, AT_ONCE, QUIET);
    clock_cycles(4 + data_below(8));
    core_release_early();
    wait_configuration_settled();
    read_all_registers();
    ring_read(STATUS);
    check_status_model(16'h0006, 16'h0000, "mask 0 in a core reset with flag_empty at 1");
    expect_strobe(16'h0000, 1, AT_ONCE, MISMATCH);
    read_events(16'h0004, "mask 0 after a core reset with flag_empty at 1");
    rebuild(mask0, 0);
    fill_next_inverse();

    // Just after the release there may be no copy yet: mask 0 is a mismatch by condition 3 or by the flag
    core_reset_pulse(6 + data_below(8));
    strobe_from(16'h0000, 0, core_release_edge + 6 + data_below(8), outcome);
    if (outcome != MISMATCH)
      fail($sformatf("bench: mask 0 just after a core reset with flag_empty at 1 judged%s", outcome_name(outcome)));
    read_events(16'h0004, "mask 0 just after a core reset with flag_empty at 1");
    wait_configuration_settled();
    write_control(4'b0111);
    wait_configuration_settled();
    expect_strobe(16'h0000, 0, AT_ONCE, QUIET);
    read_events(16'h0000, "mask 0 after flag_empty is cleared");
  endtask

  // SATURATION
  // Scenario data stays far inside full scale, and a rebuild saturates only in the entries placed on purpose.
  localparam int LANES = 5;

  typedef struct {
    logic pattern;
    int tone;
    int position;
    logic [31:0] quiet;
  } placed_correction_t;

  logic [31:0] correction_plan [2][TONES][2 * PAIRS_PER_TONE];
  placed_correction_t placed_corrections[$];
  logic [15:0] saturation_masks [2];
  int scenario_errors = 0;
  int scenarios_run = 0;
  string scenario_name = "";

  task automatic begin_scenario(input string name);
    scenario_name = name;
    scenario_errors = error_count;
  endtask

  function automatic void end_scenario(input string detail);
    scenarios_run++;
    note($sformatf("scenario %s: %s, %s", scenario_name, error_count == scenario_errors ? "pass" : "FAIL", detail));
  endfunction

  function automatic int line_of(input logic [15:0] mask, input bit active, input int index);
    for (int line = 0; line < LINES; line++) begin
      if (mask[line] == active) begin
        if (index == 0)
          return line;
        index--;
      end
    end
    return -1;
  endfunction

  // A tone's a * a results are taken in snake order (even rows by ascending column, odd rows descending) and
  // dealt to the lanes five at a time.
  function automatic void snake_entry(input int active, input int position, output int row, output int column);
    row = position / active;
    column = row % 2 == 0 ? position % active : active - 1 - position % active;
  endfunction

  function automatic int position_in_lane(input int active, input int lane);
    return lane + LANES * data_below((active * active - lane + LANES - 1) / LANES);
  endfunction

  function automatic int beat_of_entry(input logic [15:0] mask, input int tone, input int row, input int column);
    return (tone * active_count(mask) + row) * beats_per_row(mask) + column / 4;
  endfunction

  // CORRECTION PLAN
  function automatic void queue_plan_pair(input logic pattern, input int tone, input int pair);
    correction_queue.push_back({pattern, 5'(tone), 5'(pair), correction_plan[pattern][tone][2 * pair + 1],
                                correction_plan[pattern][tone][2 * pair]});
  endfunction

  function automatic void queue_quiet_corrections(input logic pattern);
    for (int n = 0; n < TONES * 2 * PAIRS_PER_TONE; n++)
      correction_plan[pattern][n / (2 * PAIRS_PER_TONE)][n % (2 * PAIRS_PER_TONE)] =
        {scaled_value(6), scaled_value(6)};
    for (int n = 0; n < TONES * PAIRS_PER_TONE; n++)
      queue_plan_pair(pattern, n / PAIRS_PER_TONE, n % PAIRS_PER_TONE);
  endfunction

  function automatic void place_correction(input logic pattern, input int tone, input int position,
                                           input logic [31:0] value);
    placed_corrections.push_back('{pattern, tone, position, correction_plan[pattern][tone][position]});
    correction_plan[pattern][tone][position] = value;
    queue_plan_pair(pattern, tone, position / 2);
  endfunction

  function automatic void restore_corrections(input logic pattern);
    for (int n = placed_corrections.size() - 1; n >= 0; n--) begin
      if (placed_corrections[n].pattern == pattern) begin
        correction_plan[pattern][placed_corrections[n].tone][placed_corrections[n].position] =
          placed_corrections[n].quiet;
        queue_plan_pair(pattern, placed_corrections[n].tone, placed_corrections[n].position / 2);
        placed_corrections.delete(n);
      end
    end
  endfunction

  // SCENARIO INVERSE
  function automatic void set_inverse_entry(input int set, input int tone, input int row, input int column,
                                            input logic [31:0] value);
    inverse_set[set][tone * BEATS_PER_TONE + row * BEATS_PER_ROW + column / 4][32 * (column % 4) +: 32] = value;
  endfunction

  // Starts (active columns) and row terms (inactive columns) get their own scale. Rows of inactive lines are
  // never read, so they carry full-scale values.
  task automatic fill_scenario_inverse(input logic [15:0] mask, input int start_shift, input int term_shift,
                                       output int set);
    while (inverse_armed[0] && inverse_armed[1])
      @(posedge clk);
    set = inverse_armed[inverse_current] ? 1 - inverse_current : inverse_current;
    for (int n = 0; n < TONES * LINES * LINES; n++) begin
      int row = n / LINES % LINES;
      int column = n % LINES;
      logic [31:0] value;
      if (!mask[row])
        value = {edge_value(), edge_value()};
      else if (mask[column])
        value = {scaled_value(start_shift), scaled_value(start_shift)};
      else
        value = {scaled_value(term_shift), scaled_value(term_shift)};
      set_inverse_entry(set, n / (LINES * LINES), row, column, value);
    end
    inverse_armed[set] = 1;
  endtask

  // A set left armed by an aborted rebuild is dropped, so the next rebuild streams fresh data.
  function automatic void discard_inverse();
    if (!running) begin
      inverse_armed[0] = 0;
      inverse_armed[1] = 0;
      inverse_index = 0;
    end
  endfunction

  // The entry gets a single term, term times correction, on one part. The other row terms of its row are
  // zero, and C[0][column] is zero on the other part.
  function automatic void place_entry(input int set, input logic pattern, input logic [15:0] mask,
                                      input int tone, input int row, input int column, input bit imaginary,
                                      input logic [15:0] start, input logic [15:0] term,
                                      input logic [15:0] correction);
    int line = line_of(mask, 1, row);
    int target = line_of(mask, 1, column);
    logic [31:0] old = inverse_entry(set, tone, line, target);
    if (active_count(mask) == LINES)
      fail("bench: no entry can be placed in a rebuild with a full mask");
    set_inverse_entry(set, tone, line, target, imaginary ? {old[31:16], start} : {start, old[15:0]});
    for (int i = 0; i < LINES - active_count(mask); i++)
      set_inverse_entry(set, tone, line, line_of(mask, 0, i), i == 0 ? {term, 16'h0000} : 32'h0);
    place_correction(pattern, tone, column, imaginary ? {16'h0000, correction} : {correction, 16'h0000});
  endfunction

  // High: 32767.5 rounds to even, 32768, or 131072 above 32767. Low: -32768.5 - 1/4096 rounds to -32769, or
  // about 131068 below -32768.
  function automatic void saturating_values(input bit low, input bit far, output logic [15:0] start,
                                            output logic [15:0] term, output logic [15:0] correction);
    start = low ? 16'h8000 : 16'h7fff;
    term = far ? 16'h4000 : 16'h0001;
    if (far)
      correction = low ? 16'h7fff : 16'h8000;
    else
      correction = low ? 16'h0801 : 16'hf800;
  endfunction

  function automatic string kind_name(input bit imaginary, input bit low);
    return {imaginary ? "imaginary" : "real", low ? " low" : " high"};
  endfunction

  task automatic start_scenario_rebuild(input logic [15:0] mask, input logic pattern, input int timing,
                                        input int saturated_entries);
    wait_corrections_done();
    wait_configuration_settled();
    expect_strobe(mask, pattern, timing, STARTS);
    if (running_saturated_entries != saturated_entries)
      fail($sformatf("bench: scenario %s needs %0d saturated entries, its data give %0d", scenario_name,
                     saturated_entries, running_saturated_entries));
  endtask

  // A rebuild with one saturated entry of the given kind at a random place in the lane
  task automatic start_lane_rebuild(input logic pattern, input int lane, input bit imaginary, input bit low,
                                    input bit far, input int tone, input int timing, output int beat);
    logic [15:0] mask = saturation_masks[pattern];
    logic [15:0] start;
    logic [15:0] term;
    logic [15:0] correction;
    int set;
    int row;
    int column;
    snake_entry(active_count(mask), position_in_lane(active_count(mask), lane), row, column);
    saturating_values(low, far, start, term, correction);
    restore_corrections(pattern);
    fill_scenario_inverse(mask, 2, 6, set);
    place_entry(set, pattern, mask, tone, row, column, imaginary, start, term, correction);
    beat = beat_of_entry(mask, tone, row, column);
    start_scenario_rebuild(mask, pattern, timing, 1);
    note($sformatf("rebuild %0d: lane %0d %s, tone %0d row %0d column %0d, output beat %0d",
                   rebuilds_completed + 1, lane, kind_name(imaginary, low), tone, row, column, beat));
  endtask

  task automatic start_quiet_rebuild(input logic pattern, input int start_shift, input int term_shift,
                                     input int timing);
    int set;
    restore_corrections(pattern);
    fill_scenario_inverse(saturation_masks[pattern], start_shift, term_shift, set);
    start_scenario_rebuild(saturation_masks[pattern], pattern, timing, 0);
  endtask

  task automatic clear_saturated(input string what);
    ring_write(STATUS, 16'h0008);
    check_saturated(0, what);
  endtask

  // LANES
  // Every lane, real and imaginary, high and low, back to back on both patterns. Each bit is read and cleared
  // while the next rebuild runs.
  task automatic saturation_lanes();
    int beat;
    begin_scenario("lanes");
    for (int n = 0; n <= 4 * LANES; n++) begin
      if (n < 4 * LANES) begin
        int lane = n / 4;
        int kind = (n % 4 + lane) % 4;
        start_lane_rebuild(1'(n % 2), lane, kind % 2 == 1, kind >= 2, (n % 4) >= 2, data_below(TONES),
                           n == 0 ? AT_ONCE : AFTER_LAST_BEAT, beat);
      end else begin
        wait_rebuild_end();
      end
      if (n > 0) begin
        check_saturated(1, $sformatf("lanes, rebuild %0d", rebuilds_completed));
        clear_saturated("lanes, after the clear");
      end
    end
    end_scenario($sformatf("%0d rebuilds with one saturated entry each", 4 * LANES));
  endtask

  // CLEAR DURING THE NEXT REBUILD
  task automatic saturation_clear_during_rebuild();
    int beat;
    begin_scenario("clear during the next rebuild");
    start_lane_rebuild(0, data_below(LANES), data_below(2), data_below(2), 0, data_below(TONES), AT_ONCE, beat);
    start_lane_rebuild(1, data_below(LANES), data_below(2), data_below(2), 0, 0, AFTER_LAST_BEAT, beat);
    while (running && running_beats_taken <= beat)
      @(posedge clk);
    check_saturated(1, "first rebuild");
    clear_saturated("second rebuild, entry sent before the clear");
    start_lane_rebuild(0, data_below(LANES), data_below(2), data_below(2), 0, TONES - 1, AFTER_LAST_BEAT, beat);
    check_saturated(1, "second rebuild, entry sent before the clear");
    clear_saturated("third rebuild, before its entry");
    if (running_beats_taken > beat)
      fail("bench: the third rebuild sent its saturated entry before the clear");
    wait_rebuild_end();
    check_saturated(1, "third rebuild, entry sent after the clear");
    clear_saturated("third rebuild, after the clear");
    end_scenario("set after both rebuilds, entries before and after the clear");
  endtask

  // NO SATURATION
  task automatic saturation_none();
    int set;
    int beat;
    begin_scenario("no saturation");
    start_lane_rebuild(1, data_below(LANES), data_below(2), data_below(2), 0, TONES - 1, AT_ONCE, beat);
    start_quiet_rebuild(0, 2, 6, AFTER_LAST_BEAT);
    check_saturated(1, "saturating rebuild");
    clear_saturated("clean rebuild one edge after a saturating one");
    wait_rebuild_end();
    check_saturated(0, "clean rebuild one edge after a saturating one");
    start_quiet_rebuild(1, 1, 5, AT_ONCE);
    wait_rebuild_end();
    check_saturated(0, "rebuild with starts up to half scale");
    while (inverse_armed[0] && inverse_armed[1])
      @(posedge clk);
    set = inverse_armed[inverse_current] ? 1 - inverse_current : inverse_current;
    for (int n = 0; n < 4 * BEATS_PER_REBUILD; n++)
      inverse_set[set][n / 4][32 * (n % 4) +: 32] = {edge_value(), edge_value()};
    inverse_armed[set] = 1;
    start_scenario_rebuild(16'hffff, 0, AT_ONCE, 0);
    wait_rebuild_end();
    check_saturated(0, "full mask with full-scale inverse entries");
    end_scenario("bit 3 stays 0");
  endtask

  // EXACT -32768 AND TIES
  // -32768 - 2047/4096 and 32767 + 2047/4096 round to the limits, and so does the tie -32768.5.
  task automatic saturation_exact();
    int set;
    int row;
    int column;
    begin_scenario("exact limits and ties");
    for (int step = 0; step < 2; step++) begin
      logic pattern = 1'(step);
      logic [15:0] mask = saturation_masks[pattern];
      restore_corrections(pattern);
      fill_scenario_inverse(mask, 2, 6, set);
      for (int n = 0; n < (step == 0 ? 4 : 2); n++) begin
        int tone = 8 * n + data_below(8);
        logic [15:0] start = n < 2 ? 16'h8000 : 16'h7fff;
        logic [15:0] correction = step == 1 ? 16'd2048 : n < 2 ? 16'd2047 : 16'hf801;
        snake_entry(active_count(mask), data_below(active_count(mask) * active_count(mask)), row, column);
        place_entry(set, pattern, mask, tone, row, column, n % 2 == 1, start, 16'h0001, correction);
      end
      start_scenario_rebuild(mask, pattern, AT_ONCE, 0);
      wait_rebuild_end();
      check_saturated(0, step == 0 ? "-32768 and 32767 reached by rounding" : "-32768.5, real and imaginary");
    end
    end_scenario("no event");
  endtask

  // CORE RESET
  task automatic saturation_core_reset();
    int beat;
    begin_scenario("core reset");
    for (int step = 0; step < 2; step++) begin
      start_lane_rebuild(1'(step), data_below(LANES), data_below(2), data_below(2), 0, step == 0 ? 12 : 2,
                         AT_ONCE, beat);
      if (step == 0) begin
        output_stop_beat = beat;
        while (running && !(running_beats_taken == beat && out_valid === 1'b1))
          @(posedge clk);
        clock_cycles(1 + data_below(4));
      end else begin
        while (running && running_beats_taken <= beat + 20)
          @(posedge clk);
      end
      core_reset_pulse(6 + data_below(10));
      output_stop_beat = -1;
      discard_inverse();
      wait_configuration_settled();
      check_saturated(0, step == 0 ? "saturated entry offered, not taken" : "saturated entry sent");
    end
    start_quiet_rebuild(0, 2, 6, AT_ONCE);
    wait_rebuild_end();
    check_saturated(0, "rebuild after the aborted ones");

    // Last beat at edge E - 20
    start_lane_rebuild(1, data_below(LANES), data_below(2), data_below(2), 0, data_below(TONES), AT_ONCE, beat);
    wait_rebuild_end();
    clock_cycles(18);
    core_reset_pulse(6 + data_below(10));
    if (core_reset_edge != last_end_edge + 20)
      fail($sformatf("bench: core reset at edge %0d, last beat at %0d", core_reset_edge, last_end_edge));
    wait_configuration_settled();
    check_saturated(1, "last beat at edge E - 20 of a core reset");
    clear_saturated("after the core reset");
    end_scenario("aborted rebuilds raise no event, a last beat at E - 20 does");
  endtask

  // RING RESET
  // The ring reset clears the bit. The rebuild's entries count wherever they fell. The event is dropped when
  // the last beat comes before ring_rst_n rises and recorded from 4 clk cycles after the rise.
  task automatic saturation_ring_reset();
    int beat;
    int per_tone;
    string what [4] = '{"entry sent before the ring reset", "entry sent while the ring was in reset",
                        "last beat while the ring was in reset", "last beat 4 cycles after the ring reset"};
    begin_scenario("ring reset");
    for (int step = 0; step < 4; step++) begin
      logic pattern = 1'(step % 2);
      int tone = step == 0 ? 1 : step == 1 ? 16 : 10;
      int reset_tone = step == 0 ? 3 : step == 1 ? 8 : 28;
      per_tone = active_count(saturation_masks[pattern]) * beats_per_row(saturation_masks[pattern]);
      start_lane_rebuild(pattern, data_below(LANES), data_below(2), data_below(2), 0, tone, AT_ONCE, beat);
      while (running && running_beats_taken < reset_tone * per_tone)
        @(posedge clk);
      ring_phase();
      ring_reset_assert();
      repeat (10) @(posedge ring_clk);
      if (step >= 2)
        output_stop_beat = beats_per_rebuild(saturation_masks[pattern]) - 1;
      while (running && !((step < 2 && running_beats_taken > beat) ||
                          (running_beats_taken == output_stop_beat && out_valid === 1'b1)))
        @(posedge clk);
      if (step == 2) begin
        output_stop_beat = -1;
        wait_rebuild_end();
        clock_cycles(2);
      end
      ring_release_early();
      if (step == 3) begin
        clock_cycles(4);
        output_stop_beat = -1;
      end
      if (step < 2) begin
        check_saturated(0, "after the ring reset, before the last beat");
        if (!running)
          fail("bench: the rebuild ended before the ring reset was checked");
      end
      wait_rebuild_end();
      if (step == 3 && last_end_time < ring_release_time + 4.0 * clk_period)
        fail("bench: the last beat came less than 4 cycles after the ring reset");
      check_saturated(step != 2, what[step]);
      configure(3'b111, saturation_masks[0], saturation_masks[1]);
      clear_saturated("after the ring reset");
    end
    end_scenario("recorded from 4 cycles after the ring reset, dropped before");
  endtask

  // EVENT AND CLEAR AT ONE EDGE
  // The ports do not show the ring edge at which an event reaches STATUS. A strobe at the last beat's edge
  // raises an overrun at the same edge as the saturation event and one write clears both bits. The two bits
  // must then read alike at every offset of the clear, and the offset is searched for the last edge that
  // leaves them set.
  task automatic collision_trial(input int offset, output bit overrun_seen, output bit saturated_seen);
    logic [15:0] mask = saturation_masks[0];
    int beat;
    real reference_time;
    start_lane_rebuild(0, data_below(LANES), data_below(2), data_below(2), 0, data_below(TONES), AT_ONCE, beat);
    output_stop_beat = beats_per_rebuild(mask) - 1;
    while (running && !(running_beats_taken == beats_per_rebuild(mask) - 1 && out_valid === 1'b1))
      @(posedge clk);
    ring_flush();
    strobe_mask_request = mask;
    strobe_pattern_request = 0;
    strobe_timing = AT_LAST_BEAT;
    strobe_earliest = 0;
    strobe_done = 0;
    strobe_pending = 1;
    @(posedge ring_clk);
    if (offset < 4) begin
      ring_push_frame(OP_WRITE, 6'd0, STATUS, 16'h000a);
      repeat (4 - offset) @(posedge ring_clk);
    end
    reference_time = $realtime;
    output_stop_beat = -1;
    if (offset >= 4) begin
      repeat (offset - 4) @(posedge ring_clk);
      ring_push_frame(OP_WRITE, 6'd0, STATUS, 16'h000a);
    end
    while (!strobe_done)
      @(posedge clk);
    if (strobe_outcome != OVERRUN || last_end_time < reference_time ||
        last_end_time > reference_time + 2.0 * clk_period)
      fail($sformatf("bench: strobe at the last beat judged%s, last beat %0.3f ns after the ring edge",
                     outcome_name(strobe_outcome), last_end_time - reference_time));
    ring_flush();
    wait_events_settled();
    ring_read(STATUS);
    overrun_seen = last_read_value[1];
    saturated_seen = last_read_value[3];
    note($sformatf("clear at ring edge %0d after the event: overrun %0d, saturated %0d", offset, overrun_seen,
                   saturated_seen));
    if (overrun_seen != saturated_seen)
      fail($sformatf("event and clear at ring edge %0d: overrun read %0d, saturated %0d", offset, overrun_seen,
                     saturated_seen));
    wait_events_settled();
    ring_write(STATUS, 16'h000a);
    check_saturated(0, "after the collision trial");
  endtask

  task automatic saturation_collision();
    int low = 1;
    int high = 13;
    bit tested [14];
    bit overrun_seen;
    bit saturated_seen;
    begin_scenario("event and clear at one ring edge");
    foreach (tested[k])
      tested[k] = 0;
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      collision_trial(middle, overrun_seen, saturated_seen);
      tested[middle] = 1;
      if (saturated_seen && overrun_seen)
        low = middle;
      else
        high = middle;
    end
    if (!tested[low]) begin
      collision_trial(low, overrun_seen, saturated_seen);
      if (!saturated_seen || !overrun_seen)
        fail($sformatf("a clear %0d ring edge after the event, before it can reach STATUS, left a bit clear", low));
    end
    if (!tested[high]) begin
      collision_trial(high, overrun_seen, saturated_seen);
      if (saturated_seen || overrun_seen)
        fail($sformatf("a clear %0d ring edges after the event, after it must have reached STATUS, left a bit set",
                       high));
    end
    end_scenario($sformatf("bits set by a clear at ring edge %0d after the event, cleared from edge %0d", low,
                           high));
  endtask

  // IDLE LANES
  // At a = 11 the last group of a tone holds one result (position 120, lane 0), and lanes 1 to 4 idle with
  // the flags of positions 116 to 119. At a = 2 lane 4 is never used.
  task automatic saturation_idle_lanes();
    begin_scenario("idle lanes");
    saturation_masks[0] = random_mask(11, 11);
    saturation_masks[1] = random_mask(2, 2);
    ring_write(SUBSET0, saturation_masks[0]);
    ring_write(SUBSET1, saturation_masks[1]);
    for (int step = 0; step < 2; step++) begin
      int first = step == 0 ? 120 : 116;
      int last = step == 0 ? 120 : 119;
      int set;
      restore_corrections(0);
      fill_scenario_inverse(saturation_masks[0], 2, 6, set);
      for (int position = first; position <= last; position++) begin
        int row;
        int column;
        logic [15:0] start;
        logic [15:0] term;
        logic [15:0] correction;
        bit imaginary = 1'(data_below(2));
        bit low = 1'(data_below(2));
        snake_entry(11, position, row, column);
        saturating_values(low, 0, start, term, correction);
        place_entry(set, 0, saturation_masks[0], TONES - 1, row, column, imaginary, start, term, correction);
        note($sformatf("rebuild %0d: lane %0d %s, last tone row %0d column %0d", rebuilds_completed + 1,
                       position % LANES, kind_name(imaginary, low), row, column));
      end
      start_scenario_rebuild(saturation_masks[0], 0, AT_ONCE, last - first + 1);
      wait_rebuild_end();
      check_saturated(1, "a = 11, entries in the last tone");
      clear_saturated("a = 11, after the clear");
      start_quiet_rebuild(1, 2, 6, AT_ONCE);
      wait_rebuild_end();
      check_saturated(0, "a = 2 after a = 11");
    end
    end_scenario("no stale flag from an idle lane");
  endtask

  // FLAG_EMPTY BESIDE THE SATURATED BIT (release 1.3)
  // CONTROL bit 3 and STATUS bit 3 are separate: each is written and read while the other is set and clear.
  // A rebuild with one saturated entry in a lane that the pattern's subset uses. The draws are made one by one,
  // so every simulator gets the same scenario.
  task automatic start_flag_lane_rebuild(input logic pattern);
    int active = active_count(saturation_masks[pattern]);
    int lane = data_below(active * active < LANES ? active * active : LANES);
    bit imaginary = 1'(data_below(2));
    bit low = 1'(data_below(2));
    int tone = data_below(TONES);
    int beat;
    start_lane_rebuild(pattern, lane, imaginary, low, 0, tone, AT_ONCE, beat);
  endtask

  task automatic saturation_flag_empty();
    begin_scenario("flag_empty beside the saturated bit");
    start_flag_lane_rebuild(0);
    wait_rebuild_end();
    check_saturated(1, "saturating rebuild with flag_empty at 0");
    write_control(4'b1111);
    check_saturated(1, "flag_empty written to 1 while bit 3 is set");
    wait_configuration_settled();
    expect_strobe(16'h0000, 0, AT_ONCE, MISMATCH);
    wait_events_settled();
    while ($realtime < sticky_settled[2] + RING_PERIOD)
      @(posedge ring_clk);
    check_saturated(1, "mask 0 with flag_empty at 1 while bit 3 is set");
    check_status_model(16'h000e, 16'h000c, "mask 0 with flag_empty at 1 while bit 3 is set");
    clear_saturated("bit 3 cleared with flag_empty at 1");
    check_status_model(16'h000e, 16'h0004, "bit 3 cleared, the mismatch kept");
    ring_read(CONTROL);
    ring_write(STATUS, 16'h0004);
    write_control(4'b0111);
    check_saturated(0, "flag_empty written to 0 while bit 3 is clear");
    write_control(4'b1111);
    check_saturated(0, "flag_empty written to 1 while bit 3 is clear");
    start_flag_lane_rebuild(1);
    wait_rebuild_end();
    check_saturated(1, "saturating rebuild with flag_empty at 1");
    write_control(4'b0111);
    check_saturated(1, "flag_empty written to 0 while bit 3 is set");
    wait_configuration_settled();
    expect_strobe(16'h0000, 1, AT_ONCE, QUIET);
    check_saturated(1, "mask 0 with flag_empty at 0 while bit 3 is set");
    check_status_model(16'h000e, 16'h0008, "mask 0 with flag_empty at 0 while bit 3 is set");
    clear_saturated("bit 3 cleared with flag_empty at 0");
    ring_read(CONTROL);
    end_scenario("CONTROL bit 3 and STATUS bit 3 written, read and cleared apart");
  endtask

  task automatic run_saturation();
    saturation_masks[0] = random_mask(4, 4);
    saturation_masks[1] = block_mask(1, data_below(LINES));
    configure(3'b111, saturation_masks[0], saturation_masks[1]);
    queue_quiet_corrections(0);
    queue_quiet_corrections(1);
    wait_corrections_done();

    saturation_lanes();
    saturation_clear_during_rebuild();
    saturation_none();
    saturation_exact();
    saturation_core_reset();
    saturation_ring_reset();
    saturation_collision();
    saturation_idle_lanes();
    saturation_flag_empty();
    note($sformatf("saturation: %0d scenarios, %0d rebuilds", scenarios_run, rebuilds_completed));
  endtask

  // STROBE AT EDGE E + 2
  // rst_n falls so that a ring edge lands mid-cycle between clk edges E + 4 and E + 5. A strobe taken
  // at E + 2 would raise its event request and the busy level in that cycle alone, and the read that
  // starts at the ring edge takes busy at its byte 2.
  task automatic reset_strobe_pulse(input logic [15:0] mask, input logic pattern, input int hold_cycles);
    real ring_edge;
    real first_edge;
    real fourth_edge;
    real offset;
    int cycles;

    ring_flush();
    do begin
      @(posedge ring_clk);
      ring_edge = $realtime + RING_PERIOD;
      @(posedge clk);
      first_edge = $realtime;
      cycles = 0;
      while (first_edge + (cycles + 1) * clk_period < ring_edge)
        cycles++;
      offset = (ring_edge - first_edge) / clk_period - cycles;
    end while (offset < 0.25 || offset > 0.75);
    ring_push_frame(OP_READ, 6'd0, STATUS, 16'h0000);

    repeat (cycles - 5) @(posedge clk);
    #(clk_period * 0.4);
    core_reset_assert();
    note($sformatf("core reset asserted before edge %0d, strobe at edge %0d", core_reset_edge, core_reset_edge + 2));
    strobe_mask_request = mask;
    strobe_pattern_request = pattern;
    strobe_timing = AT_ONCE;
    strobe_earliest = core_reset_edge + 2;
    strobe_done = 0;
    strobe_pending = 1;

    repeat (5) @(posedge clk);
    fourth_edge = $realtime;
    @(posedge ring_clk);
    if ($realtime < fourth_edge + 0.2 * clk_period || $realtime > fourth_edge + 0.8 * clk_period)
      fail($sformatf("bench: ring edge %0.3f ns after edge E + 4, not within the cycle", $realtime - fourth_edge));
    if (!strobe_done || strobe_edge != core_reset_edge + 2)
      fail($sformatf("bench: strobe in the core reset landed at edge %0d, not %0d", strobe_edge, core_reset_edge + 2));
    if (strobe_outcome != QUIET)
      fail($sformatf("bench: strobe at edge E + 2 judged%s", outcome_name(strobe_outcome)));

    clock_cycles(hold_cycles);
    core_release_early();
    ring_flush();
  endtask

  // A read that the status model cannot judge fails.
  task automatic check_status_clear(input logic [15:0] bits, input string what);
    logic [15:0] value;
    logic [15:0] care;
    status_expectation(expect_window, value, care);
    if ((care & bits) != bits || (value & bits) != 16'h0000)
      fail($sformatf("bench: %s needs STATUS bits %04h compared as 0, but the model has %04h (bits compared %04h)",
                     what, bits, value, care));
  endtask

  task automatic run_reset_strobe();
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
      logic [15:0] mask = masks[pattern];
      int hold = 6 + data_below(15);

      ensure_inverse();
      wait_events_settled();
      case (scenario)
        // Idle, a strobe that would start
        0: ;
        // Idle, a strobe that would be a mismatch
        1: mask = mask ^ (16'h0001 << data_below(LINES));
        // Idle with flag_empty set, mask 0, a strobe that would be a mismatch (release 1.3)
        3: begin
          write_control(4'b1111);
          wait_configuration_settled();
          mask = 16'h0000;
        end
        // Running, a strobe that would be an overrun
        default: begin
          int target = 50 + data_below(1800);
          expect_strobe(mask, pattern, AT_ONCE, STARTS);
          while (running && running_inverse_taken < target)
            @(posedge clk);
          mask = masks[!pattern];
          pattern = !pattern;
        end
      endcase

      reset_strobe_pulse(mask, pattern, hold);
      if (scenario != 2)
        check_status_clear(16'h0001, "busy after a strobe at edge E + 2");
      wait_configuration_settled();
      wait_events_settled();
      ring_read(STATUS);
      check_status_clear(16'h0006, "overrun and mismatch after a strobe at edge E + 2");
      clear_status();

      rebuild(masks[pattern], pattern);
      if (scenario == 3) begin
        write_control(4'b0111);
        wait_configuration_settled();
      end
    end
  endtask

  // SHORT CORE RESET
  // Returns a quarter cycle after the rising edge, once clk_edges has counted it and before the falling edge
  // drives the next inputs.
  task automatic wait_clock_edge(input longint clock_edge);
    do begin
      @(posedge clk);
      #(clk_period * 0.25);
    end while (clk_edges < clock_edge);
  endtask

  // rst_n sampled low at one or two edges while a rebuild on pattern 0 runs with an inverse beat on offer.
  // A write to pattern 0 is offered from edge E + 3 and a strobe comes at E + 3 or E + 4. +short_case=N
  // runs case N (0 to 3) alone.
  task automatic run_short_reset();
    logic [15:0] masks [2];
    int only_case = -1;
    void'($value$plusargs("short_case=%d", only_case));
    masks[0] = random_mask(4, 13);
    masks[1] = random_mask(4, 13);
    set_stalls(0, 0, 0);
    configure(3'b111, masks[0], masks[1]);
    queue_corrections(0, masks[0]);
    wait_corrections_done();
    wait_events_settled();
    clear_status();

    for (int iteration = 0; iteration < 4; iteration++) begin
      int edges = 1 + iteration % 2;
      int strobe_offset = 3 + iteration / 2;
      int target = 100 + data_below(1500);
      logic [15:0] strobe_mask = masks[0];
      logic [74:0] update;
      string name;
      if (only_case >= 0 && iteration != only_case)
        continue;

      // Half of the strobes carry the table's mask and would start a rebuild, the others one line off
      if (iteration == 1 || iteration == 2)
        strobe_mask ^= 16'h0001 << data_below(LINES);
      expect_strobe(masks[0], 0, AT_ONCE, STARTS);
      while (running && (running_inverse_taken < target || inv_valid !== 1'b1))
        @(posedge clk);
      if (!running)
        fail("bench: the rebuild ended before the short core reset");

      core_reset_pulse(edges - 1);
      if (edges == 1)
        name = "short core reset of 1 edge";
      else
        name = "short core reset of 2 edges";
      note($sformatf("%s from edge %0d after %0d inverse beats, strobe at E + %0d with mask %04h", name,
                     core_reset_edge, running_inverse_taken, strobe_offset, strobe_mask));
      if (core_release_edge != core_reset_edge + edges)
        fail($sformatf("bench: %s released at edge E + %0d", name, core_release_edge - core_reset_edge));
      strobe_mask_request = strobe_mask;
      strobe_pattern_request = 0;
      strobe_timing = AT_ONCE;
      strobe_earliest = core_reset_edge + strobe_offset;
      strobe_done = 0;
      strobe_pending = 1;

      // Write offered from E + 3
      wait_clock_edge(core_reset_edge + 2);
      queue_correction_updates(0, masks[0], 1);
      update = correction_queue[0];
      while (!strobe_done || correction_queue.size() != 0)
        @(posedge clk);
      if (strobe_edge != core_reset_edge + strobe_offset || strobe_outcome != QUIET)
        fail($sformatf("bench: %s has its strobe at edge E + %0d judged%s", name, strobe_edge - core_reset_edge,
                       outcome_name(strobe_outcome)));
      if (correction_taken_edge != core_release_edge + 6)
        fail($sformatf("%s: write offered from E + 3 taken at edge E + %0d, not X + 6 (E + %0d)", name,
                       correction_taken_edge - core_reset_edge, core_release_edge + 6 - core_reset_edge));

      // Strobe ignored with no flag
      wait_configuration_settled();
      wait_events_settled();
      ring_read(STATUS);
      check_status_clear(16'h0007, name);

      // The next rebuild reads the pair written after the reset
      rebuild(masks[0], 0);
      note($sformatf("%s: tone %0d pair %0d written at edge X + 6 and read by rebuild %0d", name, update[73:69],
                     update[68:64], rebuilds_completed));
    end
  endtask

  // CASES
  logic [23:0] case_command [0:1];
  logic [131:0] case_inverse [0:BEATS_PER_REBUILD];
  logic [83:0] case_corrections [0:1024];
  logic [135:0] case_output [0:2048];
  logic [3:0] case_flag [0:1];

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_case(input string name);
    string folder = {"build/release_1_1/tests/cases/", name, "/"};
    logic [15:0] mask;
    logic pattern;
    int count;
    int differences = 0;

    foreach (case_command[i]) case_command[i] = {24{1'b1}};
    foreach (case_inverse[i]) case_inverse[i] = {132{1'b1}};
    foreach (case_corrections[i]) case_corrections[i] = {84{1'b1}};
    foreach (case_output[i]) case_output[i] = {136{1'b1}};
    foreach (case_flag[i]) case_flag[i] = 4'hf;
    if (!file_exists({folder, "cmd.hex"}) || !file_exists({folder, "inv.hex"}) ||
        !file_exists({folder, "corr.hex"}) || !file_exists({folder, "out.hex"}) ||
        !file_exists({folder, "saturated.hex"})) begin
      fail($sformatf("case %s: files missing in %s", name, folder));
      return;
    end
    $readmemh({folder, "cmd.hex"}, case_command);
    $readmemh({folder, "inv.hex"}, case_inverse);
    $readmemh({folder, "corr.hex"}, case_corrections);
    $readmemh({folder, "out.hex"}, case_output);
    $readmemh({folder, "saturated.hex"}, case_flag);

    mask = case_command[0][15:0];
    pattern = case_command[0][16];
    count = beats_per_rebuild(mask);
    if (case_command[0][23:17] != 0 || case_command[1] != {24{1'b1}} || mask == 16'h0000 ||
        case_inverse[BEATS_PER_REBUILD - 1][131:128] != 0 || case_inverse[BEATS_PER_REBUILD] != {132{1'b1}} ||
        case_corrections[1023][83:75] != 0 || case_corrections[1024] != {84{1'b1}} ||
        case_output[count - 1][135:129] != 0 || case_output[count] != {136{1'b1}} ||
        case_flag[0] > 4'h1 || case_flag[1] != 4'hf) begin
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
    if ((computed_saturated_entries != 0) != case_flag[0][0]) begin
      differences++;
      fail($sformatf("case %s: bench reference has %0d saturated entries, saturated.hex %0d", name,
                     computed_saturated_entries, case_flag[0][0]));
    end
    case_saturated = case_flag[0][0];
    expected_from_case = 1;
    wait_configuration_settled();
    rebuild(mask, pattern);
    check_saturated(case_saturated, {"case ", name});
    ring_write(STATUS, 16'h0008);
    note($sformatf("case %s: mask %04h pattern %0d, %0d beats checked, saturated %0d, reference agrees: %s", name,
                   mask, pattern, count, case_saturated, differences == 0 ? "yes" : "no"));
  endtask

  task automatic run_cases();
    string list = "ties,saturate,full,worst,single,fifteen,exact_low,tie_low,tie_high,random0,random1,random2,random3";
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
      "core_reset": return 400_000;
      "ring_reset": return 200_000;
      "status": return 200_000;
      "cases": return 150_000;
      "saturation": return 200_000;
      "reset_strobe": return 100_000;
      "short_reset": return 60_000;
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
      "core_reset": begin
        run_core_reset();
        run_reset_strobe();
        run_short_reset();
      end
      "ring_reset": run_ring_reset();
      "status": run_status();
      "cases": run_cases();
      "saturation": run_saturation();
      "reset_strobe": run_reset_strobe();
      "short_reset": run_short_reset();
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
    note($sformatf("STATUS bit 3 compared in %0d reads as 1 and %0d as 0, not compared in %0d", saturated_reads[1],
                   saturated_reads[0], saturated_reads[2]));
    finish_bench();
  end

endmodule
