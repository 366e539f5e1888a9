// Core reset sequencing: an early request for the handshake outputs, then the state reset.
module psw_core_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire reset_request,
  output wire core_reset
);

wire       rst_n_sync;
wire       request;
reg  [2:0] request_delay;

psw_synchronizer u_sync (
  .clk        (clk),
  .data_async (rst_n),
  .data_sync  (rst_n_sync)
);

assign request = ~rst_n_sync;

// The handshake outputs are cleared three edges ahead of the state, so a correction write taken
// in the last cycle before they fall still reaches its macro. The early request lasts until the
// state reset has fallen, so a reset sampled at one or two edges leaves no cycle between the two
// in which a write could be taken and then lost.
always @(posedge clk) begin
  request_delay <= {request_delay[1:0], request};
end

assign reset_request = test_mode ? ~rst_n : request | (|request_delay);
assign core_reset = test_mode ? ~rst_n : request_delay[2];

endmodule
