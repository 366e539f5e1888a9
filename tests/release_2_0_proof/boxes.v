// Cells and ring-side modules that the step 2 miter reads as boxes.
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule

// CLOCK GATES
// Every size of the kit's gate, so that the macro gates can be sized in the RTL.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module ICGx2p67DC_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module ICGx3_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module ICGx4DC_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module ICGx5_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module ICGx5p33DC_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module ICGx6p67DC_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module ICGx8DC_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

// RING SIDE
module psw_reset_sync (
  input  clk,
  input  reset_n_async,
  input  test_mode,
  output reset
);
endmodule

module psw_ring_node #(parameter [15:0] REVISION = 0) (
  input         ring_clk,
  input         ring_reset,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  input         cfg_req,
  output        cfg_ack,
  output [35:0] cfg_snapshot,
  input  [2:0]  event_req,
  output [2:0]  event_ack,
  input         busy_sync_src
);
endmodule
