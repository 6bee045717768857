// Clock root selector reduced to its functional arm, for the synthesis that infers clock gates.
module clock_mux (
    input  clk_functional,
    input  clk_test,
    input  test_mode,
    output clk_out
);

assign clk_out = clk_functional;

endmodule
