// Two-stage synchronizer for signals from another clock domain.
module psw_synchronizer #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_async,
  output wire [WIDTH-1:0] data_sync
);

reg [WIDTH-1:0] stage1;
reg [WIDTH-1:0] stage2;

always @(posedge clk) begin
  stage1 <= data_async;
  stage2 <= stage1;
end

assign data_sync = stage2;

endmodule
