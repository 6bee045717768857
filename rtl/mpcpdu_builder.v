// GATE and DISCOVERY GATE words from one prefetched grant descriptor per port.
module mpcpdu_builder (
    input             clk,
    input             core_reset,
    input             scan_en,
    input      [7:0]  port_enable,
    input      [7:0]  force_report,
    input      [47:0] olt_mac,
    input      [15:0] sync_time,
    input      [15:0] discovery_info,
    input      [7:0]  ring_nonempty,
    output reg        rd_req,
    output reg [2:0]  rd_port,
    input             rd_valid,
    input      [63:0] rd_data,
    input      [2:0]  slot_port,
    input      [7:0]  slot_select,
    input      [2:0]  slot_kind,
    input             slot_mpcpdu,
    input      [3:0]  slot_index,
    output reg [7:0]  descriptor_ready,
    output reg [63:0] build_word
);

localparam KIND_PREAMBLE = 3'd1;
localparam KIND_DATA     = 3'd2;
localparam KIND_ERROR    = 3'd4;

localparam [15:0] BROADCAST_LLID = 16'h7FFE;

integer i;

// DESCRIPTOR SLOTS
// A descriptor stays in its slot until the last word that uses it has been
// formed, and only then is the next one fetched.
wire       starting = slot_mpcpdu && (slot_kind == KIND_PREAMBLE);
wire       finishing = slot_mpcpdu && (((slot_kind == KIND_DATA) && (slot_index == 4'd4)) || (slot_kind == KIND_ERROR));
reg  [7:0] busy;
reg  [7:0] requested;
reg  [2:0] arrival_port_first;
reg  [2:0] arrival_port;
wire [63:0] descriptor [0:7];

wire [7:0] request_now = slot_select & ring_nonempty & port_enable & ~descriptor_ready & ~busy & ~requested;
wire [7:0] arrival = {8{rd_valid}} & (8'd1 << arrival_port);

always @(posedge clk) begin
    if (core_reset) begin
        descriptor_ready <= 8'd0;
        busy <= 8'd0;
        requested <= 8'd0;
        rd_req <= 1'b0;
    end else begin
        rd_req <= request_now != 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (request_now[i])
                requested[i] <= 1'b1;
            else if (arrival[i])
                requested[i] <= 1'b0;

            if (slot_select[i] && starting)
                busy[i] <= 1'b1;
            else if (slot_select[i] && finishing)
                busy[i] <= 1'b0;

            if (!port_enable[i] || (slot_select[i] && starting))
                descriptor_ready[i] <= 1'b0;
            else if (arrival[i])
                descriptor_ready[i] <= 1'b1;
        end
    end
    rd_port <= slot_port;
    arrival_port_first <= rd_port;
    arrival_port <= arrival_port_first;
end

genvar port;
generate
    for (port = 0; port < 8; port = port + 1) begin : g_descriptor
        wire gated_clk;
        reg [63:0] descriptor_reg;

        clock_gate u_gate (
            .clk(clk),
            .enable(arrival[port]),
            .scan_en(scan_en),
            .gated_clk(gated_clk)
        );

        always @(posedge gated_clk)
            descriptor_reg <= rd_data;

        assign descriptor[port] = descriptor_reg;
    end
endgenerate

// WORD FORMATION
reg [63:0] current;

always @* begin
    current = 64'd0;
    for (i = 0; i < 8; i = i + 1)
        current = current | (descriptor[i] & {64{slot_select[i]}});
end

wire [15:0] llid = current[15:0];
wire        discovery = (llid == BROADCAST_LLID);
wire        force_flag = |(force_report & slot_select);
wire [7:0]  flags = discovery ? 8'h09 : (force_flag ? 8'h11 : 8'h01);
wire [15:0] sync_field = discovery ? sync_time : 16'd0;
wire [15:0] discovery_field = discovery ? discovery_info : 16'd0;

// Words are written lane 7 first, so each line reads the bytes backwards.
reg [63:0] word;

always @* begin
    case (slot_index)
        4'd0: word = {48'd0, llid};
        4'd1: word = {olt_mac[39:32], olt_mac[47:40], 8'h01, 8'h00, 8'h00, 8'hC2, 8'h80, 8'h01};
        4'd2: word = {8'h02, 8'h00, 8'h08, 8'h88, olt_mac[7:0], olt_mac[15:8], olt_mac[23:16], olt_mac[31:24]};
        4'd3: word = {current[31:24], current[39:32], current[47:40], flags, 32'd0};
        4'd4: word = {8'h00, discovery_field[7:0], discovery_field[15:8], sync_field[7:0], sync_field[15:8],
                      current[55:48], current[63:56], current[23:16]};
        default: word = 64'd0;
    endcase
end

always @(posedge clk)
    build_word <= word;

endmodule
