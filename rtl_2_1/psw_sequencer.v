// Command checks, position lists and the group and step schedule of a rebuild.
module psw_sequencer #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 core_reset,
  input  wire                 reset_request,

  input  wire                 cmd_strobe,
  input  wire [15:0]          cmd_mask,
  input  wire                 cmd_pattern,

  input  wire                 cfg_valid,
  input  wire                 cfg_enable,
  input  wire [1:0]           cfg_pattern_valid,
  input  wire [15:0]          cfg_subset0,
  input  wire [15:0]          cfg_subset1,
  input  wire                 cfg_flag_empty,
  output reg                  event_overrun,
  output reg                  event_mismatch,
  output reg                  busy,

  output wire                 start,
  output reg  [15:0]          mask,
  output reg  [4:0]           active_count,
  output wire                 hold_enable,
  output wire                 hold_pattern,
  input  wire                 rebuild_end,

  input  wire [1:0]           row_full,
  output wire [1:0]           row_release,
  input  wire                 row_drained,

  output wire [3:0]           read_enable,
  output wire [31:0]          read_word,
  output wire                 read_pattern,

  output wire                 issue_valid,
  output wire [3:0]           issue_inactive,    // k, the inactive line of this step
  output wire [LANES-1:0]     issue_lane_valid,
  output wire [LANES-1:0]     issue_slot,
  output wire [4*LANES-1:0]   issue_line,
  output wire [3*LANES-1:0]   issue_select,
  output wire                 issue_first,
  output wire                 issue_last,
  output wire                 issue_zero,

  output wire [LANES-1:0]     tag_valid,
  output wire [4*LANES-1:0]   tag_column,
  output wire [2*LANES-1:0]   tag_place,
  output wire [LANES-1:0]     tag_row_end,
  output wire [LANES-1:0]     tag_tone_end,
  output wire                 tag_final
);

localparam [1:0] STATE_IDLE = 2'd0;
localparam [1:0] STATE_BUILD = 2'd1;
localparam [1:0] STATE_PREPARE = 2'd2;
localparam [1:0] STATE_RUN = 2'd3;

localparam TAG_LANE_BITS = 8;
localparam TAG_BITS = TAG_LANE_BITS * LANES + 1;
localparam TAG_STAGES = 8;
localparam [5:0] LANE_COUNT = LANES;

genvar l;

// COMMAND REGISTERS
reg        strobe;
reg [15:0] strobe_mask;
reg        strobe_pattern;
reg        strobe_running;

wire accept;

// A strobe is judged one cycle after its edge, so the running state is sampled with it. A strobe on
// the edge after an accepted one counts as running.
always @(posedge clk) begin
  strobe <= cmd_strobe & ~reset_request & ~core_reset;
  strobe_running <= busy | accept;

  if (cmd_strobe) begin
    strobe_mask <= cmd_mask;
    strobe_pattern <= cmd_pattern;
  end
end

// COMMAND CHECKS
wire        strobe_full = &strobe_mask;
wire        strobe_empty = ~|strobe_mask;
wire [15:0] subset_table = strobe_pattern ? cfg_subset1 : cfg_subset0;
wire        pattern_match = cfg_pattern_valid[strobe_pattern] & (subset_table == strobe_mask);
wire        config_ready = cfg_valid & cfg_enable;
wire        judged = strobe & ~strobe_running;
wire        overrun = strobe & strobe_running;
wire        mismatch = judged & (~config_ready | (~strobe_empty & ~strobe_full & ~pattern_match)
                                 | (strobe_empty & cfg_flag_empty));

assign accept = judged & config_ready & ~strobe_empty & (strobe_full | pattern_match);
assign start = accept;

always @(posedge clk) begin
  if (core_reset) begin
    event_overrun <= 1'b0;
    event_mismatch <= 1'b0;
  end else begin
    event_overrun <= overrun;
    event_mismatch <= mismatch;
  end
end

// REBUILD STATE
reg pattern;
reg mask_full;

always @(posedge clk) begin
  if (core_reset) begin
    busy <= 1'b0;
  end else if (accept) begin
    busy <= 1'b1;
  end else if (rebuild_end) begin
    busy <= 1'b0;
  end
end

always @(posedge clk) begin
  if (accept) begin
    mask <= strobe_mask;
    pattern <= strobe_pattern;
    mask_full <= strobe_full;
  end
end

// Writes taken in the cycle after the strobe edge are already held, which the accept term covers.
assign hold_enable = busy ? ~mask_full : (accept & ~strobe_full);
assign hold_pattern = busy ? pattern : strobe_pattern;

// POSITION LISTS
reg [1:0] state;
reg [3:0] scan_line;
reg [4:0] inactive_count;
reg [1:0] active_mod3;                 // a mod 3, for the assembly slot of each tone
reg [3:0] active_list [0:15];
reg [3:0] inactive_list [0:15];

wire scan_active = mask[scan_line];

always @(posedge clk) begin
  if (accept) begin
    scan_line <= 4'd0;
    active_count <= 5'd0;
    inactive_count <= 5'd0;
    active_mod3 <= 2'd0;
  end else if (state == STATE_BUILD) begin
    scan_line <= scan_line + 4'd1;

    if (scan_active) begin
      active_count <= active_count + 5'd1;
      active_mod3 <= (active_mod3 == 2'd2) ? 2'd0 : active_mod3 + 2'd1;
    end else begin
      inactive_count <= inactive_count + 5'd1;
    end
  end
end

always @(posedge clk) begin
  if (state == STATE_BUILD && scan_active) begin
    active_list[active_count[3:0]] <= scan_line;
  end

  if (state == STATE_BUILD && !scan_active) begin
    inactive_list[inactive_count[3:0]] <= scan_line;
  end
end

// SCHEDULE CONSTANTS
wire [3:0] active_last = active_count[3:0] - 4'd1;
wire [5:0] active_double = {active_count, 1'b0};
wire [3:0] last_step = (inactive_count == 5'd0) ? 4'd0 : inactive_count[3:0] - 4'd1;
wire [3:0] release_step = (inactive_count <= 5'd2) ? 4'd0 : inactive_count[3:0] - 4'd2;

// GROUP AND STEP STATE
reg [3:0] step;
reg [5:0] position_base;               // i * a for the current step
reg [4:0] tone;
reg       tone_slot;                   // row-buffer slot of row 0 of the tone
reg [1:0] tone_place;                  // assembly slot of row 0 of the tone
reg [4:0] rows_opened;
reg [1:0] open_rows;

wire [LANES-1:0]   lane_valid;
wire [LANES-1:0]   lane_slot;
wire [LANES-1:0]   lane_row_end;
wire [LANES-1:0]   lane_tone_end;
wire [LANES-1:0]   lane_second;
wire [4*LANES-1:0] lane_column;
wire [2*LANES-1:0] lane_place;
wire [4:0]         base_row;
wire [4:0]         base_ahead_row;

wire base_slot = lane_slot[0];
wire straddle = |(lane_valid & lane_second);
wire base_new = (rows_opened == base_row);
wire [1:0] new_rows = {1'b0, base_new} + {1'b0, straddle};
wire [2:0] rows_needed = {1'b0, open_rows} + {1'b0, new_rows};
wire rows_buffered = row_full[base_slot] & (~straddle | row_full[~base_slot]);
wire running = (state == STATE_RUN);
wire group_start = running & (step == 4'd0) & rows_buffered & (rows_needed <= 3'd3);
wire issuing = group_start | (running & (step != 4'd0));
wire step_last = (step == last_step);
wire group_end = issuing & step_last;
wire tone_end = group_end & (base_ahead_row >= active_count);
wire rebuild_issued = tone_end & (tone == 5'd31);
wire next_tone_slot = tone_slot ^ active_count[0];
wire [2:0] next_tone_place_sum = {1'b0, tone_place} + {1'b0, active_mod3};
wire [1:0] next_tone_place = (next_tone_place_sum >= 3'd3) ? next_tone_place_sum[1:0] - 2'd3 : next_tone_place_sum[1:0];
wire lanes_restart = (state == STATE_PREPARE) | tone_end;
wire restart_slot = (state == STATE_PREPARE) ? tone_slot : next_tone_slot;
wire [1:0] restart_place = (state == STATE_PREPARE) ? tone_place : next_tone_place;

always @(posedge clk) begin
  if (core_reset) begin
    state <= STATE_IDLE;
  end else if (accept) begin
    state <= STATE_BUILD;
  end else if (state == STATE_BUILD && scan_line == 4'd15) begin
    state <= STATE_PREPARE;
  end else if (state == STATE_PREPARE) begin
    state <= STATE_RUN;
  end else if (rebuild_issued) begin
    state <= STATE_IDLE;
  end
end

always @(posedge clk) begin
  if (state == STATE_PREPARE) begin
    step <= 4'd0;
    position_base <= 6'd0;
  end else if (group_end) begin
    step <= 4'd0;
    position_base <= 6'd0;
  end else if (issuing) begin
    step <= step + 4'd1;
    position_base <= position_base + {1'b0, active_count};
  end
end

// Row slots and assembly slots keep counting rows from one rebuild to the next, as the row buffer
// and the packer do, so only a core reset sets them back to 0.
always @(posedge clk) begin
  if (core_reset) begin
    tone_slot <= 1'b0;
    tone_place <= 2'd0;
  end else if (tone_end) begin
    tone_slot <= next_tone_slot;
    tone_place <= next_tone_place;
  end
end

always @(posedge clk) begin
  if (state == STATE_PREPARE) begin
    tone <= 5'd0;
  end else if (tone_end) begin
    tone <= tone + 5'd1;
  end
end

always @(posedge clk) begin
  if (lanes_restart) begin
    rows_opened <= 5'd0;
  end else if (group_start) begin
    rows_opened <= base_row + 5'd1 + {4'd0, straddle};
  end
end

// Rows held in the assembly buffer, counted from the group that first writes them to their drain.
always @(posedge clk) begin
  if (core_reset) begin
    open_rows <= 2'd0;
  end else begin
    open_rows <= open_rows + (group_start ? new_rows : 2'd0) - {1'b0, row_drained};
  end
end

// LANE POSITIONS
// Each lane walks the snake order L outputs at a time: t counts along the row in the walking
// direction, so u is t on even rows and a - 1 - t on odd rows.
generate
  for (l = 0; l < LANES; l = l + 1) begin : g_lane
    reg [4:0] walk;
    reg [4:0] row;
    reg       slot;
    reg [1:0] place;

    localparam [5:0] LANE_INDEX = l;

    wire       first_row = (LANE_INDEX < {1'b0, active_count});
    wire       second_row = (LANE_INDEX < active_double);
    wire [4:0] initial_row = first_row ? 5'd0 : second_row ? 5'd1 : 5'd2;
    wire [4:0] initial_walk = first_row ? LANE_INDEX[4:0] : second_row ? LANE_INDEX[4:0] - active_count : 5'd0;
    wire [2:0] initial_place = {1'b0, restart_place} + initial_row[2:0];

    wire [5:0] ahead = {1'b0, walk} + LANE_COUNT;
    wire       wrap_twice = (ahead >= active_double);
    wire       wrap_once = (ahead >= {1'b0, active_count});
    wire [1:0] row_step = wrap_twice ? 2'd2 : wrap_once ? 2'd1 : 2'd0;
    wire [5:0] ahead_wrapped = wrap_twice ? ahead - active_double : ahead - {1'b0, active_count};
    wire [4:0] ahead_walk = wrap_once ? ahead_wrapped[4:0] : ahead[4:0];
    wire [4:0] ahead_row = row + {3'd0, row_step};
    wire [2:0] ahead_place = {1'b0, place} + {1'b0, row_step};

    wire [3:0] column = row[0] ? active_last - walk[3:0] : walk[3:0];

    always @(posedge clk) begin
      if (lanes_restart) begin
        walk <= initial_walk;
        row <= initial_row;
        slot <= restart_slot ^ initial_row[0];
        place <= (initial_place >= 3'd3) ? initial_place[1:0] - 2'd3 : initial_place[1:0];
      end else if (group_end) begin
        walk <= ahead_walk;
        row <= ahead_row;
        slot <= slot ^ row_step[0];
        place <= (ahead_place >= 3'd3) ? ahead_place[1:0] - 2'd3 : ahead_place[1:0];
      end
    end

    assign lane_valid[l] = (row < active_count);
    assign lane_slot[l] = slot;
    assign lane_second[l] = slot ^ lane_slot[0];
    assign lane_row_end[l] = (walk[3:0] == active_last);
    assign lane_tone_end[l] = lane_row_end[l] & (row[3:0] == active_last);
    assign lane_column[4*l +: 4] = column;
    assign lane_place[2*l +: 2] = place;

    if (l == 0) begin : g_base
      assign base_row = row;
      assign base_ahead_row = ahead_row;
    end
  end
endgenerate

// ROW RELEASE
// A row slot is released one step before the last step of the row's last group. Steps of a
// group issue back to back, and the refill reaches the slot no earlier than the operand read of
// that last step. With one step a group, the release comes with the step itself.
wire release_now = issuing & (step == release_step);
wire release_base = release_now & |(lane_valid & ~lane_second & lane_row_end);
wire release_second = release_now & |(lane_valid & lane_second & lane_row_end);

assign row_release[0] = base_slot ? release_second : release_base;
assign row_release[1] = base_slot ? release_base : release_second;

// CORRECTION READS
// Positions q = i * a + u of one step lie within L consecutive values, so each bank is read at one
// word at most. Bits 2:0 of q pick the lane's entry among the four banks and two halves.
wire [6*LANES-1:0] lane_position;
wire [4*LANES-1:0] lane_line;

wire [3:0]  bank_used;
wire [11:0] bank_offset;

generate
  for (l = 0; l < LANES; l = l + 1) begin : g_position
    assign lane_position[6*l +: 6] = position_base + {2'd0, lane_column[4*l +: 4]};
    assign lane_line[4*l +: 4] = active_list[lane_column[4*l +: 4]];
  end
endgenerate

// BANK ADDRESSES
// Lanes that meet in one bank read the same word, so their offsets are simply ORed.
genvar b;

generate
  for (b = 0; b < 4; b = b + 1) begin : g_bank_select
    wire [LANES-1:0]     hit;
    wire [3*LANES+2:0]   merged;

    assign merged[2:0] = 3'd0;

    for (l = 0; l < LANES; l = l + 1) begin : g_hit
      assign hit[l] = lane_valid[l] & (lane_position[6*l+1 +: 2] == b);
      assign merged[3*l+3 +: 3] = merged[3*l +: 3] | ({3{hit[l]}} & lane_position[6*l+3 +: 3]);
    end

    assign bank_used[b] = |hit;
    assign bank_offset[3*b +: 3] = merged[3*LANES +: 3];
  end
endgenerate

generate
  for (l = 0; l < 4; l = l + 1) begin : g_bank
    assign read_enable[l] = issuing & ~mask_full & bank_used[l];
    assign read_word[8*l +: 8] = {tone, bank_offset[3*l +: 3]};
  end
endgenerate

assign read_pattern = pattern;

// ISSUE
assign issue_valid = issuing;
assign issue_inactive = inactive_list[step];
assign issue_lane_valid = {LANES{issuing}} & lane_valid;
assign issue_slot = lane_slot;
assign issue_line = lane_line;
assign issue_first = (step == 4'd0);
assign issue_last = step_last;
assign issue_zero = mask_full;

generate
  for (l = 0; l < LANES; l = l + 1) begin : g_select
    assign issue_select[3*l +: 3] = lane_position[6*l +: 3];
  end
endgenerate

// RESULT TAGS
// Each group's last step carries where its results go, delayed to meet the rounded lane results.
wire [TAG_BITS-1:0] tag_in;
wire [LANES-1:0]    tag_live_in = {LANES{group_end}} & lane_valid;

generate
  for (l = 0; l < LANES; l = l + 1) begin : g_tag_lane
    assign tag_in[TAG_LANE_BITS*l +: TAG_LANE_BITS] = {
      lane_tone_end[l],
      lane_row_end[l],
      lane_place[2*l +: 2],
      lane_column[4*l +: 4]
    };
  end
endgenerate

assign tag_in[TAG_BITS-1] = (tone == 5'd31);

reg [TAG_BITS*TAG_STAGES-1:0] tag_pipe;
reg [LANES*TAG_STAGES-1:0]    live_pipe;

always @(posedge clk) begin
  tag_pipe <= {tag_pipe[TAG_BITS*(TAG_STAGES-1)-1:0], tag_in};
end

always @(posedge clk) begin
  if (core_reset) begin
    live_pipe <= {LANES*TAG_STAGES{1'b0}};
  end else begin
    live_pipe <= {live_pipe[LANES*(TAG_STAGES-1)-1:0], tag_live_in};
  end
end

wire [TAG_BITS-1:0] tag_out = tag_pipe[TAG_BITS*(TAG_STAGES-1) +: TAG_BITS];

generate
  for (l = 0; l < LANES; l = l + 1) begin : g_tag_out
    assign tag_column[4*l +: 4] = tag_out[TAG_LANE_BITS*l +: 4];
    assign tag_place[2*l +: 2] = tag_out[TAG_LANE_BITS*l+4 +: 2];
    assign tag_row_end[l] = tag_out[TAG_LANE_BITS*l+6];
    assign tag_tone_end[l] = tag_out[TAG_LANE_BITS*l+7];
  end
endgenerate

assign tag_valid = live_pipe[LANES*(TAG_STAGES-1) +: LANES];
assign tag_final = tag_out[TAG_BITS-1];

endmodule
