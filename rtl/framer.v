// Line coding of each slot with the preamble check byte and the frame check sequence.
module framer (
    input             clk,
    input             core_reset,
    input             scan_en,
    input      [2:0]  look_port,           // port of the word one stage ahead
    input             look_first,          // that word is the first data word of its frame
    input      [2:0]  word_port,
    input      [2:0]  word_kind,
    input             word_last,
    input             word_frame_end,
    input      [63:0] word_data,
    input      [63:0] word_aligned,        // short word with its bytes moved up to end in lane 7
    input      [7:0]  word_count,          // one-hot byte count, bit k-1 for k bytes
    output     [71:0] line_word,
    output reg        frame_done,
    output reg [2:0]  frame_done_port
);

localparam KIND_PREAMBLE = 3'd1;
localparam KIND_DATA     = 3'd2;
localparam KIND_TAIL     = 3'd3;
localparam KIND_ERROR    = 3'd4;

localparam [7:0] CHAR_IDLE      = 8'h07;
localparam [7:0] CHAR_START     = 8'hFB;
localparam [7:0] CHAR_TERMINATE = 8'hFD;
localparam [7:0] CHAR_ERROR     = 8'hFE;

integer i;

// CRC FUNCTIONS
// The frame check register is kept uninverted and reflected, one bit per
// step, so a byte enters least significant bit first.
function [31:0] crc_bytes;
    input [31:0] state;
    input [63:0] data;
    input integer count;
    integer byte_index;
    integer bit_index;
    reg [31:0] value;
    begin
        value = state;
        for (byte_index = 0; byte_index < count; byte_index = byte_index + 1)
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = (value >> 1) ^ ({32{value[0] ^ data[8 * byte_index + bit_index]}} & 32'hEDB88320);
        crc_bytes = value;
    end
endfunction

function [7:0] preamble_check;
    input [15:0] llid;
    reg [39:0] covered;
    reg [7:0] value;
    reg feedback;
    integer bit_index;
    begin
        covered = {llid[7:0], llid[15:8], 8'h55, 8'h55, 8'hD5};
        value = 8'd0;
        for (bit_index = 0; bit_index < 40; bit_index = bit_index + 1) begin
            feedback = value[7] ^ covered[bit_index];
            value = {value[6:0], 1'b0} ^ {5'd0, feedback, feedback, feedback};
        end
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            preamble_check[bit_index] = value[7 - bit_index];
    end
endfunction

// STATE READ
// The port's check register is read one stage early, so the next stage
// starts from a plain register.
reg  [31:0] crc_state_read;
wire [31:0] crc_state [0:7];
reg  [31:0] crc_state_look;

always @* begin
    crc_state_look = 32'd0;
    for (i = 0; i < 8; i = i + 1)
        crc_state_look = crc_state_look | (crc_state[i] & {32{look_port == i[2:0]}});
end

always @(posedge clk)
    crc_state_read <= look_first ? 32'hFFFFFFFF : crc_state_look;

// STAGE ONE
// The register part is advanced over the word's byte count, and the data
// part is taken from a zero start with the bytes moved to the end of the
// word, where leading zero bytes do not change it. Each output bit is a flat
// parity of a constant mask, so every tree is balanced.
function [31:0] advance_mask;
    input integer count;
    input [4:0] out_bit;
    integer in_bit;
    reg [31:0] moved;
    begin
        for (in_bit = 0; in_bit < 32; in_bit = in_bit + 1) begin
            moved = crc_bytes(32'd1 << in_bit, 64'd0, count);
            advance_mask[in_bit] = moved[out_bit];
        end
    end
endfunction

function [63:0] data_mask;
    input [4:0] out_bit;
    integer in_bit;
    reg [31:0] moved;
    begin
        for (in_bit = 0; in_bit < 64; in_bit = in_bit + 1) begin
            moved = crc_bytes(32'd0, 64'd1 << in_bit, 8);
            data_mask[in_bit] = moved[out_bit];
        end
    end
endfunction

wire [31:0] advanced [0:7];
wire [31:0] data_part_next;
reg  [31:0] state_part;

genvar count;
genvar out_bit;
generate
    for (count = 1; count <= 8; count = count + 1) begin : g_advance
        for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_bit
            localparam [31:0] MASK = advance_mask(count, out_bit);
            assign advanced[count - 1][out_bit] = ^(crc_state_read & MASK);
        end
    end

    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_data
        localparam [63:0] MASK = data_mask(out_bit);
        assign data_part_next[out_bit] = ^(((word_data & {64{word_count[7]}}) | word_aligned) & MASK);
    end
endgenerate

always @* begin
    state_part = 32'd0;
    for (i = 0; i < 8; i = i + 1)
        state_part = state_part | (advanced[i] & {32{word_count[i]}});
end

// Lane plan of the coding stage, made one stage ahead. Each lane takes a
// byte of the word, a byte of the check sequence or a fixed character,
// chosen from the one-hot byte count k (bit k-1).
reg [7:0]  lane_word;
reg [31:0] lane_fcs;                   // lane i takes check byte j at bit 4i+j
reg [7:0]  lane_terminate;
reg [7:0]  lane_idle;
reg [63:0] lane_fixed;
reg [7:0]  lane_control;
reg        count_at_least;
reg        count_below;
integer    j;
integer    m;

always @* begin
    lane_word = 8'd0;
    lane_fcs = 32'd0;
    lane_terminate = 8'd0;
    lane_idle = 8'd0;
    lane_fixed = 64'd0;
    count_at_least = 1'b0;
    count_below = 1'b0;
    if (word_kind == KIND_PREAMBLE) begin
        lane_word = 8'hFF;
    end else if (word_kind == KIND_DATA) begin
        for (i = 0; i < 8; i = i + 1) begin
            count_at_least = 1'b0;
            for (m = i; m < 8; m = m + 1)
                count_at_least = count_at_least | word_count[m];
            count_below = 1'b0;
            for (m = 0; m < i - 5; m = m + 1)
                count_below = count_below | word_count[m];
            lane_word[i] = !word_last || count_at_least;
            for (j = 0; j < 4; j = j + 1)
                if (i - j >= 1)
                    lane_fcs[4 * i + j] = word_last && word_count[i - j - 1];
            if (i >= 5)
                lane_terminate[i] = word_last && word_count[i - 5];
            lane_idle[i] = word_last && count_below;
        end
    end else if (word_kind == KIND_TAIL) begin
        for (i = 0; i < 8; i = i + 1) begin
            count_below = 1'b0;
            for (m = 0; m < i + 3 && m < 8; m = m + 1)
                count_below = count_below | word_count[m];
            for (j = i; j < 4; j = j + 1)
                lane_fcs[4 * i + j] = word_count[i + 7 - j];
            if (i <= 4)
                lane_terminate[i] = word_count[i + 3];
            lane_idle[i] = count_below;
        end
    end else if (word_kind != KIND_ERROR) begin
        lane_idle = 8'hFF;
    end
    for (i = 0; i < 8; i = i + 1)
        lane_fixed[8 * i +: 8] = (CHAR_TERMINATE & {8{lane_terminate[i]}}) | (CHAR_IDLE & {8{lane_idle[i]}})
                               | (CHAR_ERROR & {8{word_kind == KIND_ERROR}});
    lane_control = lane_terminate | lane_idle | {8{word_kind == KIND_ERROR}} | {7'd0, word_kind == KIND_PREAMBLE};
end

reg [31:0] second_state_part;
reg [31:0] second_data_part;
reg [31:0] second_stored_fcs;
reg [7:0]  second_check;
reg [63:0] second_data;
reg [2:0]  second_port;
reg        second_preamble;
reg        second_is_data;
reg        second_tail;
reg [7:0]  second_word;
reg [31:0] second_select_fcs;
reg [63:0] second_fixed;
reg [7:0]  second_control;
reg        second_frame_end;

always @(posedge clk) begin
    if (core_reset) begin
        second_preamble <= 1'b0;
        second_is_data <= 1'b0;
        second_tail <= 1'b0;
        second_word <= 8'd0;
        second_select_fcs <= 32'd0;
        second_fixed <= {8{CHAR_IDLE}};
        second_control <= 8'hFF;
        second_frame_end <= 1'b0;
    end else begin
        second_preamble <= (word_kind == KIND_PREAMBLE);
        second_is_data <= (word_kind == KIND_DATA);
        second_tail <= (word_kind == KIND_TAIL);
        second_word <= lane_word;
        second_select_fcs <= lane_fcs;
        second_fixed <= lane_fixed;
        second_control <= lane_control;
        second_frame_end <= word_frame_end;
    end
    second_state_part <= state_part;
    second_data_part <= data_part_next;
    second_stored_fcs <= ~crc_state_read;
    second_check <= preamble_check(word_data[15:0]);
    second_data <= word_data;
    second_port <= word_port;
end

// STAGE TWO
wire [31:0] crc_next = second_state_part ^ second_data_part;

genvar port;
generate
    for (port = 0; port < 8; port = port + 1) begin : g_crc
        wire gated_clk;
        reg [31:0] state_reg;

        clock_gate u_gate (
            .clk(clk),
            .enable(second_is_data && second_port == port),
            .scan_en(scan_en),
            .gated_clk(gated_clk)
        );

        always @(posedge gated_clk)
            state_reg <= crc_next;

        assign crc_state[port] = state_reg;
    end
endgenerate

reg [63:0] third_data;
reg [31:0] third_fcs;
reg [7:0]  third_word;
reg [31:0] third_select_fcs;
reg [63:0] third_fixed;
reg [7:0]  third_control;
reg        third_frame_end;
reg [2:0]  third_port;

always @(posedge clk) begin
    if (core_reset) begin
        third_word <= 8'd0;
        third_select_fcs <= 32'd0;
        third_fixed <= {8{CHAR_IDLE}};
        third_control <= 8'hFF;
        third_frame_end <= 1'b0;
    end else begin
        third_word <= second_word;
        third_select_fcs <= second_select_fcs;
        third_fixed <= second_fixed;
        third_control <= second_control;
        third_frame_end <= second_frame_end;
    end
    third_data <= second_preamble ? {second_check, second_data[7:0], second_data[15:8], 8'h55, 8'h55, 8'hD5, 8'h55, CHAR_START}
                                  : second_data;
    third_fcs <= second_tail ? second_stored_fcs : ~crc_next;
    third_port <= second_port;
end

// STAGE THREE
// Coding into the east output register, a plain selection per lane.
reg [63:0] line_data;

always @* begin
    for (i = 0; i < 8; i = i + 1)
        line_data[8 * i +: 8] = (third_data[8 * i +: 8] & {8{third_word[i]}})
                              | (third_fcs[7:0] & {8{third_select_fcs[4 * i]}})
                              | (third_fcs[15:8] & {8{third_select_fcs[4 * i + 1]}})
                              | (third_fcs[23:16] & {8{third_select_fcs[4 * i + 2]}})
                              | (third_fcs[31:24] & {8{third_select_fcs[4 * i + 3]}})
                              | third_fixed[8 * i +: 8];
end

assign line_word = {third_control, line_data};

always @(posedge clk) begin
    if (core_reset)
        frame_done <= 1'b0;
    else
        frame_done <= third_frame_end;
    frame_done_port <= third_port;
end

endmodule
