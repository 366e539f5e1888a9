// Cells and ring-side modules that the equivalence model keeps as boxes.
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module psw_reset_sync (
  input  clk,
  input  reset_n_async,
  input  test_mode,
  output reset
);
endmodule

module psw_ring_node (
  input         ring_clk,
  input         ring_reset,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  input         cfg_req,
  output        cfg_ack,
  output [34:0] cfg_snapshot,
  input  [1:0]  event_req,
  output [1:0]  event_ack,
  input         busy_sync_src
);
endmodule
