// Round half to even at bit 12 and saturate to Q1.15.
module psw_round (
  input  wire [39:0] acc,
  output wire [15:0] value,
  output wire        saturated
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

// Saturation is judged on the rounded value, so -32769 rounded up to -32768 is not saturated although the
// clamp fires for it. Rounding decides only at 32767 and -32769, which are odd, so their round-up is bit 11
// alone and the flag needs no bit below it.
wire high_edge = at_top & acc[11];
wire low_edge = (truncated == 28'hfff7fff) & acc[11];

assign saturated = (~truncated[27] & ~fits) | high_edge | (under & ~low_edge);

endmodule
