// Correction macros with their write queue, hold and read registers.
module psw_correction_banks (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         core_reset,
  input  wire         reset_request,

  input  wire         corr_valid,
  input  wire [10:0]  corr_addr,
  input  wire [63:0]  corr_data,
  output reg          corr_ready,

  input  wire         hold_enable,
  input  wire         hold_pattern,
  input  wire         rebuild_end,

  input  wire [3:0]   read_enable,
  input  wire [31:0]  read_word,
  input  wire         read_pattern,

  output wire [255:0] correction_words
);

genvar e;
genvar m;

// WRITE QUEUE
// Two entries in order. An entry taken after the strobe of a rebuild that reads its pattern is
// held until that rebuild ends. A core reset request releases the hold, so every write already
// taken still reaches its macro before the state is cleared.
reg        write_pointer;
reg        read_pointer;
reg [1:0]  entry_valid;
reg [1:0]  entry_held;

wire [10:0] entry_addr [0:1];
wire [63:0] entry_data [0:1];

wire        take = corr_valid & corr_ready;
wire        take_held = hold_enable & (corr_addr[10] == hold_pattern) & ~rebuild_end;
wire        head_held = entry_held[read_pointer] & ~reset_request;
wire        drain = entry_valid[read_pointer] & ~head_held;
wire [10:0] head_addr = entry_addr[read_pointer];
wire [63:0] head_data = entry_data[read_pointer];
wire [1:0]  take_slot = {write_pointer, ~write_pointer} & {2{take}};
wire [1:0]  drain_slot = {read_pointer, ~read_pointer} & {2{drain}};
wire [1:0]  valid_next = (entry_valid & ~drain_slot) | take_slot;
wire [1:0]  held_next = ((rebuild_end | reset_request) ? 2'b00 : entry_held & ~drain_slot) | (take_slot & {2{take_held}});

generate
  for (e = 0; e < 2; e = e + 1) begin : g_entry
    reg  [10:0] write_addr;
    reg  [63:0] write_data;
    wire        entry_clock;

    // The entry loads only at the edge that takes a write into it. Its registers hold data alone, so the
    // idle cycles that the ready term let through loaded words that nothing read.
    psw_clock_gate u_gate (
      .clk         (clk),
      .enable      (take & (write_pointer == e)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always @(posedge entry_clock) begin
      write_addr <= corr_addr;
      write_data <= corr_data;
    end

    assign entry_addr[e] = write_addr;
    assign entry_data[e] = write_data;
  end
endgenerate

always @(posedge clk) begin
  if (core_reset) begin
    write_pointer <= 1'b0;
    read_pointer <= 1'b0;
    entry_valid <= 2'b00;
    entry_held <= 2'b00;
  end else begin
    write_pointer <= write_pointer ^ take;
    read_pointer <= read_pointer ^ drain;
    entry_valid <= valid_next;
    entry_held <= held_next;
  end
end

// Ready stays high while the queue will hold at most one entry and no held one, so a held write
// lowers it at once and at most two writes are taken before it falls.
always @(posedge clk) begin
  if (reset_request || core_reset) begin
    corr_ready <= 1'b0;
  end else begin
    corr_ready <= ~&valid_next & ~|(valid_next & held_next);
  end
end

// MACRO PINS
// Macro m holds bank m[1:0] of pattern m[2]. A write from the queue takes its macro ahead of a
// read: held writes wait for the end of the rebuild that reads their pattern, and the others
// drain within two cycles of a strobe, long before its first read.
wire [511:0] macro_data;
wire [255:0] write_word;
wire [7:0]   read_done;

generate
  for (m = 0; m < 8; m = m + 1) begin : g_macro
    reg       ce_q;
    reg       we_q;
    reg [7:0] addr_q;
    reg       read_q;

    wire write_hit = drain & (head_addr[10] == m[2]) & (head_addr[1:0] == m[1:0]);
    wire read_hit = read_enable[m % 4] & (read_pattern == m[2]) & ~write_hit;

    always @(posedge clk) begin
      if (core_reset) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
        read_q <= 1'b0;
      end else begin
        ce_q <= write_hit | read_hit;
        we_q <= write_hit;
        read_q <= ce_q & ~we_q;
      end
    end

    // The address loads only with a hit, so it sits behind a gate of its own.
    wire address_clock;

    psw_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (write_hit | read_hit),
      .scan_en     (scan_en),
      .gated_clock (address_clock)
    );

    always @(posedge address_clock) begin
      addr_q <= write_hit ? head_addr[9:2] : read_word[8*(m % 4) +: 8];
    end

    // The macro's clock runs only on the edges at which it samples ce_q high. The gate's latch takes ce_q
    // while clk is low, so the edge after ce_q rises reaches the macro, and the edges with ce_q low, on
    // which the macro does nothing, do not. In shift the test enable opens it.
    wire macro_clock;

    psw_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (ce_q),
      .scan_en     (scan_en),
      .gated_clock (macro_clock)
    );

    psw_sram_256x64 u_sram (
      .clk  (macro_clock),
      .ce   (ce_q),
      .we   (we_q),
      .addr (addr_q),
      .wd   (write_word[64*(m % 4) +: 64]),
      .rd   (macro_data[64*m +: 64])
    );

    assign read_done[m] = read_q;
  end
endgenerate

// PAIR REGISTERS
// Bank b of both patterns sits in one back-to-back pair, which shares the write data and the
// registered read data.
generate
  for (m = 0; m < 4; m = m + 1) begin : g_pair
    reg  [63:0] wd_q;
    reg  [63:0] read_data_q;
    wire        write_clock;
    wire        read_clock;

    psw_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (drain & (head_addr[1:0] == m)),
      .scan_en     (scan_en),
      .gated_clock (write_clock)
    );

    always @(posedge write_clock) begin
      wd_q <= head_data;
    end

    psw_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[m] | read_done[m + 4]),
      .scan_en     (scan_en),
      .gated_clock (read_clock)
    );

    always @(posedge read_clock) begin
      read_data_q <= read_done[m + 4] ? macro_data[64*(m + 4) +: 64] : macro_data[64*m +: 64];
    end

    assign write_word[64*m +: 64] = wd_q;
    assign correction_words[64*m +: 64] = read_data_q;
  end
endgenerate

endmodule
