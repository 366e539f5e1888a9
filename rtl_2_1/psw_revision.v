// Value of the REVISION register.
module psw_revision #(
  parameter [15:0] VALUE = 16'h0201
) (
  output wire [15:0] value
);

wire tie_low;
wire tie_high;

TIELOx1_ASAP7_75t_R u_tie_low (
  .L (tie_low)
);

TIEHIx1_ASAP7_75t_R u_tie_high (
  .H (tie_high)
);

// BITS
// Each bit is a buffer on the tie-high or the tie-low net, so that the value stays in the netlist as cells and
// not as constants folded into the read multiplexer. A later metal-only fix changes a bit by moving the
// buffer's input to the other tie net.
genvar bit_index;
generate
  for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_bit
    BUFx2_ASAP7_75t_R u_bit (
      .A (VALUE[bit_index] ? tie_high : tie_low),
      .Y (value[bit_index])
    );
  end
endgenerate

endmodule
