// Read side of the port queues with prefetch buffers, frame parsing and the start rule.
module queue_reader (
    input              clk,
    input              core_reset,
    input              core_joint_reset,
    input              scan_en,
    output reg [3:0]   pair_rd_en,
    output reg [27:0]  pair_rd_addr,        // pair k at [7k+6:7k]
    input      [511:0] pair_rd_data,        // pair k at [128k+127:128k]
    output     [55:0]  rd_ptr,              // port p at [7p+6:7p]
    input      [55:0]  wr_ptr,
    input      [7:0]   rec_valid,
    input      [95:0]  rec_data,            // port p at [12p+11:12p]
    output reg [7:0]   rec_pop,
    input      [7:0]   slot_select,
    input      [2:0]   slot_kind,
    input              slot_mpcpdu,
    input              slot_half,
    input              slot_pop,
    input              slot_tagged,
    input              slot_underrun,
    input              slot_abort,
    input              slot_drop,
    input              slot_cut,
    input              frame_done,          // a frame's last word is in the output register
    input      [2:0]   frame_done_port,
    output reg [7:0]   head_valid,
    output reg [7:0]   head_header,
    output reg [7:0]   head_last,
    output reg [7:0]   head_aborted,
    output reg [31:0]  head_bytes,
    output reg [7:0]   frame_ready,
    output reg [7:0]   frame_ptp,
    output reg [7:0]   frame_tagged,
    output reg [7:0]   frame_drop,
    output reg [63:0]  read_word,
    output reg [63:0]  read_correction,
    output reg         ev_underrun,
    output reg         ev_drop
);

localparam KIND_PREAMBLE = 3'd1;
localparam KIND_DATA     = 3'd2;

integer i;

// Bytes of a field in line order, first byte most significant.
function [63:0] network_order;
    input [63:0] lanes;
    integer byte_index;
    begin
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
            network_order[8 * (7 - byte_index) +: 8] = lanes[8 * byte_index +: 8];
    end
endfunction

wire read_start = (slot_kind == KIND_PREAMBLE) && !slot_mpcpdu;
wire read_data = (slot_kind == KIND_DATA) && !slot_mpcpdu;

wire [7:0]  fetch;
wire [6:0]  fetch_pointer [0:7];
wire [7:0]  record_taken;
wire [7:0]  doomed_counted;
wire [63:0] port_word [0:7];
wire [63:0] port_untagged [0:7];
wire [63:0] port_tagged [0:7];

genvar port;
genvar slot;
generate
    for (port = 0; port < 8; port = port + 1) begin : g_port
        integer k;
        wire [6:0]  write_pointer = wr_ptr[7 * port +: 7];
        wire [11:0] record = rec_data[12 * port +: 12];
        wire        active = slot_select[port] && !core_reset;

        // KEPT STATE
        // Read pointer, in-frame state and the count of taken frames survive
        // a core-only reset. The frames they describe are dropped after it.
        reg [6:0] read_pointer;
        reg       fetch_in_frame;
        reg [2:0] taken;
        reg       header_counted;          // header taken in the cycle before
        reg       fetch_skip;
        reg [2:0] doomed;

        // BUFFER STATE
        reg [3:0] head;                    // one-hot
        reg [3:0] tail;                    // one-hot, next entry to fill
        reg [2:0] count;
        reg       empty;
        reg       full;
        reg       dropping;
        reg       head_open;               // fetched header not yet started or dropped
        reg [6:0] header_pointer;
        reg       record_seen;
        reg       record_aborted;
        reg [3:0] tag_header;
        reg [3:0] tag_last;
        reg [3:0] tag_aborted;
        reg [3:0] tag_bytes [0:3];
        reg [3:0] write_first;             // entry whose data arrives in two cycles
        reg [3:0] write_second;
        wire [127:0] entry [0:3];

        wire [3:0] head_second = {head[2:0], head[3]};
        wire [3:0] head_third = {head[1:0], head[3:2]};
        wire [3:0] head_fourth = {head[0], head[3:1]};
        wire       head_is_last = |(head & tag_last);
        wire       head_is_header = |(head & tag_header);

        // SEND SIDE
        wire send_pop = active && ((read_data && slot_pop) || read_start || slot_abort || slot_drop);
        wire drop_pop = active && dropping && !empty;
        wire pop = send_pop || drop_pop;
        wire leaving = active && (read_start || slot_drop);
        wire [2:0] count_after_pop = count - {2'd0, pop};

        // FETCH SIDE
        // Both compares are taken a cycle early. The read pointer moves only
        // in the port's own cycle, and a write pointer or record one cycle
        // old only delays a fetch.
        reg available;
        reg record_match;

        always @(posedge clk) begin
            available <= read_pointer != write_pointer;
            record_match <= rec_valid[port] && (record[6:0] == read_pointer);
        end

        wire next_header = !fetch_in_frame;
        wire held = next_header && head_open && !leaving;
        wire skip = active && fetch_skip && available;
        wire take = active && !fetch_skip && available && (!full || pop) && !held;
        wire advance = skip || take;
        wire header_taken = take && next_header;

        assign fetch[port] = take;
        assign fetch_pointer[port] = read_pointer;
        assign record_taken[port] = advance && record_match;
        assign rd_ptr[7 * port +: 7] = read_pointer;

        wire done_here = frame_done && (frame_done_port == port);
        wire count_doomed = active && (doomed != 3'd0) && !slot_drop && !slot_abort;
        assign doomed_counted[port] = count_doomed;

        // A taken header counts one cycle late, also in a reset's first
        // cycle, and a reset lasts long enough for the count to settle.
        always @(posedge clk) begin
            if (core_joint_reset) begin
                read_pointer <= 7'd0;
                fetch_in_frame <= 1'b0;
                taken <= 3'd0;
                header_counted <= 1'b0;
            end else begin
                header_counted <= header_taken && !core_reset;
                if (!core_reset && advance) begin
                    read_pointer <= read_pointer + 7'd1;
                    fetch_in_frame <= !record_match;
                end
                taken <= taken + {2'd0, header_counted}
                       - {2'd0, done_here && !core_reset}
                       - {2'd0, active && slot_drop}
                       - {2'd0, count_doomed};
            end
        end

        always @(posedge clk) begin
            if (core_joint_reset) begin
                fetch_skip <= 1'b0;
                doomed <= 3'd0;
            end else if (core_reset) begin
                fetch_skip <= fetch_in_frame;
                doomed <= taken;
            end else begin
                if (skip && record_match)
                    fetch_skip <= 1'b0;
                if (count_doomed)
                    doomed <= doomed - 3'd1;
            end
        end

        always @(posedge clk) begin
            if (core_reset) begin
                head <= 4'b0001;
                tail <= 4'b0001;
                count <= 3'd0;
                empty <= 1'b1;
                full <= 1'b0;
                dropping <= 1'b0;
                head_open <= 1'b0;
                record_seen <= 1'b0;
                write_first <= 4'd0;
                write_second <= 4'd0;
            end else begin
                if (pop)
                    head <= head_second;
                if (take)
                    tail <= {tail[2:0], tail[3]};
                count <= count_after_pop + {2'd0, take};
                empty <= (count_after_pop == 3'd0) && !take;
                full <= ((count_after_pop == 3'd3) && take) || (count_after_pop == 3'd4);

                if (header_taken) begin
                    head_open <= 1'b1;
                    header_pointer <= read_pointer;
                    record_seen <= record_match;
                    record_aborted <= record[11];
                end else begin
                    if (leaving)
                        head_open <= 1'b0;
                    if (take && record_match && head_open) begin
                        record_seen <= 1'b1;
                        record_aborted <= record[11];
                    end
                end

                if (active && (slot_underrun || slot_cut))
                    dropping <= 1'b1;
                else if (active && slot_drop)
                    dropping <= !head_is_last;
                else if (drop_pop && head_is_last)
                    dropping <= 1'b0;

                write_first <= tail & {4{take}};
                write_second <= write_first;
            end
        end

        // ENTRY TAGS
        always @(posedge clk) begin
            for (k = 0; k < 4; k = k + 1)
                if (take && tail[k]) begin
                    tag_header[k] <= next_header;
                    tag_last[k] <= record_match;
                    tag_aborted[k] <= record[11];
                    tag_bytes[k] <= record[10:7];
                end
        end

        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire gated_clk;
            reg [127:0] data_reg;

            // Entry data loads straight from the queue macro's read port.
            clock_gate u_gate (
                .clk(clk),
                .enable(write_second[slot]),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk)
                data_reg <= pair_rd_data[128 * (port / 2) +: 128];

            assign entry[slot] = data_reg;
        end

        // STATUS
        reg [127:0] head_entry_data;
        reg [127:0] first_data;
        reg [127:0] second_data;
        reg [127:0] third_data;
        reg [3:0]   head_bytes_now;

        always @* begin
            head_entry_data = 128'd0;
            first_data = 128'd0;
            second_data = 128'd0;
            third_data = 128'd0;
            head_bytes_now = 4'd0;
            for (k = 0; k < 4; k = k + 1) begin
                head_entry_data = head_entry_data | (entry[k] & {128{head[k]}});
                first_data = first_data | (entry[k] & {128{head_second[k]}});
                second_data = second_data | (entry[k] & {128{head_third[k]}});
                third_data = third_data | (entry[k] & {128{head_fourth[k]}});
                head_bytes_now = head_bytes_now | (tag_bytes[k] & {4{head[k]}});
            end
        end

        wire [15:0] first_type = {first_data[103:96], first_data[111:104]};
        wire [15:0] second_type = {second_data[7:0], second_data[15:8]};
        wire        untagged_event = (first_type == 16'h88F7) && !first_data[115];
        wire        tagged_event = (first_type == 16'h8100) && (second_type == 16'h88F7) && !second_data[19];
        wire        record_known = record_seen || (fetch_in_frame && rec_valid[port]);
        wire        aborted_known = record_seen ? record_aborted : record[11];
        wire [6:0]  queued = write_pointer - header_pointer;
        wire        queued_enough = queued[6] || (queued[5] && queued[4:0] != 5'd0);
        wire        at_header = !empty && head_is_header && !dropping;

        always @(posedge clk) begin
            head_valid[port] <= !empty;
            head_header[port] <= head_is_header;
            head_last[port] <= head_is_last;
            head_aborted[port] <= |(head & tag_aborted);
            head_bytes[4 * port +: 4] <= head_bytes_now;
            frame_ready[port] <= at_header && full
                               && (record_known ? !aborted_known : queued_enough);
            frame_drop[port] <= at_header && record_known && aborted_known;
            frame_ptp[port] <= untagged_event || tagged_event;
            frame_tagged[port] <= tagged_event;
        end

        // CHECKS
        always @(posedge clk) begin
            if (!core_reset) begin
                assert (!(pop && empty));
                assert (!(take && full && !pop));
            end
        end

        // WORD SELECTION
        assign port_word[port] = {64{slot_select[port]}}
                               & (slot_half ? head_entry_data[127:64] : head_entry_data[63:0]);
        assign port_untagged[port] = {64{slot_select[port]}} & second_data[111:48];
        assign port_tagged[port] = {64{slot_select[port]}} & {third_data[15:0], second_data[127:80]};
    end
endgenerate

// QUEUE READS
always @(posedge clk) begin
    if (core_reset) begin
        pair_rd_en <= 4'd0;
        rec_pop <= 8'd0;
    end else begin
        for (i = 0; i < 4; i = i + 1)
            pair_rd_en[i] <= fetch[2 * i] || fetch[2 * i + 1];
        rec_pop <= record_taken;
    end
    for (i = 0; i < 4; i = i + 1)
        pair_rd_addr[7 * i +: 7] <= fetch[2 * i + 1] ? {1'b1, fetch_pointer[2 * i + 1][5:0]}
                                                     : {1'b0, fetch_pointer[2 * i][5:0]};
end

// SELECTED WORD
reg [63:0] word_any;
reg [63:0] untagged_any;
reg [63:0] tagged_any;

always @* begin
    word_any = 64'd0;
    untagged_any = 64'd0;
    tagged_any = 64'd0;
    for (i = 0; i < 8; i = i + 1) begin
        word_any = word_any | port_word[i];
        untagged_any = untagged_any | port_untagged[i];
        tagged_any = tagged_any | port_tagged[i];
    end
end

always @(posedge clk) begin
    read_word <= word_any;
    read_correction <= network_order(slot_tagged ? tagged_any : untagged_any);
end

// EVENTS
always @(posedge clk) begin
    if (core_reset) begin
        ev_underrun <= 1'b0;
        ev_drop <= 1'b0;
    end else begin
        ev_underrun <= slot_underrun;
        ev_drop <= slot_drop || slot_abort || (doomed_counted != 8'd0);
    end
end

endmodule
