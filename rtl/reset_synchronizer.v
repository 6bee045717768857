// Active-high synchronous reset taken from an asynchronous active-low pin.
module reset_synchronizer (
    input  clk,
    input  rst_n_async,
    output reset_sync
);

wire running;

// Assertion goes through the chain as well as release, so that no register
// of the domain ever sees the pin inside its setup window.
synchronizer #(
    .WIDTH (1)
) u_sync (
    .clk      (clk),
    .async_in (rst_n_async),
    .sync_out (running)
);

assign reset_sync = ~running;

endmodule
