// Integrated clock gate with a scan-shift override.
module psw_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clock
);

ICGx1_ASAP7_75t_R u_icg (
  .GCLK (gated_clock),
  .ENA  (enable),
  .SE   (scan_en),
  .CLK  (clk)
);

endmodule
