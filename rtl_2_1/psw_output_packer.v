// Row assembly buffer and the rebuilt-row output stream.
module psw_output_packer #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                scan_en,
  input  wire                core_reset,
  input  wire                reset_request,

  input  wire [4:0]          active_count,
  input  wire                input_done,

  input  wire [32*LANES-1:0] lane_result,
  input  wire [LANES-1:0]    lane_saturated,
  input  wire                busy,
  input  wire [LANES-1:0]    tag_valid,
  input  wire [4*LANES-1:0]  tag_column,
  input  wire [2*LANES-1:0]  tag_place,
  input  wire [LANES-1:0]    tag_row_end,
  input  wire [LANES-1:0]    tag_tone_end,
  input  wire                tag_final,

  output wire                row_drained,
  output wire                rebuild_end,
  output wire                event_saturated,

  output wire                out_valid,
  output wire [127:0]        out_data,
  output wire                out_last,
  input  wire                out_ready
);

genvar p;
genvar l;
genvar e;

// ASSEMBLY BUFFER
// Three row slots. A row lands in slot (row number mod 3) at its column positions, in any order.
wire [3*512-1:0] assembly;
wire [2:0]       row_complete;
wire [2:0]       row_tone_last;
wire [2:0]       row_final;
wire [2:0]       slot_drain;

generate
  for (p = 0; p < 3; p = p + 1) begin : g_place
    wire [LANES-1:0] lane_hit;
    wire [LANES-1:0] lane_closes;
    wire             place_clock;

    for (l = 0; l < LANES; l = l + 1) begin : g_hit
      assign lane_hit[l] = tag_valid[l] & (tag_place[2*l +: 2] == p);
      assign lane_closes[l] = lane_hit[l] & tag_row_end[l];
    end

    psw_clock_gate u_gate (
      .clk         (clk),
      .enable      (|lane_hit),
      .scan_en     (scan_en),
      .gated_clock (place_clock)
    );

    for (e = 0; e < 16; e = e + 1) begin : g_entry
      reg [31:0] assembly_entry;
      reg [31:0] entry_data;
      reg        entry_write;

      integer lane;

      always @(*) begin
        entry_write = 1'b0;
        entry_data = 32'd0;

        for (lane = 0; lane < LANES; lane = lane + 1) begin
          if (lane_hit[lane] && tag_column[4*lane +: 4] == e) begin
            entry_write = 1'b1;
            entry_data = entry_data | lane_result[32*lane +: 32];
          end
        end
      end

      always @(posedge place_clock) begin
        if (entry_write) begin
          assembly_entry <= entry_data;
        end
      end

      assign assembly[512*p + 32*e +: 32] = assembly_entry;
    end

    reg complete;
    reg tone_last;
    reg final_row;

    always @(posedge clk) begin
      if (core_reset) begin
        complete <= 1'b0;
      end else if (|lane_closes) begin
        complete <= 1'b1;
      end else if (slot_drain[p]) begin
        complete <= 1'b0;
      end
    end

    always @(posedge clk) begin
      if (|lane_closes) begin
        tone_last <= |(lane_closes & tag_tone_end);
        final_row <= tag_final;
      end
    end

    assign row_complete[p] = complete;
    assign row_tone_last[p] = tone_last;
    assign row_final[p] = final_row;
  end
endgenerate

// BEAT SELECT
// The last beat of a rebuild waits until the rebuild's 2048 input beats have all been taken, so a
// rebuild never ends while its trailing inactive rows are still arriving.
reg  [2:0] head;                       // one-hot assembly slot of the next row out
reg  [1:0] beat;

wire [4:0]   active_last = active_count - 5'd1;
wire [1:0]   last_beat = active_last[3:2];  // ceil(a / 4) - 1
wire [511:0] head_row = ({512{head[0]}} & assembly[511:0]) | ({512{head[1]}} & assembly[1023:512]) |
                        ({512{head[2]}} & assembly[1535:1024]);
wire [127:0] head_beat = head_row[128*beat +: 128];
wire         beat_closes = (beat == last_beat);
wire         stage_ready;
wire         beat_final;
wire         beat_offer = |(row_complete & head) & (~beat_final | input_done);
wire         beat_move = beat_offer & stage_ready;

// Columns past a - 1 were never written in this rebuild, so they are sent as zero.
wire [127:0] beat_data;

generate
  for (e = 0; e < 4; e = e + 1) begin : g_column
    wire [4:0] column = {1'b0, beat, 2'd0} + e;

    assign beat_data[32*e +: 32] = (column < active_count) ? head_beat[32*e +: 32] : 32'd0;
  end
endgenerate

always @(posedge clk) begin
  if (core_reset) begin
    head <= 3'b001;
    beat <= 2'd0;
  end else if (beat_move && beat_closes) begin
    head <= {head[1:0], head[2]};
    beat <= 2'd0;
  end else if (beat_move) begin
    beat <= beat + 2'd1;
  end
end

assign slot_drain = {3{beat_move & beat_closes}} & head;
assign row_drained = beat_move & beat_closes;

// OUTPUT REGISTER AND SKID
// The stage takes a beat only while its skid is empty, so out_ready reaches nothing but the
// output and skid registers.
reg         out_valid_q;
reg [127:0] out_data_q;
reg         out_last_q;
reg         out_final_q;
reg         skid_valid;
reg [127:0] skid_data;
reg         skid_last;
reg         skid_final;

wire beat_last = beat_closes & |(row_tone_last & head);

assign beat_final = beat_last & |(row_final & head);
wire output_free = ~out_valid_q | out_ready;

assign stage_ready = ~skid_valid;

always @(posedge clk) begin
  if (reset_request || core_reset) begin
    out_valid_q <= 1'b0;
  end else if (output_free) begin
    out_valid_q <= skid_valid | beat_move;
  end
end

always @(posedge clk) begin
  if (output_free) begin
    out_data_q <= skid_valid ? skid_data : beat_data;
  end
end

// The flags are qualified with the beat, so they are known from reset on.
always @(posedge clk) begin
  if (core_reset) begin
    out_last_q <= 1'b0;
    out_final_q <= 1'b0;
  end else if (output_free) begin
    out_last_q <= skid_valid ? skid_last : beat_move & beat_last;
    out_final_q <= skid_valid ? skid_final : beat_move & beat_final;
  end
end

always @(posedge clk) begin
  if (core_reset) begin
    skid_valid <= 1'b0;
  end else if (output_free) begin
    skid_valid <= 1'b0;
  end else if (beat_move) begin
    skid_valid <= 1'b1;
  end
end

// The skid loads whenever a beat moves while the output holds one, a superset of the stall that fills it, so
// out_ready reaches no clock gate. A load that the output register takes at once leaves skid_valid low.
wire skid_clock;

psw_clock_gate u_skid_gate (
  .clk         (clk),
  .enable      (beat_move & out_valid_q),
  .scan_en     (scan_en),
  .gated_clock (skid_clock)
);

always @(posedge skid_clock) begin
  skid_data <= beat_data;
  skid_last <= beat_last;
  skid_final <= beat_final;
end

assign rebuild_end = out_valid_q & out_ready & out_final_q;

// SATURATION EVENT
// An idle lane keeps its last flag, so each flag counts only with its own tag. Every tagged entry
// of a rebuild is sent, and the register is clear whenever no rebuild runs.
reg rebuild_saturated;

wire entry_saturated = |(lane_saturated & tag_valid);

always @(posedge clk) begin
  if (core_reset || !busy) begin
    rebuild_saturated <= 1'b0;
  end else if (entry_saturated) begin
    rebuild_saturated <= 1'b1;
  end
end

assign event_saturated = rebuild_end & rebuild_saturated;
assign out_valid = out_valid_q;
assign out_data = out_data_q;
assign out_last = out_last_q;

endmodule
