// MPCP timestamps, PTP corrections, stamp contexts and stamp log entries.
module stamper #(
    parameter CONTEXTS = 2
) (
    input             clk,
    input             core_reset,
    input             scan_en,
    input      [2:0]  slot_port,
    input      [7:0]  slot_select,
    input      [2:0]  slot_kind,
    input             slot_mpcpdu,
    input      [3:0]  slot_index,
    input      [3:0]  slot_bytes,
    input             slot_last,
    input             slot_frame_end,
    input             slot_ptp,
    input             slot_tagged,
    input      [63:0] read_word,
    input      [63:0] read_correction,
    input      [63:0] build_word,
    input      [31:0] mpcp_time,
    input             tod_valid,
    input      [15:0] tod_sec,
    input      [29:0] tod_ns,
    input      [2:0]  tod_frac,
    input      [255:0] asymmetry,
    output reg [7:0]  context_free,
    output reg [7:0]  stamp_free,
    output reg [2:0]  look_port,
    output reg        look_first,
    output reg [2:0]  word_port,
    output reg [2:0]  word_kind,
    output reg        word_last,
    output reg        word_frame_end,
    output reg [63:0] word_data,
    output reg [63:0] word_aligned,        // short word with its bytes moved up to end in lane 7
    output reg [7:0]  word_count,          // one-hot byte count
    output reg        log_valid,
    output reg [63:0] log_entry,
    input             log_ready,
    output reg        ev_ptp_uncorrected
);

localparam KIND_IDLE     = 3'd0;
localparam KIND_PREAMBLE = 3'd1;
localparam KIND_DATA     = 3'd2;

localparam SLOTS = 8 * CONTEXTS;                   // contexts of all ports, port-major
localparam DEPTH = 8 * (CONTEXTS + 1);             // stamps that can wait for the log
localparam SLOT_BITS = (SLOTS > 16) ? 5 : ((SLOTS > 8) ? 4 : 3);
localparam [31:0] SECOND_NS = 32'd1000000000;

integer i;
integer j;

// Carries of a row of full adders, one place up.
function [63:0] carry_of;
    input [63:0] first;
    input [63:0] second;
    input [63:0] third;
    reg [63:0] majority;
    begin
        majority = (first & second) | (first & third) | (second & third);
        carry_of = majority << 1;
    end
endfunction

function [63:0] network_order;
    input [63:0] value;
    integer byte_index;
    begin
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
            network_order[8 * byte_index +: 8] = value[8 * (7 - byte_index) +: 8];
    end
endfunction

// CONTEXT STATE
reg  [SLOTS-1:0] busy;
reg  [SLOTS-1:0] current;                          // context of each port's frame in progress
wire [63:0]      correction [0:SLOTS-1];
wire [31:0]      added [0:SLOTS-1];
wire             uncorrected [0:SLOTS-1];
reg  [7:0]       stamp_busy;
wire [31:0]      mpcp_stamp [0:7];

// Lowest free context of the slot's port.
reg [SLOTS-1:0] claim_next;

always @* begin
    claim_next = {SLOTS{1'b0}};
    for (i = 0; i < 8; i = i + 1)
        if (slot_select[i])
            for (j = CONTEXTS - 1; j >= 0; j = j - 1)
                if (!busy[i * CONTEXTS + j])
                    claim_next = {{(SLOTS-1){1'b0}}, 1'b1} << (i * CONTEXTS + j);
end

// INPUT STAGE
reg [2:0]       in_port;
reg [7:0]       in_select;
reg [2:0]       in_kind;
reg             in_mpcpdu;
reg [3:0]       in_index;
reg             in_last;
reg             in_frame_end;
reg             in_ptp;
reg             in_tagged;
reg [SLOTS-1:0] in_claim;
reg [SLOTS-1:0] in_claim_load;                     // context that takes this frame
reg [SLOTS-1:0] in_context;
reg [7:0]       in_count;

always @(posedge clk) begin
    if (core_reset) begin
        in_kind <= KIND_IDLE;
        in_frame_end <= 1'b0;
    end else begin
        in_kind <= slot_kind;
        in_frame_end <= slot_frame_end;
    end
    in_port <= slot_port;
    in_select <= slot_select;
    in_mpcpdu <= slot_mpcpdu;
    in_index <= slot_index;
    in_last <= slot_last;
    in_ptp <= slot_ptp;
    in_tagged <= slot_tagged;
    in_claim <= claim_next;
    if (core_reset)
        in_claim_load <= {SLOTS{1'b0}};
    else
        in_claim_load <= claim_next & {SLOTS{slot_kind == KIND_PREAMBLE && !slot_mpcpdu && slot_ptp}};
    for (i = 0; i < 8; i = i + 1)
        in_count[i] <= ({28'd0, slot_bytes} == i + 1);
    for (i = 0; i < SLOTS; i = i + 1)
        in_context[i] <= current[i] && slot_select[i / CONTEXTS];
end

always @* begin
    look_port = in_port;
    look_first = (in_kind == KIND_DATA) && (in_index == 4'd1);
end

// STAMP INSERTION
wire in_preamble = (in_kind == KIND_PREAMBLE);
wire claim = in_preamble && !in_mpcpdu && in_ptp;
wire mpcpdu_start = in_preamble && in_mpcpdu;

reg [63:0] context_value;
reg [31:0] port_stamp;

always @* begin
    context_value = 64'd0;
    for (i = 0; i < SLOTS; i = i + 1)
        context_value = context_value | (correction[i] & {64{in_context[i]}});
    port_stamp = 32'd0;
    for (i = 0; i < 8; i = i + 1)
        port_stamp = port_stamp | (mpcp_stamp[i] & {32{in_select[i]}});
end

wire [63:0] correction_lanes = network_order(context_value);
wire [31:0] stamp_lanes = {port_stamp[7:0], port_stamp[15:8], port_stamp[23:16], port_stamp[31:24]};
wire [63:0] unstamped = in_mpcpdu ? build_word : read_word;
reg  [63:0] stamped;

always @* begin
    stamped = unstamped;
    if (in_kind == KIND_DATA) begin
        if (in_mpcpdu) begin
            if (in_index == 4'd3)
                stamped[31:0] = stamp_lanes[31:0];
        end else if (in_ptp) begin
            if (!in_tagged && in_index == 4'd3)
                stamped[63:48] = correction_lanes[15:0];
            if (!in_tagged && in_index == 4'd4)
                stamped[47:0] = correction_lanes[63:16];
            if (in_tagged && in_index == 4'd4)
                stamped[63:16] = correction_lanes[47:0];
            if (in_tagged && in_index == 4'd5)
                stamped[15:0] = correction_lanes[63:48];
        end
    end
end

// The check sequence takes a short last word with its bytes moved to the
// top lanes. Stamped words are always whole, so only the unstamped word
// needs moving, and a whole word leaves this one zero.
reg  [63:0] aligned;

always @* begin
    aligned = 64'd0;
    for (i = 0; i < 7; i = i + 1)
        aligned = aligned | ((unstamped << (8 * (7 - i))) & {64{in_count[i]}});
end

always @(posedge clk) begin
    if (core_reset) begin
        word_kind <= KIND_IDLE;
        word_frame_end <= 1'b0;
    end else begin
        word_kind <= in_kind;
        word_frame_end <= in_frame_end;
    end
    word_port <= in_port;
    word_last <= in_last;
    word_data <= stamped;
    word_aligned <= aligned;
    word_count <= in_count;
end

// DEPARTURE
// The preamble word reaches the output register four cycles after this
// stage, and the time is taken in that cycle.
reg             depart_valid [3:6];
reg             depart_mpcpdu [3:6];
reg [2:0]       depart_port [3:6];
reg [SLOTS-1:0] depart_context [3:6];
reg [15:0]      depart_sec [3:6];
reg [15:0]      depart_sec_next [3:6];
reg [31:0]      depart_ns [3:6];

always @(posedge clk) begin
    if (core_reset) begin
        for (i = 3; i <= 6; i = i + 1)
            depart_valid[i] <= 1'b0;
    end else begin
        depart_valid[3] <= claim || mpcpdu_start;
        for (i = 4; i <= 6; i = i + 1)
            depart_valid[i] <= depart_valid[i - 1];
    end
    depart_mpcpdu[3] <= in_mpcpdu;
    depart_port[3] <= in_port;
    depart_context[3] <= in_claim;
    depart_sec[3] <= read_word[63:48];
    depart_ns[3] <= read_word[47:16];
    depart_sec_next[4] <= depart_sec[3] + 16'd1;
    for (i = 4; i <= 6; i = i + 1) begin
        depart_mpcpdu[i] <= depart_mpcpdu[i - 1];
        depart_port[i] <= depart_port[i - 1];
        depart_context[i] <= depart_context[i - 1];
        depart_sec[i] <= depart_sec[i - 1];
        depart_ns[i] <= depart_ns[i - 1];
    end
    for (i = 5; i <= 6; i = i + 1)
        depart_sec_next[i] <= depart_sec_next[i - 1];
end

// Time in the departure cycle
reg             taken_valid;
reg             taken_mpcpdu;
reg [2:0]       taken_port;
reg [SLOTS-1:0] taken_context;
reg [15:0]      taken_sec;
reg [15:0]      taken_sec_next;
reg [31:0]      taken_ns;
reg             taken_tod_valid;
reg [15:0]      taken_tod_sec;
reg [29:0]      taken_tod_ns;
reg [2:0]       taken_tod_frac;

always @(posedge clk) begin
    if (core_reset)
        taken_valid <= 1'b0;
    else
        taken_valid <= depart_valid[6];
    taken_mpcpdu <= depart_mpcpdu[6];
    taken_port <= depart_port[6];
    taken_context <= depart_context[6];
    taken_sec <= depart_sec[6];
    taken_sec_next <= depart_sec_next[6];
    taken_ns <= depart_ns[6];
    taken_tod_valid <= tod_valid;
    taken_tod_sec <= tod_sec;
    taken_tod_ns <= tod_ns;
    taken_tod_frac <= tod_frac;
end

wire [7:0] mpcp_capture = {8{depart_valid[6] && depart_mpcpdu[6]}} & (8'd1 << depart_port[6]);

// CORRECTION
// The correction is the residence in 2^-16 ns, rounded, plus the port's
// asymmetry. The departure fraction comes in fifths of a nanosecond, and
// their scaled values are rounded constants. The sum goes through a
// carry-save stage and then a 64-bit add in 16-bit steps, one per cycle.
reg [15:0] fraction_scaled;

always @* begin
    case (taken_tod_frac)
        3'd1: fraction_scaled = 16'd13107;
        3'd2: fraction_scaled = 16'd26214;
        3'd3: fraction_scaled = 16'd39322;
        3'd4: fraction_scaled = 16'd52429;
        default: fraction_scaled = 16'd0;
    endcase
end

reg [63:0] taken_original;
reg [31:0] taken_asymmetry;

always @* begin
    taken_original = 64'd0;
    for (i = 0; i < SLOTS; i = i + 1)
        taken_original = taken_original | (correction[i] & {64{taken_context[i]}});
    taken_asymmetry = 32'd0;
    for (i = 0; i < 8; i = i + 1)
        taken_asymmetry = taken_asymmetry | (asymmetry[32 * i +: 32] & {32{taken_port == i[2:0]}});
end

wire same_second = (taken_tod_sec == taken_sec);
wire next_second = (taken_tod_sec == taken_sec_next);

reg             sum_valid;
reg             sum_mpcpdu;
reg [2:0]       sum_port;
reg [SLOTS-1:0] sum_context;
reg             sum_corrected;
reg             sum_next_second;
reg [15:0]      sum_fraction;
reg [29:0]      sum_departure_ns;
reg [31:0]      sum_ingress_ns;
reg [63:0]      sum_original;
reg [31:0]      sum_asymmetry;

always @(posedge clk) begin
    if (core_reset) begin
        sum_valid <= 1'b0;
        ev_ptp_uncorrected <= 1'b0;
    end else begin
        sum_valid <= taken_valid;
        ev_ptp_uncorrected <= taken_valid && !taken_mpcpdu && !(taken_tod_valid && (same_second || next_second));
    end
    sum_mpcpdu <= taken_mpcpdu;
    sum_port <= taken_port;
    sum_context <= taken_context;
    sum_corrected <= taken_tod_valid && (same_second || next_second);
    sum_next_second <= !same_second;
    sum_fraction <= fraction_scaled;
    sum_departure_ns <= taken_tod_ns;
    sum_ingress_ns <= taken_ns;
    sum_original <= taken_original;
    sum_asymmetry <= taken_asymmetry;
end

// Operands: asymmetry, departure ns, minus ingress ns with the fraction in
// its free low bits, and the second with the +1 of the negation.
wire [63:0] operand_asymmetry = {{32{sum_asymmetry[31]}}, sum_asymmetry};
wire [63:0] operand_departure = {18'd0, sum_departure_ns, 16'd0};
wire [63:0] operand_ingress = {16'hFFFF, ~sum_ingress_ns, sum_fraction};
wire [63:0] operand_second = {16'd0, (sum_next_second ? SECOND_NS : 32'd0) + 32'd1, 16'd0};

wire [63:0] partial_sum = operand_asymmetry ^ operand_departure ^ operand_ingress;
wire [63:0] partial_carry = carry_of(operand_asymmetry, operand_departure, operand_ingress);
wire [63:0] added_sum = partial_sum ^ partial_carry ^ operand_second;
wire [63:0] added_carry = carry_of(partial_sum, partial_carry, operand_second);
wire [63:0] total_sum = added_sum ^ added_carry ^ sum_original;
wire [63:0] total_carry = carry_of(added_sum, added_carry, sum_original);

// Pipelined add, 16 bits a cycle, with the upper bits moving along.
reg             add_valid [9:12];
reg             add_mpcpdu [9:12];
reg [2:0]       add_port [9:12];
reg [SLOTS-1:0] add_context [9:12];
reg             add_corrected [9:12];

reg [63:0] step9_total_sum;
reg [63:0] step9_total_carry;
reg [31:0] step9_added_sum;
reg [31:0] step9_added_carry;

reg [15:0] step10_total;
reg        step10_total_cy;
reg [63:16] step10_total_sum;
reg [63:16] step10_total_carry;
reg [15:0] step10_added;
reg        step10_added_cy;
reg [31:16] step10_added_sum;
reg [31:16] step10_added_carry;

reg [31:0] step11_total;
reg        step11_total_cy;
reg [63:32] step11_total_sum;
reg [63:32] step11_total_carry;
reg [31:0] step11_added;

reg [47:0] step12_total;
reg        step12_total_cy;
reg [63:48] step12_total_sum;
reg [63:48] step12_total_carry;
reg [31:0] step12_added;

wire [16:0] total_step_0 = {1'b0, step9_total_sum[15:0]} + {1'b0, step9_total_carry[15:0]};
wire [16:0] added_step_0 = {1'b0, step9_added_sum[15:0]} + {1'b0, step9_added_carry[15:0]};
wire [16:0] total_step_1 = {1'b0, step10_total_sum[31:16]} + {1'b0, step10_total_carry[31:16]} + {16'd0, step10_total_cy};
wire [15:0] added_step_1 = step10_added_sum[31:16] + step10_added_carry[31:16] + {15'd0, step10_added_cy};
wire [16:0] total_step_2 = {1'b0, step11_total_sum[47:32]} + {1'b0, step11_total_carry[47:32]} + {16'd0, step11_total_cy};
wire [15:0] total_step_3 = step12_total_sum[63:48] + step12_total_carry[63:48] + {15'd0, step12_total_cy};
wire [63:0] total_result = {total_step_3, step12_total};

always @(posedge clk) begin
    if (core_reset) begin
        for (i = 9; i <= 12; i = i + 1)
            add_valid[i] <= 1'b0;
    end else begin
        add_valid[9] <= sum_valid;
        for (i = 10; i <= 12; i = i + 1)
            add_valid[i] <= add_valid[i - 1];
    end
    add_mpcpdu[9] <= sum_mpcpdu;
    add_port[9] <= sum_port;
    add_context[9] <= sum_context;
    add_corrected[9] <= sum_corrected;
    for (i = 10; i <= 12; i = i + 1) begin
        add_mpcpdu[i] <= add_mpcpdu[i - 1];
        add_port[i] <= add_port[i - 1];
        add_context[i] <= add_context[i - 1];
        add_corrected[i] <= add_corrected[i - 1];
    end

    step9_total_sum <= total_sum;
    step9_total_carry <= total_carry;
    step9_added_sum <= added_sum[31:0];
    step9_added_carry <= added_carry[31:0];

    step10_total <= total_step_0[15:0];
    step10_total_cy <= total_step_0[16];
    step10_total_sum <= step9_total_sum[63:16];
    step10_total_carry <= step9_total_carry[63:16];
    step10_added <= added_step_0[15:0];
    step10_added_cy <= added_step_0[16];
    step10_added_sum <= step9_added_sum[31:16];
    step10_added_carry <= step9_added_carry[31:16];

    step11_total <= {total_step_1[15:0], step10_total};
    step11_total_cy <= total_step_1[16];
    step11_total_sum <= step10_total_sum[63:32];
    step11_total_carry <= step10_total_carry[63:32];
    step11_added <= {added_step_1, step10_added};

    step12_total <= {total_step_2[15:0], step11_total};
    step12_total_cy <= total_step_2[16];
    step12_total_sum <= step11_total_sum[63:48];
    step12_total_carry <= step11_total_carry[63:48];
    step12_added <= step11_added;
end

// Result register, so that the contexts load from flops.
reg             result_valid;
reg             result_mpcpdu;
reg [2:0]       result_port;
reg [SLOTS-1:0] result_context;
reg             result_good;
reg [63:0]      result_total;
reg [31:0]      result_added;

always @(posedge clk) begin
    if (core_reset)
        result_valid <= 1'b0;
    else
        result_valid <= add_valid[12];
    result_mpcpdu <= add_mpcpdu[12];
    result_port <= add_port[12];
    result_context <= add_context[12];
    result_good <= add_corrected[12];
    result_total <= total_result;
    result_added <= step12_added;
end

wire result_ptp = result_valid && !result_mpcpdu;
wire result_corrected = result_ptp && result_good;

// CONTEXTS
// The stores load without regard to the core reset. A load in a reset's
// first cycle is harmless, since every context is free after it.
wire [SLOTS-1:0] claim_load = in_claim_load;
wire [SLOTS-1:0] result_load = result_context & {SLOTS{result_ptp}};

genvar slot;
generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_context
        wire       gated_clk;
        reg [63:0] correction_reg;
        reg [31:0] added_reg;
        reg        uncorrected_reg;

        // The claim writes the frame's own correctionField, and the result
        // of a corrected frame replaces it; an uncorrected one keeps it.
        clock_gate u_gate (
            .clk(clk),
            .enable(claim_load[slot] || result_load[slot]),
            .scan_en(scan_en),
            .gated_clk(gated_clk)
        );

        always @(posedge gated_clk) begin
            if (claim_load[slot]) begin
                correction_reg <= read_correction;
            end else begin
                if (result_corrected)
                    correction_reg <= result_total;
                added_reg <= result_corrected ? result_added : 32'd0;
                uncorrected_reg <= !result_corrected;
            end
        end

        assign correction[slot] = correction_reg;
        assign added[slot] = added_reg;
        assign uncorrected[slot] = uncorrected_reg;
    end

    for (slot = 0; slot < 8; slot = slot + 1) begin : g_mpcp
        wire       gated_clk;
        reg [31:0] stamp_reg;

        clock_gate u_gate (
            .clk(clk),
            .enable(mpcp_capture[slot]),
            .scan_en(scan_en),
            .gated_clk(gated_clk)
        );

        always @(posedge gated_clk)
            stamp_reg <= mpcp_time;

        assign mpcp_stamp[slot] = stamp_reg;
    end
endgenerate

// LOG ORDER
// Stamps join one queue in departure order, each naming its port and
// context, so a port's entries reach the log in departure order. The
// contexts and MPCPDU stamps bound the queue, so it never fills, and equal
// pointers mean empty.
localparam POINTER = (DEPTH > 16) ? 5 : 4;
localparam ENTRY = 4 + SLOT_BITS;
localparam [POINTER-1:0] QUEUE_LAST = DEPTH[POINTER-1:0] - 1'b1;

reg [ENTRY-1:0]   queue_entry [0:DEPTH-1];     // {mpcpdu, context slot, port}
reg [POINTER-1:0] queue_write;
reg [POINTER-1:0] queue_read;

reg [SLOT_BITS-1:0] result_slot;

always @* begin
    result_slot = {SLOT_BITS{1'b0}};
    for (i = 0; i < SLOTS; i = i + 1)
        if (result_context[i])
            result_slot = i[SLOT_BITS-1:0];
end

reg  next_valid;
wire next_move;
wire [POINTER-1:0] queue_write_next = (queue_write == QUEUE_LAST) ? {POINTER{1'b0}} : queue_write + 1'b1;
wire               queue_push = result_valid;
wire [ENTRY-1:0]   queue_head = queue_entry[queue_read];
wire [2:0]         head_port = queue_head[2:0];
wire [SLOT_BITS-1:0] head_slot = queue_head[SLOT_BITS+2:3];
wire               head_mpcpdu = queue_head[ENTRY-1];
wire               queue_pop = (queue_read != queue_write) && (!next_valid || next_move);

always @(posedge clk) begin
    if (core_reset) begin
        queue_write <= {POINTER{1'b0}};
        queue_read <= {POINTER{1'b0}};
    end else begin
        if (queue_push) begin
            queue_entry[queue_write] <= {result_mpcpdu, result_slot, result_port};
            queue_write <= queue_write_next;
        end
        if (queue_pop)
            queue_read <= (queue_read == QUEUE_LAST) ? {POINTER{1'b0}} : queue_read + 1'b1;
    end
end

// LOG ENTRY
// The queue head moves into a register first, and the entry is formed from
// that register, so the sequence count sees a plain port number.
reg [15:0]          sequence_number [0:7];
reg [2:0]           next_port;
reg [7:0]           next_select;
reg                 next_mpcpdu;
reg [SLOT_BITS-1:0] next_slot;
reg [2:0]           log_port;
reg                 log_mpcpdu;
reg [SLOT_BITS-1:0] log_slot;

assign next_move = next_valid && (!log_valid || log_ready);
wire [31:0] next_value = next_mpcpdu ? mpcp_stamp[next_port] : added[next_slot];
wire        next_uncorrected = !next_mpcpdu && uncorrected[next_slot];

always @(posedge clk) begin
    if (core_reset) begin
        next_valid <= 1'b0;
        log_valid <= 1'b0;
        for (i = 0; i < 8; i = i + 1)
            sequence_number[i] <= 16'd0;
    end else begin
        if (queue_pop)
            next_valid <= 1'b1;
        else if (next_move)
            next_valid <= 1'b0;
        for (i = 0; i < 8; i = i + 1)
            if (next_move && next_select[i])
                sequence_number[i] <= sequence_number[i] + 16'd1;
        if (next_move) begin
            log_valid <= 1'b1;
        end else if (log_ready) begin
            log_valid <= 1'b0;
        end
    end
    if (queue_pop) begin
        next_select <= 8'd1 << head_port;
        next_port <= head_port;
        next_mpcpdu <= head_mpcpdu;
        next_slot <= head_slot;
    end
    if (next_move) begin
        log_entry <= {next_value, sequence_number[next_port], 11'd0, next_uncorrected, !next_mpcpdu, next_port};
        log_port <= next_port;
        log_mpcpdu <= next_mpcpdu;
        log_slot <= next_slot;
    end
end

// CONTEXT AND STAMP RELEASE
wire             released = log_valid && log_ready;
wire [SLOTS-1:0] release_context = {{(SLOTS-1){1'b0}}, released && !log_mpcpdu} << log_slot;
wire [7:0]       release_stamp = {7'd0, released && log_mpcpdu} << log_port;

always @(posedge clk) begin
    if (core_reset) begin
        busy <= {SLOTS{1'b0}};
        current <= {SLOTS{1'b0}};
        stamp_busy <= 8'd0;
        context_free <= 8'd0;
        stamp_free <= 8'd0;
    end else begin
        busy <= (busy | claim_load) & ~release_context;
        for (i = 0; i < 8; i = i + 1) begin
            if (claim && in_select[i])
                for (j = 0; j < CONTEXTS; j = j + 1)
                    current[i * CONTEXTS + j] <= in_claim[i * CONTEXTS + j];
            if (mpcpdu_start && in_select[i])
                stamp_busy[i] <= 1'b1;
            else if (release_stamp[i])
                stamp_busy[i] <= 1'b0;
            context_free[i] <= !(&busy[i * CONTEXTS +: CONTEXTS]);
            stamp_free[i] <= !stamp_busy[i];
        end
    end
end

// CHECKS
always @(posedge clk) begin
    if (!core_reset) begin
        assert (!claim || (in_claim != {SLOTS{1'b0}}));
        assert (!queue_push || queue_write_next != queue_read || queue_pop);
    end
end

endmodule
