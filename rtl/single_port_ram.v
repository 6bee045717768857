// Single-port store of 256 words of 64 bits on the kit's memory macro.
module single_port_ram (
    input         clk,
    input         enable,
    input         write,
    input  [7:0]  addr,
    input  [63:0] write_data,
    output [63:0] read_data
);

fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
);

endmodule
