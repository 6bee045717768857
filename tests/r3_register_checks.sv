// TAIL BYTE COUNT
// A port's tail byte count loads only at the decision of a last data word
// that a tail word follows, and then holds that word's byte count. Every
// other decision of the port, the tail word's own among them, keeps it.
module tdm_scheduler_checks (
    input        clk,
    input        core_reset,
    input        scan_en,
    input        decide,
    input [7:0]  decide_select,
    input [2:0]  slot_kind,
    input        slot_last,
    input        slot_frame_end,
    input [3:0]  slot_bytes,
    input [31:0] tail_bytes            // port p at [4p+3:4p]
);

localparam KIND_DATA = 3'd2;

integer port;
reg        reset_seen = 1'b0;
reg        checking = 1'b0;
reg [7:0]  decided;
reg [31:0] tail_before;

wire tail_written = (slot_kind == KIND_DATA) && slot_last && !slot_frame_end;

// Nothing is checked after an edge with scan_en high: the test enable opens
// every port's state gate, so each port loads the values decided for another.
always @(posedge clk) begin
    if (checking)
        for (port = 0; port < 8; port = port + 1)
            if (decided[port] && tail_written) begin
                if (tail_bytes[4 * port +: 4] != slot_bytes)
                    $error("port %0d: tail byte count is %0d after a last data word of %0d bytes with a tail word",
                           port, tail_bytes[4 * port +: 4], slot_bytes);
            end else if (tail_bytes[4 * port +: 4] != tail_before[4 * port +: 4]) begin
                $error("port %0d: tail byte count went from %0d to %0d %s",
                       port, tail_before[4 * port +: 4], tail_bytes[4 * port +: 4],
                       decided[port] ? "on a decision that does not write it" : "without a decision of the port");
            end
    if (core_reset)
        reset_seen <= 1'b1;
    checking <= (reset_seen || core_reset) && !scan_en;
    decided <= decide_select & {8{decide && !core_reset}};
    tail_before <= tail_bytes;
end

endmodule


// TAKEN FRAMES AND DROP COUNT
// The checker counts each port's taken frames from the queue reads and
// record pops that the reader issues, and the frames that end, are dropped
// or are counted as dropped after a core reset. The reader's own counts
// must follow it in every cycle.
module queue_reader_checks (
    input        clk,
    input        core_reset,
    input        core_joint_reset,
    input [3:0]  pair_rd_en,
    input [27:0] pair_rd_addr,
    input [7:0]  rec_pop,
    input [7:0]  slot_select,
    input        slot_drop,
    input        slot_abort,
    input        frame_done,
    input [2:0]  frame_done_port,
    input [23:0] taken,                // port p at [3p+2:3p]
    input [23:0] doomed
);

integer port;
reg       checking = 1'b0;
reg [7:0] header_next;                 // the port's next read is a header
reg [3:0] frames [0:7];
reg [3:0] to_drop [0:7];

reg       read;
reg       slot;
reg       dropped_after_reset;
reg [3:0] frames_after;

// A read shows one cycle after its fetch, and the reader counts a header
// one cycle after its fetch too, so the two counts move at the same edge.
always @(posedge clk) begin
    if (core_joint_reset) begin
        checking <= 1'b1;
        header_next <= 8'hFF;
        for (port = 0; port < 8; port = port + 1) begin
            frames[port] <= 4'd0;
            to_drop[port] <= 4'd0;
        end
    end else if (checking) begin
        for (port = 0; port < 8; port = port + 1) begin
            // counts before this edge
            if ({1'b0, taken[3 * port +: 3]} != frames[port])
                $error("port %0d: the reader counts %0d taken frames where %0d were taken and not ended",
                       port, taken[3 * port +: 3], frames[port]);
            if ({1'b0, doomed[3 * port +: 3]} != to_drop[port])
                $error("port %0d: the drop count is %0d where %0d taken frames are still to drop",
                       port, doomed[3 * port +: 3], to_drop[port]);
            if (frames[port] > 4'd2)
                $error("port %0d: %0d frames taken and not ended, more than the two that framing allows",
                       port, frames[port]);

            // events of this edge
            read = pair_rd_en[port / 2] && (pair_rd_addr[7 * (port / 2) + 6] == port[0]);
            slot = slot_select[port] && !core_reset;
            dropped_after_reset = slot && (to_drop[port] != 4'd0) && !slot_drop && !slot_abort;
            frames_after = frames[port] + {3'd0, read && header_next[port]}
                         - {3'd0, frame_done && (frame_done_port == port) && !core_reset}
                         - {3'd0, slot && slot_drop}
                         - {3'd0, dropped_after_reset};

            if (read || rec_pop[port])
                header_next[port] <= rec_pop[port];
            frames[port] <= frames_after;
            if (core_reset)
                to_drop[port] <= frames[port];
            else if (dropped_after_reset)
                to_drop[port] <= to_drop[port] - 4'd1;
        end
    end
end

endmodule


// BINDINGS
bind tdm_scheduler tdm_scheduler_checks u_checks (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .decide(decide),
    .decide_select(decide_select),
    .slot_kind(slot_kind),
    .slot_last(slot_last),
    .slot_frame_end(slot_frame_end),
    .slot_bytes(slot_bytes),
    .tail_bytes({tail_bytes[7], tail_bytes[6], tail_bytes[5], tail_bytes[4],
                 tail_bytes[3], tail_bytes[2], tail_bytes[1], tail_bytes[0]})
);

bind queue_reader queue_reader_checks u_checks (
    .clk(clk),
    .core_reset(core_reset),
    .core_joint_reset(core_joint_reset),
    .pair_rd_en(pair_rd_en),
    .pair_rd_addr(pair_rd_addr),
    .rec_pop(rec_pop),
    .slot_select(slot_select),
    .slot_drop(slot_drop),
    .slot_abort(slot_abort),
    .frame_done(frame_done),
    .frame_done_port(frame_done_port),
    .taken({g_port[7].taken, g_port[6].taken, g_port[5].taken, g_port[4].taken,
            g_port[3].taken, g_port[2].taken, g_port[1].taken, g_port[0].taken}),
    .doomed({g_port[7].doomed, g_port[6].doomed, g_port[5].doomed, g_port[4].doomed,
             g_port[3].doomed, g_port[2].doomed, g_port[1].doomed, g_port[0].doomed})
);
