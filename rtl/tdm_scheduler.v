// Slot count, codeword positions and the merge decision of every port.
module tdm_scheduler (
    input             clk,
    input             core_reset,
    input             scan_en,
    input             strobe,              // slot strobe, one cycle after the pin
    input             codeword_flag,       // codeword flag, one cycle after the pin
    input      [7:0]  port_enable,
    input      [7:0]  descriptor_ready,
    input      [7:0]  stamp_free,
    input      [7:0]  context_free,
    input      [7:0]  head_valid,
    input      [7:0]  head_header,
    input      [7:0]  head_last,
    input      [7:0]  head_aborted,
    input      [31:0] head_bytes,          // valid bytes of the head entry minus 1
    input      [7:0]  frame_ready,
    input      [7:0]  frame_ptp,
    input      [7:0]  frame_tagged,
    input      [7:0]  frame_drop,
    output reg [2:0]  slot_port,
    output reg [7:0]  slot_select,
    output reg [2:0]  slot_kind,
    output reg        slot_mpcpdu,
    output reg [3:0]  slot_index,
    output reg        slot_half,
    output reg        slot_pop,
    output reg [3:0]  slot_bytes,
    output reg        slot_last,
    output reg        slot_frame_end,
    output reg        slot_ptp,
    output reg        slot_tagged,
    output reg        slot_underrun,
    output reg        slot_abort,
    output reg        slot_drop,
    output reg        slot_cut,            // frame ended after a realignment, rest dropped
    output reg        tdm_aligned,
    output reg [7:0]  cw_aligned,
    output reg        ev_cw_realign,
    output reg        ev_strobe_realign
);

localparam KIND_IDLE     = 3'd0;
localparam KIND_PREAMBLE = 3'd1;
localparam KIND_DATA     = 3'd2;
localparam KIND_TAIL     = 3'd3;
localparam KIND_ERROR    = 3'd4;

localparam MODE_IDLE   = 3'd0;
localparam MODE_FRAME  = 3'd1;
localparam MODE_MPCPDU = 3'd2;
localparam MODE_TAIL   = 3'd3;
localparam MODE_GAP    = 3'd4;

integer i;

// SLOT COUNT
// The pre-stage serves the port whose decision follows in the next cycle.
// With the input register, the decision two cycles after a strobe is for
// the port that the strobe names, so the pre-stage expects port 0 when the
// registered strobe is high.
reg [7:0] pre_select;
reg [2:0] pre_port;
reg [3:0] hold_count;
reg [7:0] cut_pending;                 // port still to end its item after a realignment
wire      decide;

always @(posedge clk) begin
    if (core_reset) begin
        pre_select <= 8'b0000_0001;
        pre_port <= 3'd0;
        tdm_aligned <= 1'b0;
        hold_count <= 4'd0;
        ev_strobe_realign <= 1'b0;
    end else begin
        ev_strobe_realign <= 1'b0;
        if (hold_count != 4'd0)
            hold_count <= hold_count - 4'd1;
        if (strobe) begin
            pre_select <= 8'b0000_0010;
            pre_port <= 3'd1;
            tdm_aligned <= 1'b1;
            // A realigned count can serve a port twice within its round, so
            // decisions stop for one round and every port's state stays whole.
            if (tdm_aligned && !pre_select[0]) begin
                ev_strobe_realign <= 1'b1;
                hold_count <= 4'd8;
            end
        end else begin
            pre_select <= {pre_select[6:0], pre_select[7]};
            pre_port <= pre_port + 3'd1;
        end
    end
end

// CODEWORD POSITIONS
// The registered flag in the pre-stage belongs to the previous slot of the
// pre-stage port, so the position is read, corrected and written back here.
reg [4:0] position [0:7];
reg [4:0] position_now;
reg       aligned_now;
reg       enable_now;
reg       descriptor_now;
reg       stamp_free_now;
reg       context_free_now;
reg       head_valid_now;
reg       head_header_now;
reg       head_last_now;
reg       head_aborted_now;
reg [3:0] head_bytes_now;
reg       frame_ready_now;
reg       frame_ptp_now;
reg       frame_tagged_now;
reg       frame_drop_now;

always @* begin
    position_now = 5'd0;
    for (i = 0; i < 8; i = i + 1)
        position_now = position_now | (position[i] & {5{pre_select[i]}});
    aligned_now = |(cw_aligned & pre_select);
    enable_now = |(port_enable & pre_select);
    descriptor_now = |(descriptor_ready & pre_select);
    stamp_free_now = |(stamp_free & pre_select);
    context_free_now = |(context_free & pre_select);
    head_valid_now = |(head_valid & pre_select);
    head_header_now = |(head_header & pre_select);
    head_last_now = |(head_last & pre_select);
    head_aborted_now = |(head_aborted & pre_select);
    frame_ready_now = |(frame_ready & pre_select);
    frame_ptp_now = |(frame_ptp & pre_select);
    frame_tagged_now = |(frame_tagged & pre_select);
    frame_drop_now = |(frame_drop & pre_select);
    head_bytes_now = 4'd0;
    for (i = 0; i < 8; i = i + 1)
        head_bytes_now = head_bytes_now | (head_bytes[4*i +: 4] & {4{pre_select[i]}});
end

// Every port's next position is worked out in parallel, and the pre-stage
// port picks its own, so the selection is the last step.
reg  [4:0] position_next_of [0:7];
reg  [7:0] data_next_of;
reg  [4:0] position_next;
reg        data_next;
wire       aligned_next = aligned_now | codeword_flag;

always @* begin
    position_next = 5'd0;
    data_next = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
        if (codeword_flag)
            position_next_of[i] = 5'd1;
        else if (position[i] == 5'd30)
            position_next_of[i] = 5'd0;
        else
            position_next_of[i] = position[i] + 5'd1;
        data_next_of[i] = position_next_of[i] < 5'd27;
        position_next = position_next | (position_next_of[i] & {5{pre_select[i]}});
        data_next = data_next | (data_next_of[i] & pre_select[i]);
    end
end

always @(posedge clk) begin
    if (core_reset) begin
        cw_aligned <= 8'd0;
        ev_cw_realign <= 1'b0;
        for (i = 0; i < 8; i = i + 1)
            position[i] <= 5'd0;
    end else begin
        ev_cw_realign <= tdm_aligned && codeword_flag && aligned_now && (position_now != 5'd0);
        if (tdm_aligned) begin
            for (i = 0; i < 8; i = i + 1)
                if (pre_select[i]) begin
                    position[i] <= position_next;
                    cw_aligned[i] <= aligned_next;
                end
        end
    end
end

// DECISION INPUTS
// No decision runs while the hold count that the decision cycle will see
// is above zero.
wire hold_ends = (hold_count <= 4'd1) && !(strobe && tdm_aligned && !pre_select[0]);

reg [7:0] decide_select;
reg [2:0] decide_port;
reg       decide_data;
reg       decide_enable;
reg       decide_descriptor;
reg       decide_stamp_free;
reg       decide_context_free;
reg       decide_head_valid;
reg       decide_head_header;
reg       decide_head_last;
reg       decide_head_aborted;
reg       decide_fits_first;           // head entry ends within its first word
reg [3:0] decide_first_bytes;          // bytes in the first word when it ends there
reg [3:0] decide_second_bytes;         // bytes in the second word
reg       decide_first_tail;           // a last word of that many bytes needs a tail word
reg       decide_second_tail;
reg       decide_frame_ready;
reg       decide_frame_ptp;
reg       decide_frame_tagged;
reg       decide_frame_drop;
reg       decide_cut;

always @(posedge clk) begin
    if (core_reset) begin
        decide_select <= 8'd0;
        decide_port <= 3'd0;
        decide_data <= 1'b0;
    end else begin
        decide_select <= pre_select;
        decide_port <= pre_port;
        decide_data <= tdm_aligned && aligned_next && data_next && hold_ends;
    end
    decide_enable <= enable_now;
    decide_descriptor <= descriptor_now;
    decide_stamp_free <= stamp_free_now;
    decide_context_free <= context_free_now;
    decide_head_valid <= head_valid_now;
    decide_head_header <= head_header_now;
    decide_head_last <= head_last_now;
    decide_head_aborted <= head_aborted_now;
    decide_fits_first <= head_bytes_now <= 4'd7;
    decide_first_bytes <= head_bytes_now + 4'd1;
    decide_second_bytes <= head_bytes_now - 4'd7;
    decide_first_tail <= head_bytes_now >= 4'd3;
    decide_second_tail <= head_bytes_now >= 4'd11;
    decide_frame_ready <= frame_ready_now;
    decide_frame_ptp <= frame_ptp_now;
    decide_frame_tagged <= frame_tagged_now;
    decide_frame_drop <= frame_drop_now;
    decide_cut <= |(cut_pending & pre_select);
end

// Words already in flight went to other ports' slots, so after the hold
// each port ends the frame or MPCPDU it was sending with /E/.
always @(posedge clk) begin
    if (core_reset)
        cut_pending <= 8'd0;
    else if (strobe && tdm_aligned && !pre_select[0])
        cut_pending <= 8'hFF;
    else if (decide)
        cut_pending <= cut_pending & ~decide_select;
end

// PORT STATE
wire [2:0] mode [0:7];
wire       half [0:7];
wire [3:0] index [0:7];
wire [3:0] tail_bytes [0:7];
wire       gap_two [0:7];
wire       item_mpcpdu [0:7];
wire       item_ptp [0:7];
wire       item_tagged [0:7];

// The pre-stage reads the port's state. Its last write was seven cycles
// before, and after a realignment no decision runs until every port's
// state has settled again.
reg [2:0] mode_read;
reg       half_read;
reg [3:0] index_read;
reg [3:0] tail_read;
reg       gap_two_read;
reg       mpcpdu_read;
reg       ptp_read;
reg       tagged_read;

always @* begin
    mode_read = 3'd0;
    half_read = 1'b0;
    index_read = 4'd0;
    tail_read = 4'd0;
    gap_two_read = 1'b0;
    mpcpdu_read = 1'b0;
    ptp_read = 1'b0;
    tagged_read = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
        mode_read = mode_read | (mode[i] & {3{pre_select[i]}});
        half_read = half_read | (half[i] & pre_select[i]);
        index_read = index_read | (index[i] & {4{pre_select[i]}});
        tail_read = tail_read | (tail_bytes[i] & {4{pre_select[i]}});
        gap_two_read = gap_two_read | (gap_two[i] & pre_select[i]);
        mpcpdu_read = mpcpdu_read | (item_mpcpdu[i] & pre_select[i]);
        ptp_read = ptp_read | (item_ptp[i] & pre_select[i]);
        tagged_read = tagged_read | (item_tagged[i] & pre_select[i]);
    end
end

reg [2:0] mode_now;
reg       half_now;
reg [3:0] index_now;
reg [3:0] tail_now;
reg       gap_two_now;
reg       mpcpdu_now;
reg       ptp_now;
reg       tagged_now;

always @(posedge clk) begin
    mode_now <= mode_read;
    half_now <= half_read;
    index_now <= index_read;
    tail_now <= tail_read;
    gap_two_now <= gap_two_read;
    mpcpdu_now <= mpcpdu_read;
    ptp_now <= ptp_read;
    tagged_now <= tagged_read;
end

// MERGE DECISION
assign     decide = decide_data;
wire       start_mpcpdu = decide_enable && decide_descriptor && decide_stamp_free;
wire       start_frame = decide_enable && decide_frame_ready && (!decide_frame_ptp || decide_context_free);
wire       drop_frame = decide_enable && decide_frame_drop;

reg [2:0] mode_next;
reg       half_next;
reg [3:0] index_next;
reg [3:0] tail_next;
reg       gap_two_next;
reg       mpcpdu_next;
reg       ptp_next;
reg       tagged_next;
reg [2:0] kind;
reg       word_mpcpdu;
reg [3:0] word_index;
reg [3:0] word_bytes;
reg       word_last;
reg       word_pop;
reg       word_end;
reg       word_ptp;
reg       word_tagged;
reg       word_half;
reg       underrun;
reg       abort;
reg       drop;
reg       cut;

always @* begin
    mode_next = mode_now;
    half_next = half_now;
    index_next = index_now;
    tail_next = tail_now;
    gap_two_next = gap_two_now;
    mpcpdu_next = mpcpdu_now;
    ptp_next = ptp_now;
    tagged_next = tagged_now;
    kind = KIND_IDLE;
    word_mpcpdu = mpcpdu_now;
    word_index = index_now;
    word_bytes = 4'd8;
    word_last = 1'b0;
    word_pop = 1'b0;
    word_end = 1'b0;
    word_ptp = ptp_now;
    word_tagged = tagged_now;
    word_half = half_now;
    underrun = 1'b0;
    abort = 1'b0;
    drop = 1'b0;
    cut = 1'b0;

    if (decide && decide_cut && mode_now != MODE_IDLE && mode_now != MODE_GAP) begin
        kind = KIND_ERROR;
        word_end = !mpcpdu_now;
        cut = (mode_now == MODE_FRAME);
        mode_next = MODE_GAP;
        gap_two_next = 1'b1;
    end else if (decide) begin
        case (mode_now)
            MODE_IDLE: begin
                if (start_mpcpdu) begin
                    kind = KIND_PREAMBLE;
                    word_mpcpdu = 1'b1;
                    word_index = 4'd0;
                    word_ptp = 1'b0;
                    mode_next = MODE_MPCPDU;
                    mpcpdu_next = 1'b1;
                    ptp_next = 1'b0;
                    index_next = 4'd1;
                end else if (start_frame) begin
                    kind = KIND_PREAMBLE;
                    word_mpcpdu = 1'b0;
                    word_index = 4'd0;
                    word_ptp = decide_frame_ptp;
                    word_tagged = decide_frame_tagged;
                    word_half = 1'b0;
                    mode_next = MODE_FRAME;
                    mpcpdu_next = 1'b0;
                    ptp_next = decide_frame_ptp;
                    tagged_next = decide_frame_tagged;
                    half_next = 1'b0;
                    index_next = 4'd1;
                end else if (drop_frame) begin
                    drop = 1'b1;
                end
            end

            MODE_MPCPDU: begin
                kind = KIND_DATA;
                if (index_now == 4'd8) begin
                    word_bytes = 4'd4;
                    word_last = 1'b1;
                    mode_next = MODE_TAIL;
                    tail_next = 4'd4;
                end else begin
                    index_next = index_now + 4'd1;
                end
            end

            MODE_FRAME: begin
                if (!decide_head_valid) begin
                    kind = KIND_ERROR;
                    underrun = 1'b1;
                    word_end = 1'b1;
                    mode_next = MODE_GAP;
                    gap_two_next = 1'b1;
                end else if (decide_head_last && decide_head_aborted) begin
                    kind = KIND_ERROR;
                    abort = 1'b1;
                    word_end = 1'b1;
                    mode_next = MODE_GAP;
                    gap_two_next = 1'b1;
                end else begin
                    kind = KIND_DATA;
                    index_next = (index_now == 4'd15) ? 4'd15 : index_now + 4'd1;
                    if (decide_head_last && (half_now || decide_fits_first)) begin
                        word_last = 1'b1;
                        word_pop = 1'b1;
                        word_bytes = half_now ? decide_second_bytes : decide_first_bytes;
                        if (half_now ? decide_second_tail : decide_first_tail) begin
                            mode_next = MODE_TAIL;
                            tail_next = word_bytes;
                        end else begin
                            word_end = 1'b1;
                            mode_next = MODE_GAP;
                            gap_two_next = 1'b1;
                        end
                    end else begin
                        word_pop = half_now;
                        half_next = !half_now;
                    end
                end
            end

            MODE_TAIL: begin
                kind = KIND_TAIL;
                word_bytes = tail_now;
                word_end = !mpcpdu_now;
                mode_next = MODE_GAP;
                gap_two_next = (tail_now == 4'd8);
            end

            default: begin
                if (gap_two_now)
                    gap_two_next = 1'b0;
                else
                    mode_next = MODE_IDLE;
            end
        endcase
    end
end

// Each port's state sits behind its own clock gate and loads in its own
// decision cycle only.
wire [7:0] state_load = decide_select & {8{decide}};

genvar port;
generate
    for (port = 0; port < 8; port = port + 1) begin : g_state
        wire gated_clk;

        clock_gate u_gate (
            .clk(clk),
            .enable(state_load[port] | core_reset),
            .scan_en(scan_en),
            .gated_clk(gated_clk)
        );

        reg [2:0] mode_reg;
        reg       half_reg;
        reg [3:0] index_reg;
        reg [3:0] tail_reg;
        reg       gap_two_reg;
        reg       mpcpdu_reg;
        reg       ptp_reg;
        reg       tagged_reg;

        always @(posedge gated_clk) begin
            if (core_reset) begin
                mode_reg <= MODE_IDLE;
            end else begin
                mode_reg <= mode_next;
                half_reg <= half_next;
                index_reg <= index_next;
                tail_reg <= tail_next;
                gap_two_reg <= gap_two_next;
                mpcpdu_reg <= mpcpdu_next;
                ptp_reg <= ptp_next;
                tagged_reg <= tagged_next;
            end
        end

        assign mode[port] = mode_reg;
        assign half[port] = half_reg;
        assign index[port] = index_reg;
        assign tail_bytes[port] = tail_reg;
        assign gap_two[port] = gap_two_reg;
        assign item_mpcpdu[port] = mpcpdu_reg;
        assign item_ptp[port] = ptp_reg;
        assign item_tagged[port] = tagged_reg;
    end
endgenerate

// SLOT OUTPUTS
always @(posedge clk) begin
    if (core_reset) begin
        slot_select <= 8'd0;
        slot_port <= 3'd0;
        slot_kind <= KIND_IDLE;
        slot_pop <= 1'b0;
        slot_frame_end <= 1'b0;
        slot_underrun <= 1'b0;
        slot_abort <= 1'b0;
        slot_drop <= 1'b0;
        slot_cut <= 1'b0;
    end else begin
        slot_select <= decide_select;
        slot_port <= decide_port;
        slot_kind <= kind;
        slot_pop <= word_pop;
        slot_frame_end <= word_end;
        slot_underrun <= underrun;
        slot_abort <= abort;
        slot_drop <= drop;
        slot_cut <= cut;
    end
    slot_mpcpdu <= word_mpcpdu;
    slot_index <= word_index;
    slot_half <= word_half;
    slot_bytes <= word_bytes;
    slot_last <= word_last;
    slot_ptp <= word_ptp;
    slot_tagged <= word_tagged;
end

// CHECKS
// A frame in progress never meets a header at the head of its buffer.
always @(posedge clk) begin
    if (!core_reset && decide && mode_now == MODE_FRAME)
        assert (!(decide_head_valid && decide_head_header));
end

endmodule
