// Two-clock queue store of 128 entries of 128 bits in two macros side by side.
module queue_ram (
    input          wr_clk,
    input          wr_en,
    input  [6:0]   wr_addr,
    input  [127:0] wr_data,
    input          rd_clk,
    input          rd_en,
    input  [6:0]   rd_addr,
    output [127:0] rd_data
);

// LOW HALF
dual_clock_ram_128x64 u_low (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[63:0]),
    .rd_clk  (rd_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[63:0])
);

// HIGH HALF
dual_clock_ram_128x64 u_high (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[127:64]),
    .rd_clk  (rd_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[127:64])
);

endmodule
