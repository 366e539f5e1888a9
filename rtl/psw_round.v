// Round half to even at bit 12 and saturate to Q1.15.
module psw_round (
  input  wire [39:0] acc,
  output wire [15:0] value
);

wire [27:0] truncated = acc[39:12];
wire        round_up = acc[11] & (|acc[10:0] | acc[12]);

// Range checks on the truncated value run beside the increment. Rounding up can only carry 32767
// over the top, since it never lowers a value.
wire fits = (truncated[27:15] == {13{truncated[15]}});
wire at_top = fits & (truncated[15:0] == 16'h7fff);
wire over = (~truncated[27] & ~fits) | (at_top & round_up);
wire under = truncated[27] & ~fits;

assign value = over ? 16'h7fff : under ? 16'h8000 : truncated[15:0] + {15'd0, round_up};

endmodule
