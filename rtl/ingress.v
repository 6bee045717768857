// Fabric ingress of the eight port queues.
module ingress (
    input          clk_fab,
    input          fab_reset,
    input          fab_joint_reset,
    input  [127:0] fab_tdata,
    input  [15:0]  fab_tkeep,
    input          fab_tlast,
    input  [2:0]   fab_tdest,
    input  [63:0]  fab_tuser,
    input          fab_tvalid,
    output         fab_tready,
    output [7:0]   fab_credit,
    output [3:0]   wr_en,
    output [6:0]   wr_addr,
    output [127:0] wr_data,
    output [55:0]  wr_ptr,
    input  [55:0]  rd_ptr_fab,
    output [7:0]   rec_push,
    output [11:0]  rec_data,
    input  [7:0]   rec_full,
    input          scan_en
);

integer p;
integer lane;

// INPUT STAGE
reg       ready_q;
reg [7:0] in_frame;                     // first beat taken, fab_tlast not yet

wire transfer = fab_tvalid & ready_q;
wire first_in = ~in_frame[fab_tdest];

always @(posedge clk_fab) begin
    if (fab_joint_reset)
        in_frame <= 8'd0;
    else if (transfer)
        in_frame[fab_tdest] <= ~fab_tlast;
end

// Beat register
wire        beat_clk;
reg [127:0] beat_data;
reg [63:0]  beat_user;
reg [15:0]  beat_keep;
reg         beat_last;
reg [7:0]   beat_select;                // port of the beat, one-hot
reg         beat_first;

clock_gate u_beat_gate (
    .clk       (clk_fab),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
);

always @(posedge beat_clk) begin
    beat_data  <= fab_tdata;
    beat_user  <= fab_tuser;
    beat_keep  <= fab_tkeep;
    beat_last  <= fab_tlast;
    beat_select <= 8'd1 << fab_tdest;
    beat_first  <= first_in;
end

// PORT STATE
reg [6:0] write_ptr [0:7];              // next entry to write
reg [6:0] last_ptr [0:7];               // last entry written
reg [6:0] safe_ptr [0:7];               // entries below it may be published
reg [6:0] publish_ptr [0:7];
reg [6:0] owed [0:7];                   // credits still to return
reg [6:0] read_ptr_last [0:7];
reg [7:0] open;                         // header written, record not pushed
reg [7:0] drop;                         // dropping beats up to fab_tlast
reg [7:0] credit_q;
reg [7:0] push_q;
reg [11:0] record_q;
reg       aborting;

// BEAT STAGE
reg beat_valid;
reg header_done;

reg  [7:0] room_two;                    // port has two free entries
reg  [7:0] room_one;
reg  [6:0] port_write_ptr;
reg  [6:0] port_last_ptr;
wire       stage_active   = beat_valid & ~fab_reset;
wire       header_phase   = beat_first & ~header_done;
wire       continuing     = ~beat_first;
wire       port_dropping  = |(beat_select & (drop | ~open));
wire       frame_room     = |(beat_select & room_two & ~rec_full);
wire       port_room      = |(beat_select & room_one);

// The beat's port selects its state by a one-hot AND-OR, which keeps the
// port's decode off the wide per-port muxes.
always @(*) begin
    port_write_ptr = 7'd0;
    port_last_ptr  = 7'd0;
    for (p = 0; p < 8; p = p + 1) begin
        port_write_ptr = port_write_ptr | ({7{beat_select[p]}} & write_ptr[p]);
        port_last_ptr  = port_last_ptr | ({7{beat_select[p]}} & last_ptr[p]);
    end
end

wire write_header   = stage_active & header_phase & frame_room;
wire drop_first     = stage_active & header_phase & ~frame_room;
wire write_data     = stage_active & ((beat_first & header_done) | (continuing & ~port_dropping & port_room));
wire drop_continued = stage_active & continuing & port_dropping;
wire overflow       = stage_active & continuing & ~port_dropping & ~port_room;
wire end_frame      = write_data & beat_last;

reg [3:0] last_lane;

always @(*) begin
    last_lane = 4'd0;
    for (lane = 1; lane < 16; lane = lane + 1)
        if (beat_keep[lane])
            last_lane = lane[3:0];
end

always @(posedge clk_fab) begin
    if (fab_reset) begin
        beat_valid  <= 1'b0;
        header_done <= 1'b0;
    end else begin
        beat_valid  <= transfer | write_header;
        header_done <= write_header;
    end
end

// QUEUE WRITE
// The write goes to the macro straight from the beat register. A first beat
// takes two cycles, the header and then its data, while fab_tready is low.
wire write_any = write_header | write_data;

assign wr_en   = {4{write_any}} & {beat_select[7] | beat_select[6], beat_select[5] | beat_select[4],
                                    beat_select[3] | beat_select[2], beat_select[1] | beat_select[0]};
assign wr_addr = {|(beat_select & 8'hAA), port_write_ptr[5:0]};
assign wr_data = header_phase ? {64'd0, beat_user} : beat_data;

// ROOM
// The free room of every port is registered, counting this cycle's write,
// so that the beat decision only selects a flag. A read pointer that moves
// meanwhile only adds room.
reg [6:0] used_now [0:7];

always @(*) begin
    for (p = 0; p < 8; p = p + 1)
        used_now[p] = write_ptr[p] - rd_ptr_fab[7*p +: 7];
end

always @(posedge clk_fab) begin
    for (p = 0; p < 8; p = p + 1) begin
        if (write_any && beat_select[p]) begin
            room_two[p] <= used_now[p] <= 7'd61;
            room_one[p] <= used_now[p] <= 7'd62;
        end else begin
            room_two[p] <= used_now[p] <= 7'd62;
            room_one[p] <= used_now[p] <= 7'd63;
        end
    end
end

// ABORT SEQUENCE
// A fabric reset ends every open frame as aborted, one record per cycle.
wire       sequencer_on   = (fab_reset | aborting) & ~fab_joint_reset;
wire       abort_push     = sequencer_on & (|open);
reg  [7:0] abort_pick;                  // lowest open port
reg  [6:0] abort_last;                  // its last written entry

always @(*) begin
    abort_pick = 8'd0;
    abort_last = 7'd0;
    for (p = 0; p < 8; p = p + 1) begin
        abort_pick[p] = open[p] & ~(|(open & ((8'd1 << p) - 8'd1)));
        abort_last    = abort_last | ({7{abort_pick[p]}} & last_ptr[p]);
    end
end

wire aborts_left = |(open & ~abort_pick);

always @(posedge clk_fab) begin
    if (fab_joint_reset)
        aborting <= 1'b0;
    else
        aborting <= fab_reset | (aborting & aborts_left);
end

// RECORDS
always @(posedge clk_fab) begin
    if (fab_joint_reset) begin
        push_q <= 8'd0;
    end else if (abort_push) begin
        push_q   <= abort_pick;
        record_q <= {1'b1, 4'hF, abort_last};
    end else if (end_frame) begin
        push_q   <= beat_select;
        record_q <= {1'b0, last_lane, port_write_ptr};
    end else if (overflow) begin
        push_q   <= beat_select;
        record_q <= {1'b1, 4'hF, port_last_ptr};
    end else begin
        push_q <= 8'd0;
    end
end

// FRAME STATE
always @(posedge clk_fab) begin
    for (p = 0; p < 8; p = p + 1) begin
        if (fab_joint_reset) begin
            write_ptr[p] <= 7'd0;
            last_ptr[p]  <= 7'd127;
            open[p]      <= 1'b0;
            drop[p]      <= 1'b0;
        end else begin
            if (write_any && beat_select[p]) begin
                write_ptr[p] <= write_ptr[p] + 7'd1;
                last_ptr[p]  <= write_ptr[p];
            end

            if (abort_push && abort_pick[p])
                open[p] <= 1'b0;
            else if (write_header && beat_select[p])
                open[p] <= 1'b1;
            else if ((end_frame | overflow) && beat_select[p])
                open[p] <= 1'b0;

            if (fab_reset)
                drop[p] <= in_frame[p];
            else if ((drop_first | overflow) && ~beat_last && beat_select[p])
                drop[p] <= 1'b1;
            else if (drop_continued && beat_last && beat_select[p])
                drop[p] <= 1'b0;
        end
    end
end

// PUBLISHED POINTERS
// An entry becomes safe once the next entry of its frame is written, and a
// frame's last entry in the cycle after its record left. The published
// pointer follows the safe one a step per cycle, which puts the last entry
// two cycles after the record and keeps the Gray code to one bit a cycle.
always @(posedge clk_fab) begin
    for (p = 0; p < 8; p = p + 1) begin
        if (fab_joint_reset) begin
            safe_ptr[p]    <= 7'd0;
            publish_ptr[p] <= 7'd0;
        end else begin
            if (write_data && beat_select[p])
                safe_ptr[p] <= write_ptr[p];
            else if (push_q[p])
                safe_ptr[p] <= write_ptr[p];
            if (publish_ptr[p] != safe_ptr[p])
                publish_ptr[p] <= publish_ptr[p] + 7'd1;
        end
    end
end

// CREDITS
// While in reset the count owed is the free room of the port, which is what
// a source that has cleared its count may use. Credits of dropped beats are
// added one cycle late, off the beat decision's path.
reg [1:0] drop_credits;
reg [1:0] drop_credits_q;
reg [7:0] drop_select_q;

always @(*) begin
    if (drop_first)
        drop_credits = 2'd2;
    else if (drop_continued | overflow)
        drop_credits = 2'd1;
    else
        drop_credits = 2'd0;
end

always @(posedge clk_fab) begin
    drop_credits_q <= drop_credits;
    drop_select_q  <= beat_select;
end

always @(posedge clk_fab) begin
    for (p = 0; p < 8; p = p + 1) begin
        read_ptr_last[p] <= rd_ptr_fab[7*p +: 7];
        if (fab_reset) begin
            owed[p]     <= 7'd64 - (write_ptr[p] - rd_ptr_fab[7*p +: 7]);
            credit_q[p] <= 1'b0;
        end else begin
            owed[p] <= owed[p]
                       + (rd_ptr_fab[7*p +: 7] - read_ptr_last[p])
                       + (drop_select_q[p] ? {5'd0, drop_credits_q} : 7'd0)
                       - {6'd0, owed[p] != 7'd0};
            credit_q[p] <= owed[p] != 7'd0;
        end
    end
end

// READY
always @(posedge clk_fab) begin
    ready_q <= ~fab_reset & ~(sequencer_on & aborts_left) & ~(transfer & first_in);
end

// OUTPUTS
genvar port;
generate
for (port = 0; port < 8; port = port + 1) begin : pointer_out
    assign wr_ptr[7*port +: 7] = publish_ptr[port];
end
endgenerate

assign fab_tready = ready_q;
assign fab_credit = credit_q;
assign rec_push   = push_q;
assign rec_data   = record_q;

endmodule
