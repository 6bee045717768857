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
    output        overflow_event,
    input         scan_en
);

// CONTROL
// Every macro input comes from a register. A taken entry is written in the
// next cycle, and a read takes the macro two cycles after its request, in
// the cycle after wr_ready was low, so the two never meet. A read of an
// empty log still reads the macro, and its word is replaced by 0.
reg       ready_q;
reg       read_wait;                    // request seen, macro read next cycle
reg       read_q;                       // macro busy with a read this cycle
reg       read_valid_q;
reg       read_empty_q;
reg       write_q;                      // macro busy with a write this cycle
reg [7:0] write_addr;
reg [7:0] head;
reg [7:0] tail;
reg [8:0] fill;
reg       empty;
reg       full;
reg       overflow_q;
wire      write_clk;
reg [63:0] write_data;

wire accept     = wr_valid & ready_q;
wire store      = accept & ~full;
wire read_entry = read_q & ~empty;

always @(posedge clk_core) begin
    if (core_reset) begin
        ready_q      <= 1'b0;
        read_wait    <= 1'b0;
        read_q       <= 1'b0;
        read_valid_q <= 1'b0;
        read_empty_q <= 1'b0;
        write_q      <= 1'b0;
        head         <= 8'd0;
        tail         <= 8'd0;
        fill         <= 9'd0;
        empty        <= 1'b1;
        full         <= 1'b0;
        overflow_q   <= 1'b0;
    end else begin
        ready_q      <= ~rd_req;
        read_wait    <= rd_req;
        read_q       <= read_wait;
        read_valid_q <= read_q;
        read_empty_q <= read_q & empty;
        write_q      <= store;
        if (store) begin
            write_addr <= tail;
            tail       <= tail + 8'd1;
        end
        if (read_entry)
            head <= head + 8'd1;
        if (store & ~read_entry) begin
            fill  <= fill + 9'd1;
            empty <= 1'b0;
            full  <= fill == 9'd255;
        end else if (read_entry & ~store) begin
            fill  <= fill - 9'd1;
            empty <= fill == 9'd1;
            full  <= 1'b0;
        end
        overflow_q <= accept & full;
    end
end

clock_gate u_write_gate (
    .clk       (clk_core),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
);

always @(posedge write_clk)
    write_data <= wr_entry;

// LOG MACRO
wire [63:0] ram_data;

single_port_ram u_ram (
    .clk        (clk_core),
    .enable     (read_q | write_q),
    .write      (write_q),
    .addr       (read_q ? head : write_addr),
    .write_data (write_data),
    .read_data  (ram_data)
);

// OUTPUTS
assign wr_ready       = ready_q;
assign rd_valid       = read_valid_q;
assign rd_data        = read_empty_q ? 64'd0 : ram_data;
assign count          = fill;
assign overflow_event = overflow_q;

endmodule
