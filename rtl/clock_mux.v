// Clock root selector that hands every tree to the scan clock in test mode.
module clock_mux (
    input  clk_functional,
    input  clk_test,
    input  test_mode,
    output clk_out
);

assign clk_out = test_mode ? clk_test : clk_functional;

endmodule
