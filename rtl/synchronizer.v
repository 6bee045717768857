// Two-flop synchronizer of plain flops, one chain per bit.
module synchronizer #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] async_in,
    output [WIDTH-1:0] sync_out
);

reg [WIDTH-1:0] first_stage;
reg [WIDTH-1:0] second_stage;

always @(posedge clk) begin
    first_stage  <= async_in;
    second_stage <= first_stage;
end

assign sync_out = second_stage;

endmodule
