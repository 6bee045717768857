// Grant rings of the eight ports.
module grant_store (
    input         clk_core,
    input         core_reset,
    input  [63:0] dba_grant_data,
    input  [2:0]  dba_grant_port,
    input         dba_grant_valid,
    output [7:0]  dba_grant_ready,
    input  [7:0]  port_enable,
    input         rd_req,
    input  [2:0]  rd_port,
    output        rd_valid,
    output [63:0] rd_data,
    output [7:0]  ring_nonempty,
    output        discard_event,
    input         scan_en
);

integer p;

// INPUT REGISTER
// The pins go straight to registers. Whether a descriptor was taken is
// known in the next cycle, from the ready that was shown with it.
reg        cap_valid;
reg [2:0]  cap_port;
reg [63:0] cap_data;
reg [7:0]  ready_q;
reg [7:0]  ready_shown;

always @(posedge clk_core) begin
    cap_port <= dba_grant_port;
    cap_data <= dba_grant_data;
    if (core_reset) begin
        cap_valid   <= 1'b0;
        ready_shown <= 8'd0;
    end else begin
        cap_valid   <= dba_grant_valid;
        ready_shown <= ready_q;
    end
end

wire [7:0] cap_select = 8'd1 << cap_port;
wire       accepted   = cap_valid & ready_shown[cap_port];
wire       enter      = accepted & port_enable[cap_port];
wire       discard    = accepted & ~port_enable[cap_port];

// INPUT BUFFER
reg  [1:0]  slot_valid;
reg  [2:0]  slot_port [0:1];
reg  [7:0]  slot_select [0:1];          // slot_port decoded
wire [63:0] slot_data [0:1];
reg         write_slot;
reg         read_slot;
reg         read_q;                     // grant macro reads in this cycle
reg  [7:0]  read_addr;

wire [2:0]  head_port    = slot_port[read_slot];
wire [7:0]  head_select  = slot_select[read_slot];
wire        head_valid   = slot_valid[read_slot];
wire        head_enabled = |(head_select & port_enable);
wire        write_go     = head_valid & head_enabled & ~read_q;
wire        pop          = head_valid & (~head_enabled | ~read_q);

genvar slot;
generate
for (slot = 0; slot < 2; slot = slot + 1) begin : buffer_slot
    wire       slot_clk;
    reg [63:0] data;

    clock_gate u_gate (
        .clk       (clk_core),
        .enable    (enter && write_slot == slot),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
    );

    always @(posedge slot_clk)
        data <= cap_data;

    assign slot_data[slot] = data;
end
endgenerate

always @(posedge clk_core) begin
    if (core_reset) begin
        slot_valid <= 2'd0;
        write_slot <= 1'b0;
        read_slot  <= 1'b0;
    end else begin
        if (enter) begin
            slot_port[write_slot]   <= cap_port;
            slot_select[write_slot] <= cap_select;
            write_slot            <= ~write_slot;
        end
        if (pop)
            read_slot <= ~read_slot;
        slot_valid <= (slot_valid & ~({1'b0, pop} << read_slot)) | ({1'b0, enter} << write_slot);
    end
end

// RINGS
reg  [4:0] ring_head [0:7];
reg  [4:0] ring_tail [0:7];
reg  [5:0] ring_count [0:7];
reg  [7:0] nonempty_q;
reg  [7:0] written;                     // ring written at the last edge
wire [7:0] read_select  = {8{rd_req}} & (8'd1 << rd_port);
wire [7:0] write_select = {8{write_go}} & head_select;

// A written descriptor counts in its ring one cycle after the write, which
// keeps the count off the buffer's head path and only delays its first read.
always @(posedge clk_core) begin
    if (core_reset)
        written <= 8'd0;
    else
        written <= write_select & port_enable;
end

always @(posedge clk_core) begin
    for (p = 0; p < 8; p = p + 1) begin
        if (core_reset) begin
            ring_head[p]  <= 5'd0;
            ring_tail[p]  <= 5'd0;
            ring_count[p] <= 6'd0;
            nonempty_q[p] <= 1'b0;
        end else if (~port_enable[p]) begin
            ring_head[p]  <= ring_tail[p];
            ring_count[p] <= 6'd0;
            nonempty_q[p] <= 1'b0;
        end else begin
            if (read_select[p])
                ring_head[p] <= ring_head[p] + 5'd1;
            if (write_select[p])
                ring_tail[p] <= ring_tail[p] + 5'd1;
            case ({written[p], read_select[p]})
                2'b10:   ring_count[p] <= ring_count[p] + 6'd1;
                2'b01:   ring_count[p] <= ring_count[p] - 6'd1;
                default: ring_count[p] <= ring_count[p];
            endcase
            nonempty_q[p] <= (ring_count[p] > 6'd1)
                             | written[p]
                             | ((ring_count[p] == 6'd1) & ~read_select[p]);
        end
    end
end

// MACRO PORT
// Reads take the macro in the cycle after the request, and the buffer
// writes in every other cycle.
reg read_valid_q;

always @(posedge clk_core) begin
    read_addr <= {rd_port, ring_head[rd_port]};
    if (core_reset) begin
        read_q       <= 1'b0;
        read_valid_q <= 1'b0;
    end else begin
        read_q       <= rd_req;
        read_valid_q <= read_q;
    end
end

single_port_ram u_ram (
    .clk        (clk_core),
    .enable     (read_q | write_go),
    .write      (~read_q),
    .addr       (read_q ? read_addr : {head_port, ring_tail[head_port]}),
    .write_data (slot_data[read_slot]),
    .read_data  (rd_data)
);

// READY
// A ready shown now may take a descriptor at this edge that is not seen
// until the next cycle, so it is counted as taken. The buffer likewise keeps
// room for it, since a read in the next cycle holds the buffer's head.
// Each port's count of descriptors in its ring and the buffer is kept in a
// register, so that the request of this cycle only selects the outcome.
reg  [5:0] held [0:7];
reg  [1:0] buffer_next;
reg  [1:0] buffer_room;                 // [0] without a read next cycle, [1] with one
reg  [7:0] ready_next;
wire       any_ready     = |ready_q;
wire [7:0] enter_select  = {8{enter}} & cap_select;
wire [7:0] pop_select    = {8{pop}} & head_select;
wire [7:0] slot_0_select = {8{slot_valid[0]}} & slot_select[0];
wire [7:0] slot_1_select = {8{slot_valid[1]}} & slot_select[1];

always @(posedge clk_core) begin
    for (p = 0; p < 8; p = p + 1) begin
        if (core_reset)
            held[p] <= 6'd0;
        else if (~port_enable[p])
            held[p] <= {5'd0, slot_0_select[p]} + {5'd0, slot_1_select[p]} - {5'd0, pop_select[p]};
        else if (enter_select[p] & ~read_select[p])
            held[p] <= held[p] + 6'd1;
        else if (~enter_select[p] & read_select[p])
            held[p] <= held[p] - 6'd1;
    end
end

always @(*) begin
    buffer_next = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, enter} - {1'b0, pop};
    case (buffer_next)
        2'd0:    buffer_room = 2'b11;
        2'd1:    buffer_room = {~any_ready, 1'b1};
        default: buffer_room = {1'b0, ~any_ready};
    endcase
    for (p = 0; p < 8; p = p + 1) begin
        case ({enter_select[p], ready_q[p]})
            2'b00:   ready_next[p] = (held[p] <= 6'd31) | read_select[p];
            2'b11:   ready_next[p] = (held[p] <= 6'd29) | ((held[p] == 6'd30) & read_select[p]);
            default: ready_next[p] = (held[p] <= 6'd30) | ((held[p] == 6'd31) & read_select[p]);
        endcase
        ready_next[p] = (rd_req ? buffer_room[1] : buffer_room[0]) & (~port_enable[p] | ready_next[p]);
    end
end

always @(posedge clk_core) begin
    if (core_reset)
        ready_q <= 8'd0;
    else
        ready_q <= ready_next;
end

// DISCARD EVENT
reg discard_q;

always @(posedge clk_core) begin
    if (core_reset)
        discard_q <= 1'b0;
    else
        discard_q <= discard;
end

// CHECKS
// The check waits for a known reset level, so that it holds from power-up.
assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) rd_req |-> nonempty_q[rd_port]);

// OUTPUTS
assign dba_grant_ready = ready_q;
assign rd_valid        = read_valid_q;
assign ring_nonempty   = nonempty_q;
assign discard_event   = discard_q;

endmodule
