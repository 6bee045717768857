// MPCP time and the core-side copy of the time of day with its PPS flag.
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
    output        pps_event
);

localparam [29:0] LAST_NS = 30'd999999999;

reg ack;                                // core side, back to the sample side

// MPCP TIME
reg [31:0] mpcp_count;
reg [4:0]  prescale;

always @(posedge clk_core) begin
    if (core_reset) begin
        mpcp_count <= 32'd0;
        prescale   <= 5'd0;
    end else if (mpcp_load) begin
        mpcp_count <= mpcp_load_value;
        prescale   <= 5'd0;
    end else if (prescale == 5'd19) begin
        mpcp_count <= mpcp_count + 32'd1;
        prescale   <= 5'd0;
    end else begin
        prescale   <= prescale + 5'd1;
    end
end

// SAMPLE SIDE
// A sample is taken at the edge that raises the request and held until the
// next one, so it is the time of that edge.
reg         request;
reg         pps_last;
reg         pps_pending;
wire        ack_tod;
wire        sample_clk;
reg  [15:0] sample_sec;
reg  [29:0] sample_ns;
reg         sample_pps;

wire pps_rise     = tod_pps & ~pps_last;
wire sample_start = ~tod_reset & ~request & ~ack_tod;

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
        pps_pending <= 1'b0;
    end else begin
        if (request & ack_tod)
            request <= 1'b0;
        else if (sample_start)
            request <= 1'b1;
        if (sample_start)
            pps_pending <= 1'b0;
        else if (pps_rise)
            pps_pending <= 1'b1;
    end
end

// The unit has no scan enable of its own, so the gates' test enables are
// tied low and scan insertion connects them.
clock_gate u_sample_gate (
    .clk       (clk_tod),
    .enable    (sample_start),
    .scan_en   (1'b0),
    .gated_clk (sample_clk)
);

always @(posedge sample_clk) begin
    sample_sec <= tod_time[47:32];
    sample_ns  <= tod_time[29:0];
    sample_pps <= pps_pending | pps_rise;
end

// CAPTURE SIDE
// After a core reset a request that is already high may carry an old
// sample. It is acknowledged without being taken.
wire        request_core;
wire        tod_reset_core;
wire        capture_clk;
reg         stale;
reg         load;
reg  [15:0] held_sec;
reg  [29:0] held_ns;
reg         held_pps;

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
        load  <= 1'b0;
    end else begin
        ack  <= request_core;
        load <= capture;
        if (~request_core)
            stale <= 1'b0;
    end
end

clock_gate u_capture_gate (
    .clk       (clk_core),
    .enable    (capture),
    .scan_en   (1'b0),
    .gated_clk (capture_clk)
);

always @(posedge capture_clk) begin
    held_sec <= sample_sec;
    held_ns  <= sample_ns;
    held_pps <= sample_pps;
end

// TIME OF DAY COPY
// The copy is loaded with the sample plus 2.8 ns, the mean delay from the
// sampling tod_clk edge to the core edge that shows the copy. The request
// reaches the capture edge 2 to 3 core cycles after the sampling edge,
// 2.5 cycles on average over the phases, and the load adds one cycle, so
// 3.5 cycles of 0.8 ns. The phase then leaves an error within 400 ps.
reg  [15:0] copy_sec;
reg  [29:0] copy_ns;
reg  [2:0]  copy_frac;
reg         valid_q;
reg         pps_q;

wire       held_wraps = held_ns >= (LAST_NS - 30'd1);
wire       ns_step    = copy_frac != 3'd0;
wire       ns_last    = copy_ns == LAST_NS;

always @(posedge clk_core) begin
    if (core_reset) begin
        copy_sec  <= 16'd0;
        copy_ns   <= 30'd0;
        copy_frac <= 3'd0;
    end else if (load) begin
        copy_frac <= 3'd4;
        if (held_wraps) begin
            copy_sec <= held_sec + 16'd1;
            copy_ns  <= {29'd0, held_ns[0]};
        end else begin
            copy_sec <= held_sec;
            copy_ns  <= held_ns + 30'd2;
        end
    end else begin
        copy_frac <= ns_step ? copy_frac - 3'd1 : 3'd4;
        if (ns_step & ns_last) begin
            copy_sec <= copy_sec + 16'd1;
            copy_ns  <= 30'd0;
        end else if (ns_step) begin
            copy_ns  <= copy_ns + 30'd1;
        end
    end
end

always @(posedge clk_core) begin
    if (core_reset | tod_reset_core)
        valid_q <= 1'b0;
    else if (load)
        valid_q <= 1'b1;
end

always @(posedge clk_core) begin
    if (core_reset)
        pps_q <= 1'b0;
    else
        pps_q <= load & held_pps;
end

// OUTPUTS
assign mpcp_time = mpcp_count;
assign tod_valid = valid_q;
assign tod_sec   = copy_sec;
assign tod_ns    = copy_ns;
assign tod_frac  = copy_frac;
assign pps_event = pps_q;

endmodule
