// Reset synchronizer with a test-mode bypass from the pin.
module psw_reset_sync (
  input  wire clk,
  input  wire reset_n_async,
  input  wire test_mode,
  output wire reset
);

wire reset_n_sync;

psw_synchronizer u_sync (
  .clk        (clk),
  .data_async (reset_n_async),
  .data_sync  (reset_n_sync)
);

assign reset = test_mode ? ~reset_n_async : ~reset_n_sync;

endmodule
