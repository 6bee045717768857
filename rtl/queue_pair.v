// Queue store and frame-end records of two ports.
module queue_pair (
    input          clk_fab,
    input          fab_joint_reset,
    input          wr_en,
    input  [6:0]   wr_addr,
    input  [127:0] wr_data,
    input  [6:0]   wr_ptr_0,
    input  [6:0]   wr_ptr_1,
    output [6:0]   rd_ptr_fab_0,
    output [6:0]   rd_ptr_fab_1,
    input          rec_push_0,
    input          rec_push_1,
    input  [11:0]  rec_push_data,
    output         rec_full_0,
    output         rec_full_1,
    input          clk_core,
    input          core_joint_reset,
    input          rd_en,
    input  [6:0]   rd_addr,
    output [127:0] rd_data,
    input  [6:0]   rd_ptr_0,
    input  [6:0]   rd_ptr_1,
    output [6:0]   wr_ptr_core_0,
    output [6:0]   wr_ptr_core_1,
    output         rec_valid_0,
    output         rec_valid_1,
    output [11:0]  rec_data_0,
    output [11:0]  rec_data_1,
    input          rec_pop_0,
    input          rec_pop_1,
    input          scan_en
);

// GRAY CODE
function automatic [6:0] gray_of;
    input [6:0] value;
    begin
        gray_of = value ^ (value >> 1);
    end
endfunction

function automatic [6:0] binary_of;
    input [6:0] gray;
    integer bit_index;
    begin
        binary_of[6] = gray[6];
        for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1)
            binary_of[bit_index] = binary_of[bit_index + 1] ^ gray[bit_index];
    end
endfunction

function automatic [4:0] record_binary_of;
    input [4:0] gray;
    integer bit_index;
    begin
        record_binary_of[4] = gray[4];
        for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
            record_binary_of[bit_index] = record_binary_of[bit_index + 1] ^ gray[bit_index];
    end
endfunction

// QUEUE STORE
queue_ram u_ram (
    .wr_clk  (clk_fab),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (clk_core),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
);

// PORT VECTORS
wire [13:0] wr_ptr_ports  = {wr_ptr_1, wr_ptr_0};
wire [13:0] rd_ptr_ports  = {rd_ptr_1, rd_ptr_0};
wire [1:0]  push_ports    = {rec_push_1, rec_push_0};
wire [1:0]  pop_ports     = {rec_pop_1, rec_pop_0};
wire [13:0] rd_ptr_fab_ports;
wire [13:0] wr_ptr_core_ports;
wire [1:0]  full_ports;
wire [1:0]  valid_ports;
wire [23:0] record_ports;

assign rd_ptr_fab_0  = rd_ptr_fab_ports[6:0];
assign rd_ptr_fab_1  = rd_ptr_fab_ports[13:7];
assign wr_ptr_core_0 = wr_ptr_core_ports[6:0];
assign wr_ptr_core_1 = wr_ptr_core_ports[13:7];
assign rec_full_0    = full_ports[0];
assign rec_full_1    = full_ports[1];
assign rec_valid_0   = valid_ports[0];
assign rec_valid_1   = valid_ports[1];
assign rec_data_0    = record_ports[11:0];
assign rec_data_1    = record_ports[23:12];

genvar port;
genvar entry;
generate
for (port = 0; port < 2; port = port + 1) begin : port_side

    // WRITE POINTER TO CORE
    // The ingress moves a published pointer by one entry per cycle at most,
    // so the registered Gray code changes in one bit at a time.
    reg  [6:0] wr_gray;
    wire [6:0] wr_gray_core;
    reg  [6:0] wr_ptr_core_q;

    always @(posedge clk_fab) begin
        if (fab_joint_reset)
            wr_gray <= 7'd0;
        else
            wr_gray <= gray_of(wr_ptr_ports[7*port +: 7]);
    end

    // The check waits for a known reset level, so that it holds from power-up.
    assert property (@(posedge clk_fab) disable iff (fab_joint_reset !== 1'b0)
        wr_ptr_ports[7*port +: 7] - binary_of(wr_gray) <= 7'd1);

    synchronizer #(
        .WIDTH (7)
    ) u_wr_sync (
        .clk      (clk_core),
        .async_in (wr_gray),
        .sync_out (wr_gray_core)
    );

    always @(posedge clk_core) begin
        if (core_joint_reset)
            wr_ptr_core_q <= 7'd0;
        else
            wr_ptr_core_q <= binary_of(wr_gray_core);
    end

    assign wr_ptr_core_ports[7*port +: 7] = wr_ptr_core_q;

    // READ POINTER TO FABRIC
    // The reader may move its pointer by several entries at once when it
    // drops a frame. A follower steps after it one entry per cycle, so that
    // its Gray code stays safe to synchronize and the credits come back one
    // entry at a time.
    reg  [6:0] rd_follow;
    reg  [6:0] rd_gray;
    wire [6:0] rd_gray_fab;
    reg  [6:0] rd_ptr_fab_q;

    always @(posedge clk_core) begin
        if (core_joint_reset) begin
            rd_follow <= 7'd0;
            rd_gray   <= 7'd0;
        end else begin
            if (rd_follow != rd_ptr_ports[7*port +: 7])
                rd_follow <= rd_follow + 7'd1;
            rd_gray <= gray_of(rd_follow);
        end
    end

    synchronizer #(
        .WIDTH (7)
    ) u_rd_sync (
        .clk      (clk_fab),
        .async_in (rd_gray),
        .sync_out (rd_gray_fab)
    );

    always @(posedge clk_fab) begin
        if (fab_joint_reset)
            rd_ptr_fab_q <= 7'd0;
        else
            rd_ptr_fab_q <= binary_of(rd_gray_fab);
    end

    assign rd_ptr_fab_ports[7*port +: 7] = rd_ptr_fab_q;

    // RECORD FIFO WRITE SIDE
    reg  [4:0]   rec_rd_gray;                // read side, back to the write side
    reg  [4:0]   rec_wr_index;
    reg  [4:0]   rec_wr_gray;
    reg          rec_full_q;
    wire [4:0]   rec_rd_gray_fab;
    wire [191:0] rec_words;
    wire [4:0]   rec_wr_index_next = rec_wr_index + {4'd0, push_ports[port]};
    wire [4:0]   rec_rd_index_fab  = record_binary_of(rec_rd_gray_fab);
    wire [4:0]   rec_occupancy     = rec_wr_index_next - rec_rd_index_fab;

    always @(posedge clk_fab) begin
        if (fab_joint_reset) begin
            rec_wr_index <= 5'd0;
            rec_wr_gray  <= 5'd0;
        end else if (push_ports[port]) begin
            rec_wr_index <= rec_wr_index_next;
            rec_wr_gray  <= rec_wr_index_next ^ (rec_wr_index_next >> 1);
        end
    end

    // Full is raised at 15 records. A frame that starts while the record of
    // the frame before is still on its way then has room for its own.
    always @(posedge clk_fab) begin
        if (fab_joint_reset)
            rec_full_q <= 1'b0;
        else
            rec_full_q <= rec_occupancy[4] | (rec_occupancy[3:0] == 4'd15);
    end

    assign full_ports[port] = rec_full_q;

    // One gate per record word
    for (entry = 0; entry < 16; entry = entry + 1) begin : record_entry
        wire       entry_clk;
        reg [11:0] word;

        clock_gate u_gate (
            .clk       (clk_fab),
            .enable    (push_ports[port] && rec_wr_index[3:0] == entry),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always @(posedge entry_clk)
            word <= rec_push_data;

        assign rec_words[12*entry +: 12] = word;
    end

    synchronizer #(
        .WIDTH (5)
    ) u_rec_rd_sync (
        .clk      (clk_fab),
        .async_in (rec_rd_gray),
        .sync_out (rec_rd_gray_fab)
    );

    // RECORD FIFO READ SIDE
    // The head record sits in a register loaded when the synchronized write
    // pointer shows a new record, so the record words cross as held data.
    reg  [4:0]  rec_rd_index;
    reg         rec_valid_q;
    reg  [11:0] rec_head;
    wire [4:0]  rec_wr_gray_core;
    wire [4:0]  rec_rd_index_next = rec_rd_index + 5'd1;
    wire        rec_available     = rec_rd_gray != rec_wr_gray_core;
    wire        rec_load          = rec_available & (~rec_valid_q | pop_ports[port]);

    synchronizer #(
        .WIDTH (5)
    ) u_rec_wr_sync (
        .clk      (clk_core),
        .async_in (rec_wr_gray),
        .sync_out (rec_wr_gray_core)
    );

    always @(posedge clk_core) begin
        if (core_joint_reset) begin
            rec_rd_index <= 5'd0;
            rec_rd_gray  <= 5'd0;
            rec_valid_q  <= 1'b0;
        end else if (rec_load) begin
            rec_rd_index <= rec_rd_index_next;
            rec_rd_gray  <= rec_rd_index_next ^ (rec_rd_index_next >> 1);
            rec_valid_q  <= 1'b1;
        end else if (pop_ports[port]) begin
            rec_valid_q  <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (rec_load)
            rec_head <= rec_words[12*rec_rd_index[3:0] +: 12];
    end

    assign valid_ports[port]           = rec_valid_q;
    assign record_ports[12*port +: 12] = rec_head;

end
endgenerate

endmodule
