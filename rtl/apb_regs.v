// Control registers behind the APB slave.
module apb_regs (
    input          clk_apb,
    input          apb_reset,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    input  [3:0]   apb_pstrb,
    input  [2:0]   apb_pprot,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    input          clk_core,
    input          core_reset,
    output [7:0]   port_enable,
    output [7:0]   force_report,
    output [47:0]  olt_mac,
    output [15:0]  sync_time,
    output [15:0]  discovery_info,
    output [255:0] asymmetry,
    output         mpcp_load,
    output [31:0]  mpcp_load_value,
    input  [31:0]  mpcp_time,
    input          tod_valid,
    input          tdm_aligned,
    input  [7:0]   cw_aligned,
    input          ev_cw_realign,
    input          ev_strobe_realign,
    input          ev_underrun,
    input          ev_drop,
    input          ev_grant_discard,
    input          ev_log_overflow,
    input          ev_ptp_uncorrected,
    input          ev_pps,
    output         log_rd_req,
    input          log_rd_valid,
    input  [63:0]  log_rd_data,
    input  [8:0]   log_count,
    input          scan_en
);

localparam [31:0] ID_VALUE = 32'h4D504350;

// Word addresses of the core-side registers
localparam [9:0] PORT_ENABLE_ADDR    = 10'h001;
localparam [9:0] FORCE_REPORT_ADDR   = 10'h002;
localparam [9:0] OLT_MAC_LO_ADDR     = 10'h003;
localparam [9:0] OLT_MAC_HI_ADDR     = 10'h004;
localparam [9:0] SYNC_TIME_ADDR      = 10'h005;
localparam [9:0] DISCOVERY_INFO_ADDR = 10'h006;
localparam [9:0] MPCP_TIME_ADDR      = 10'h007;
localparam [9:0] STATUS_ADDR         = 10'h008;
localparam [9:0] ASYMMETRY_ADDR      = 10'h010;
localparam [9:0] COUNTER_ADDR        = 10'h020;
localparam [9:0] LOG_HEAD_LO_ADDR    = 10'h040;
localparam [9:0] LOG_HEAD_HI_ADDR    = 10'h041;
localparam [9:0] LOG_COUNT_ADDR      = 10'h042;

// HANDSHAKE
reg         request;                    // control side to core side
reg         ack;                        // core side to control side
reg  [31:0] resp_data;
reg         resp_err;
wire        request_core;
wire        ack_apb;
wire        core_reset_apb;

synchronizer #(
    .WIDTH (2)
) u_apb_sync (
    .clk      (clk_apb),
    .async_in ({core_reset, ack}),
    .sync_out ({core_reset_apb, ack_apb})
);

synchronizer #(
    .WIDTH (1)
) u_core_sync (
    .clk      (clk_core),
    .async_in (request),
    .sync_out (request_core)
);

// CONTROL SIDE
localparam [1:0] IDLE         = 2'd0;
localparam [1:0] WAIT_ACK_LOW = 2'd1;
localparam [1:0] REQUEST      = 2'd2;

reg  [1:0]  state;
reg  [1:0]  settle;                     // request cycles before a reset may end it
reg         pready_q;
reg         pslverr_q;
reg  [31:0] prdata_q;
reg  [9:0]  hold_addr;
reg  [31:0] hold_wdata;
reg  [3:0]  hold_strb;
reg         hold_write;
wire        hold_clk;

wire access_start = apb_psel & ~pready_q & (state == IDLE);
wire id_access    = apb_paddr[11:2] == 10'd0;
wire core_turn    = (access_start & ~id_access) | (state == WAIT_ACK_LOW);
wire start        = ~apb_reset & core_turn & ~core_reset_apb & ~ack_apb;

always @(posedge clk_apb) begin
    if (apb_reset) begin
        state     <= IDLE;
        settle    <= 2'd0;
        request   <= 1'b0;
        pready_q  <= 1'b0;
        pslverr_q <= 1'b0;
        prdata_q  <= 32'd0;
    end else begin
        pready_q <= 1'b0;
        case (state)
            IDLE: begin
                if (access_start & id_access) begin
                    pready_q  <= 1'b1;
                    pslverr_q <= 1'b0;
                    prdata_q  <= ID_VALUE;
                end else if (access_start & core_reset_apb) begin
                    pready_q  <= 1'b1;
                    pslverr_q <= 1'b1;
                    prdata_q  <= 32'd0;
                end else if (start) begin
                    request <= 1'b1;
                    settle  <= 2'd2;
                    state   <= REQUEST;
                end else if (access_start) begin
                    state   <= WAIT_ACK_LOW;
                end
            end
            WAIT_ACK_LOW: begin
                if (core_reset_apb) begin
                    pready_q  <= 1'b1;
                    pslverr_q <= 1'b1;
                    prdata_q  <= 32'd0;
                    state     <= IDLE;
                end else if (start) begin
                    request <= 1'b1;
                    settle  <= 2'd2;
                    state   <= REQUEST;
                end
            end
            // The synchronized core reset seen in the first two cycles of a
            // request was sampled before the core side could see the
            // request, and the core side may still carry it out. Only a
            // later sample shows that the core side dropped it or lost it.
            default: begin
                if (settle != 2'd0)
                    settle <= settle - 2'd1;
                if (ack_apb) begin
                    pready_q  <= 1'b1;
                    pslverr_q <= resp_err;
                    prdata_q  <= resp_err ? 32'd0 : resp_data;
                    request   <= 1'b0;
                    state     <= IDLE;
                end else if (core_reset_apb && settle == 2'd0) begin
                    pready_q  <= 1'b1;
                    pslverr_q <= 1'b1;
                    prdata_q  <= 32'd0;
                    request   <= 1'b0;
                    state     <= IDLE;
                end
            end
        endcase
    end
end

// Held access. These registers have no reset, so that a control-side reset
// never changes what the core side may be taking.
clock_gate u_hold_gate (
    .clk       (clk_apb),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
);

always @(posedge hold_clk) begin
    hold_addr  <= apb_paddr[11:2];
    hold_wdata <= apb_pwdata;
    hold_strb  <= apb_pstrb;
    hold_write <= apb_pwrite;
end

// CORE SIDE ACCESS
// A request found high when the core side leaves its reset may have been
// abandoned on the control side. It is acknowledged with an error and not
// carried out.
localparam [2:0] CORE_IDLE   = 3'd0;
localparam [2:0] CORE_ACCESS = 3'd1;
localparam [2:0] CORE_READ   = 3'd2;
localparam [2:0] CORE_LOG    = 3'd3;
localparam [2:0] CORE_DONE   = 3'd4;

reg  [2:0]  core_state;
reg         stale;
reg  [9:0]  access_addr;
reg  [31:0] access_wdata;
reg  [3:0]  access_strb;
reg         access_write;
reg         log_req_q;
reg         load_q;
reg  [31:0] load_value;
reg  [31:0] log_head_hi;
reg  [31:0] read_value;
reg  [25:0] source_q;                   // register to read, decoded
integer     index_bit;
reg         mapped_q;
wire        access_clk;
wire        response_clk;
wire        load_clk;
wire        log_head_clk;

wire take      = (core_state == CORE_IDLE) & request_core & ~ack & ~stale;
wire drop      = (core_state == CORE_IDLE) & request_core & ~ack & stale;
wire accessing = core_state == CORE_ACCESS;
wire log_read  = accessing & ~access_write & (access_addr == LOG_HEAD_LO_ADDR);
wire log_taken = (core_state == CORE_LOG) & log_rd_valid;
wire reading   = core_state == CORE_READ;
wire answer    = drop | reading | log_taken;
wire write_now = accessing & access_write;

clock_gate u_access_gate (
    .clk       (clk_core),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
);

always @(posedge access_clk) begin
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
    access_strb  <= hold_strb;
    access_write <= hold_write;
end

always @(posedge clk_core) begin
    if (core_reset) begin
        core_state <= CORE_IDLE;
        ack        <= 1'b0;
        stale      <= 1'b1;
        log_req_q  <= 1'b0;
    end else begin
        log_req_q <= log_read;
        if (~request_core)
            stale <= 1'b0;
        case (core_state)
            CORE_IDLE: begin
                if (take)
                    core_state <= CORE_ACCESS;
                else if (drop) begin
                    ack        <= 1'b1;
                    core_state <= CORE_DONE;
                end
            end
            CORE_ACCESS: begin
                if (log_read)
                    core_state <= CORE_LOG;
                else
                    core_state <= CORE_READ;
            end
            CORE_READ: begin
                ack        <= 1'b1;
                core_state <= CORE_DONE;
            end
            CORE_LOG: begin
                if (log_rd_valid) begin
                    ack        <= 1'b1;
                    core_state <= CORE_DONE;
                end
            end
            default: begin
                if (~request_core) begin
                    ack        <= 1'b0;
                    core_state <= CORE_IDLE;
                end
            end
        endcase
    end
end

// Response, held until the next access
clock_gate u_response_gate (
    .clk       (clk_core),
    .enable    (answer | core_reset),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
);

always @(posedge response_clk) begin
    if (core_reset) begin
        resp_data <= 32'd0;
        resp_err  <= 1'b0;
    end else if (log_taken) begin
        resp_data <= log_rd_data[31:0];
        resp_err  <= 1'b0;
    end else if (drop | ~mapped_q) begin
        resp_data <= 32'd0;
        resp_err  <= 1'b1;
    end else begin
        resp_data <= access_write ? 32'd0 : read_value;
        resp_err  <= 1'b0;
    end
end

// CONFIGURATION BYTES
// Byte lanes of the writable registers, each behind its own gate so that
// the strobes need no data muxes: PORT_ENABLE, FORCE_REPORT, OLT_MAC_LO,
// OLT_MAC_HI, SYNC_TIME, DISCOVERY_INFO, then ASYMMETRY of ports 0 to 7.
wire [351:0] config_bytes;

genvar lane;
generate
for (lane = 0; lane < 44; lane = lane + 1) begin : config_lane
    localparam [9:0] LANE_ADDR = (lane == 0) ? PORT_ENABLE_ADDR :
                                 (lane == 1) ? FORCE_REPORT_ADDR :
                                 (lane < 6)  ? OLT_MAC_LO_ADDR :
                                 (lane < 8)  ? OLT_MAC_HI_ADDR :
                                 (lane < 10) ? SYNC_TIME_ADDR :
                                 (lane < 12) ? DISCOVERY_INFO_ADDR :
                                               ASYMMETRY_ADDR + (lane - 12) / 4;
    localparam integer LANE_BYTE = (lane < 2)  ? 0 :
                                   (lane < 6)  ? lane - 2 :
                                   (lane < 12) ? (lane - 6) % 2 :
                                                 (lane - 12) % 4;
    wire      lane_clk;
    reg [7:0] value;

    clock_gate u_gate (
        .clk       (clk_core),
        .enable    (core_reset | (write_now && access_addr == LANE_ADDR && access_strb[LANE_BYTE])),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    always @(posedge lane_clk) begin
        if (core_reset)
            value <= 8'd0;
        else
            value <= access_wdata[8*LANE_BYTE +: 8];
    end

    assign config_bytes[8*lane +: 8] = value;
end
endgenerate

// MPCP TIME LOAD
// Bytes without a strobe keep the running count.
wire load_now = write_now & (access_addr == MPCP_TIME_ADDR);

clock_gate u_load_gate (
    .clk       (clk_core),
    .enable    (load_now),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
);

always @(posedge load_clk) begin
    load_value[7:0]   <= access_strb[0] ? access_wdata[7:0]   : mpcp_time[7:0];
    load_value[15:8]  <= access_strb[1] ? access_wdata[15:8]  : mpcp_time[15:8];
    load_value[23:16] <= access_strb[2] ? access_wdata[23:16] : mpcp_time[23:16];
    load_value[31:24] <= access_strb[3] ? access_wdata[31:24] : mpcp_time[31:24];
end

always @(posedge clk_core) begin
    if (core_reset)
        load_q <= 1'b0;
    else
        load_q <= load_now;
end

// COUNTERS
// Events are registered first. Each counter counts in two bytes, and the
// high byte steps on a registered flag that the low byte is at 255, so no
// carry runs through 16 bits in one cycle.
wire [7:0]   events = {ev_pps, ev_ptp_uncorrected, ev_log_overflow, ev_grant_discard,
                       ev_drop, ev_underrun, ev_strobe_realign, ev_cw_realign};
reg  [7:0]   events_q;
wire [127:0] counters;

always @(posedge clk_core) begin
    if (core_reset)
        events_q <= 8'd0;
    else
        events_q <= events;
end

genvar index;
generate
for (index = 0; index < 8; index = index + 1) begin : event_counter
    reg [7:0] low;
    reg [7:0] high;
    reg       low_full;

    always @(posedge clk_core) begin
        if (core_reset) begin
            low      <= 8'd0;
            high     <= 8'd0;
            low_full <= 1'b0;
        end else if (events_q[index]) begin
            low      <= low + 8'd1;
            low_full <= low == 8'd254;
            if (low_full)
                high <= high + 8'd1;
        end
    end

    assign counters[16*index +: 16] = {high, low};
end
endgenerate

// LOG HEAD
clock_gate u_log_head_gate (
    .clk       (clk_core),
    .enable    (log_taken | core_reset),
    .scan_en   (scan_en),
    .gated_clk (log_head_clk)
);

always @(posedge log_head_clk) begin
    if (core_reset)
        log_head_hi <= 32'd0;
    else
        log_head_hi <= log_rd_data[63:32];
end

// READ DATA
// The address is decoded in the access cycle and the value selected in the
// next, so that neither step holds the whole read mux.
wire [831:0] sources;
wire [25:0]  source_hit;

assign sources[31:0]    = {24'd0, config_bytes[7:0]};
assign sources[63:32]   = {24'd0, config_bytes[15:8]};
assign sources[95:64]   = config_bytes[47:16];
assign sources[127:96]  = {16'd0, config_bytes[63:48]};
assign sources[159:128] = {16'd0, config_bytes[79:64]};
assign sources[191:160] = {16'd0, config_bytes[95:80]};
assign sources[223:192] = mpcp_time;
assign sources[255:224] = {16'd0, cw_aligned, 6'd0, tdm_aligned, tod_valid};
assign sources[511:256] = config_bytes[351:96];
assign sources[767:512] = {16'd0, counters[127:112], 16'd0, counters[111:96],
                           16'd0, counters[95:80],   16'd0, counters[79:64],
                           16'd0, counters[63:48],   16'd0, counters[47:32],
                           16'd0, counters[31:16],   16'd0, counters[15:0]};
assign sources[799:768] = log_head_hi;
assign sources[831:800] = {23'd0, log_count};

genvar source;
generate
for (source = 0; source < 26; source = source + 1) begin : read_source
    localparam [9:0] SOURCE_ADDR = (source < 8)  ? source + 1 :
                                   (source < 16) ? ASYMMETRY_ADDR + (source - 8) :
                                   (source < 24) ? COUNTER_ADDR + (source - 16) :
                                                   LOG_HEAD_HI_ADDR + (source - 24);

    assign source_hit[source] = access_addr == SOURCE_ADDR;
end
endgenerate

always @(posedge clk_core) begin
    if (accessing)
        source_q <= source_hit;
end

always @(posedge clk_core) begin
    if (accessing)
        mapped_q <= (access_addr == LOG_HEAD_LO_ADDR)
                    | (access_addr >= PORT_ENABLE_ADDR && access_addr <= STATUS_ADDR)
                    | (access_addr >= ASYMMETRY_ADDR && access_addr <= ASYMMETRY_ADDR + 10'd7)
                    | (access_addr >= COUNTER_ADDR && access_addr <= COUNTER_ADDR + 10'd7)
                    | (access_addr == LOG_HEAD_HI_ADDR)
                    | (access_addr == LOG_COUNT_ADDR);
end

always @(*) begin
    read_value = 32'd0;
    for (index_bit = 0; index_bit < 26; index_bit = index_bit + 1)
        read_value = read_value | ({32{source_q[index_bit]}} & sources[32*index_bit +: 32]);
end

// OUTPUTS
assign apb_prdata      = prdata_q;
assign apb_pready      = pready_q;
assign apb_pslverr     = pslverr_q;
assign port_enable     = config_bytes[7:0];
assign force_report    = config_bytes[15:8];
assign olt_mac         = config_bytes[63:16];
assign sync_time       = config_bytes[79:64];
assign discovery_info  = config_bytes[95:80];
assign asymmetry       = config_bytes[351:96];
assign mpcp_load       = load_q;
assign mpcp_load_value = load_value;
assign log_rd_req      = log_req_q;

endmodule
