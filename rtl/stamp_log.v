// Stamp log in the log macro.
module stamp_log (
    input         clk_core,
    input         core_reset,
    input         wr_valid,
    input  [63:0] wr_entry,
    output        wr_ready,
    input         rd_req,
    output        rd_valid,
    output [63:0] rd_data,
    output [8:0]  count,
    output        overflow_event
);

// CONTROL
reg       ready_q;
reg       read_q;                       // macro busy with a read this cycle
reg       read_valid_q;
reg       read_empty_q;
reg [7:0] head;
reg [7:0] tail;
reg [8:0] fill;
reg       overflow_q;

wire accept     = wr_valid & ready_q;
wire store      = accept & ~fill[8];
wire read_entry = read_q & (fill != 9'd0);

always @(posedge clk_core) begin
    if (core_reset) begin
        ready_q      <= 1'b0;
        read_q       <= 1'b0;
        read_valid_q <= 1'b0;
        read_empty_q <= 1'b0;
        head         <= 8'd0;
        tail         <= 8'd0;
        fill         <= 9'd0;
        overflow_q   <= 1'b0;
    end else begin
        ready_q      <= ~rd_req;
        read_q       <= rd_req;
        read_valid_q <= read_q;
        read_empty_q <= read_q & (fill == 9'd0);
        if (store)
            tail <= tail + 8'd1;
        if (read_entry)
            head <= head + 8'd1;
        fill       <= fill + {8'd0, store} - {8'd0, read_entry};
        overflow_q <= accept & fill[8];
    end
end

// LOG MACRO
wire [63:0] ram_data;

single_port_ram u_ram (
    .clk        (clk_core),
    .enable     (read_entry | store),
    .write      (~read_q),
    .addr       (read_q ? head : tail),
    .write_data (wr_entry),
    .read_data  (ram_data)
);

// OUTPUTS
assign wr_ready       = ready_q;
assign rd_valid       = read_valid_q;
assign rd_data        = read_empty_q ? 64'd0 : ram_data;
assign count          = fill;
assign overflow_event = overflow_q;

endmodule
