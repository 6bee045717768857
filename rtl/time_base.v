// MPCP time and the core-side copy of the time of day.
module time_base (
    input         clk_tod,
    input         tod_reset,
    input  [79:0] tod_time,
    input         tod_pps,
    input         clk_core,
    input         core_reset,
    input         mpcp_load,
    input  [31:0] mpcp_load_value,
    output [31:0] mpcp_time,
    output        tod_valid,
    output [15:0] tod_sec,
    output [29:0] tod_ns,
    output [2:0]  tod_frac,
    output        pps_event,
    input         scan_en
);

localparam [29:0] LAST_NS       = 30'd999999999;
localparam [29:0] NS_PER_SECOND = 30'd1000000000;
localparam [29:0] OFFSET_NS     = 30'd10;

reg ack;                                // core side, back to the sample side

// MPCP TIME
// The count steps once every 20 cycles, so its increment is taken from
// registers filled in the cycles between, in two halves of 16 bits.
reg [31:0] mpcp_count;
reg [4:0]  prescale;
reg [16:0] mpcp_low_plus;               // low half plus one, with its carry
reg [15:0] mpcp_high_plus;

always @(posedge clk_core) begin
    mpcp_low_plus  <= {1'b0, mpcp_count[15:0]} + 17'd1;
    mpcp_high_plus <= mpcp_count[31:16] + 16'd1;
end

always @(posedge clk_core) begin
    if (core_reset) begin
        mpcp_count <= 32'd0;
        prescale   <= 5'd0;
    end else if (mpcp_load) begin
        mpcp_count <= mpcp_load_value;
        prescale   <= 5'd0;
    end else if (prescale == 5'd19) begin
        mpcp_count <= {mpcp_low_plus[16] ? mpcp_high_plus : mpcp_count[31:16], mpcp_low_plus[15:0]};
        prescale   <= 5'd0;
    end else begin
        prescale   <= prescale + 5'd1;
    end
end

// SAMPLE SIDE
// The pins are sampled at one edge, and at the next the sample plus the
// offset is held and the request raised.
reg         request;
reg         adding;                     // sample taken, offset being added
reg         pps_last;
reg         pps_pending;
wire        ack_tod;
wire        sample_clk;
wire        held_clk;
reg  [15:0] sample_sec;
reg  [29:0] sample_ns;
reg         sample_pps;
reg  [15:0] held_sec;
reg  [29:0] held_ns;
reg         held_pps;

wire pps_rise     = tod_pps & ~pps_last;
wire sample_start = ~tod_reset & ~request & ~adding & ~ack_tod;
wire sample_wraps = sample_ns >= (LAST_NS - OFFSET_NS + 30'd1);

synchronizer #(
    .WIDTH (1)
) u_ack_sync (
    .clk      (clk_tod),
    .async_in (ack),
    .sync_out (ack_tod)
);

always @(posedge clk_tod) begin
    pps_last <= tod_pps;
    if (tod_reset) begin
        request     <= 1'b0;
        adding      <= 1'b0;
        pps_pending <= 1'b0;
    end else begin
        adding <= sample_start;
        if (request & ack_tod)
            request <= 1'b0;
        else if (adding)
            request <= 1'b1;
        if (sample_start)
            pps_pending <= 1'b0;
        else if (pps_rise)
            pps_pending <= 1'b1;
    end
end

clock_gate u_sample_gate (
    .clk       (clk_tod),
    .enable    (sample_start),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
);

always @(posedge sample_clk) begin
    sample_sec <= tod_time[47:32];
    sample_ns  <= tod_time[29:0];
    sample_pps <= pps_pending | pps_rise;
end

clock_gate u_held_gate (
    .clk       (clk_tod),
    .enable    (adding),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
);

always @(posedge held_clk) begin
    held_pps <= sample_pps;
    if (sample_wraps) begin
        held_sec <= sample_sec + 16'd1;
        held_ns  <= sample_ns - (NS_PER_SECOND - OFFSET_NS);
    end else begin
        held_sec <= sample_sec;
        held_ns  <= sample_ns + OFFSET_NS;
    end
end

// CAPTURE SIDE
// After a core reset a request that is already high may carry an old
// sample. It is acknowledged without being taken.
wire request_core;
wire tod_reset_core;
reg  stale;

wire capture = request_core & ~ack & ~stale;

synchronizer #(
    .WIDTH (2)
) u_request_sync (
    .clk      (clk_core),
    .async_in ({tod_reset, request}),
    .sync_out ({tod_reset_core, request_core})
);

always @(posedge clk_core) begin
    if (core_reset) begin
        ack   <= 1'b0;
        stale <= 1'b1;
    end else begin
        ack <= request_core;
        if (~request_core)
            stale <= 1'b0;
    end
end

// TIME OF DAY COPY
// The offset is 10 ns. The request rises one tod_clk period after the
// sampling edge, and the copy takes the held value 2 to 3 core cycles
// later, 2.0 ns on average over the phases, which leaves 400 ps either way.
// Above a low byte the nanoseconds and the seconds step at most once in 256
// cycles, so their increments are registered ahead of use.
reg  [15:0] copy_sec;
reg  [10:0] copy_top;
reg  [10:0] copy_mid;
reg  [7:0]  copy_low;
reg  [2:0]  copy_frac;
reg         low_full;                   // low byte at 255
reg         mid_full;
reg         upper_last;                 // upper parts of the last nanosecond
reg  [10:0] top_plus;
reg  [10:0] mid_plus;
reg  [15:0] sec_plus;
reg         valid_q;
reg         pps_q;

wire step = copy_frac != 3'd0;

always @(posedge clk_core) begin
    top_plus   <= copy_top + 11'd1;
    mid_plus   <= copy_mid + 11'd1;
    sec_plus   <= copy_sec + 16'd1;
    mid_full   <= copy_mid == 11'h7FF;
    upper_last <= {copy_top, copy_mid} == LAST_NS[29:8];
end

always @(posedge clk_core) begin
    if (core_reset) begin
        copy_sec  <= 16'd0;
        copy_top  <= 11'd0;
        copy_mid  <= 11'd0;
        copy_low  <= 8'd0;
        copy_frac <= 3'd0;
        low_full  <= 1'b0;
    end else if (capture) begin
        copy_sec  <= held_sec;
        copy_top  <= held_ns[29:19];
        copy_mid  <= held_ns[18:8];
        copy_low  <= held_ns[7:0];
        copy_frac <= 3'd0;
        low_full  <= held_ns[7:0] == 8'd255;
    end else begin
        copy_frac <= step ? copy_frac - 3'd1 : 3'd4;
        if (step) begin
            copy_low <= copy_low + 8'd1;
            low_full <= copy_low == 8'd254;
            if (low_full & upper_last) begin
                copy_top <= 11'd0;
                copy_mid <= 11'd0;
                copy_sec <= sec_plus;
            end else if (low_full) begin
                copy_mid <= mid_plus;
                if (mid_full)
                    copy_top <= top_plus;
            end
        end
    end
end

always @(posedge clk_core) begin
    if (core_reset | tod_reset_core)
        valid_q <= 1'b0;
    else if (capture)
        valid_q <= 1'b1;
end

always @(posedge clk_core) begin
    if (core_reset)
        pps_q <= 1'b0;
    else
        pps_q <= capture & held_pps;
end

// OUTPUTS
assign mpcp_time = mpcp_count;
assign tod_valid = valid_q;
assign tod_sec   = copy_sec;
assign tod_ns    = {copy_top, copy_mid, copy_low};
assign tod_frac  = copy_frac;
assign pps_event = pps_q;

endmodule
