`timescale 1ns/1ps

module four_state_tb;

localparam RESET_NS = 200.0;
localparam RUN_CYCLES = 2000;
localparam SETTLE_CYCLES = 6;

// CLOCKS
reg core_clk = 1'b0;
reg fab_clk = 1'b0;
reg tod_clk = 1'b0;
reg apb_clk = 1'b0;

always #0.4 core_clk = ~core_clk;
always #0.625 fab_clk = ~fab_clk;
always #4.0 tod_clk = ~tod_clk;
always #5.0 apb_clk = ~apb_clk;

// IDLE INPUTS
// With +line the PCS marks slots and codewords and the ToD advances, as on a working line.
// Without it every input but the clocks and resets holds still.
reg         resets_n = 1'b0;
reg         line = 1'b0;
reg         pcs_slot_strobe = 1'b0;
reg         pcs_codeword_flag = 1'b0;
reg  [79:0] tod_time = {48'd41, 32'd999_000_000};
integer     core_cycle = 0;

always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (line) begin
        pcs_slot_strobe <= (core_cycle + 1) % 8 == 0;
        pcs_codeword_flag <= ((core_cycle + 1) / 8) % 31 == 0;
    end
end

always @(posedge tod_clk)
    if (line)
        tod_time <= tod_time[31:0] + 8 >= 1_000_000_000 ? {tod_time[79:32] + 48'd1, tod_time[31:0] + 32'd8 - 32'd1_000_000_000}
                                                       : {tod_time[79:32], tod_time[31:0] + 32'd8};

// DUT
wire [71:0] pcs_tx_word;
wire        fab_tready;
wire [7:0]  fab_credit;
wire [7:0]  dba_grant_ready;
wire [31:0] apb_prdata;
wire        apb_pready;
wire        apb_pslverr;
wire [15:0] scan_out;

ribwort_mpcp dut (
    .core_clk          (core_clk),
    .rst_core_n        (resets_n),
    .pcs_tx_word       (pcs_tx_word),
    .pcs_slot_strobe   (pcs_slot_strobe),
    .pcs_codeword_flag (pcs_codeword_flag),
    .fab_clk           (fab_clk),
    .rst_fab_n         (resets_n),
    .fab_tdata         (128'd0),
    .fab_tkeep         (16'd0),
    .fab_tlast         (1'b0),
    .fab_tdest         (3'd0),
    .fab_tuser         (64'd0),
    .fab_tvalid        (1'b0),
    .fab_tready        (fab_tready),
    .fab_credit        (fab_credit),
    .dba_grant_data    (64'd0),
    .dba_grant_port    (3'd0),
    .dba_grant_valid   (1'b0),
    .dba_grant_ready   (dba_grant_ready),
    .tod_clk           (tod_clk),
    .rst_tod_n         (resets_n),
    .tod_time          (tod_time),
    .tod_pps           (1'b0),
    .apb_clk           (apb_clk),
    .rst_apb_n         (resets_n),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'd0),
    .apb_pwdata        (32'd0),
    .apb_pstrb         (4'd0),
    .apb_pprot         (3'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
);

// WATCH
// A domain's outputs are judged at each falling edge of its clock from SETTLE_CYCLES after the
// resets go low, which leaves the two synchronizer stages and the joint reset time to act.
integer core_edges = 0;
integer fab_edges = 0;
integer apb_edges = 0;
integer core_samples = 0;
integer fab_samples = 0;
integer apb_samples = 0;
integer unknown = 0;
reg     watching = 1'b0;

task report_unknown;
    input [8*16-1:0] name;
    input [71:0] value;
    begin
        if (unknown < 10)
            $display("%0t ps: %0s is %b", $time, name, value);
        unknown = unknown + 1;
    end
endtask

always @(negedge core_clk) if (watching) begin
    core_edges = core_edges + 1;
    if (core_edges > SETTLE_CYCLES) begin
        core_samples = core_samples + 1;
        if (^pcs_tx_word === 1'bx)
            report_unknown("pcs_tx_word", pcs_tx_word);
        if (^dba_grant_ready === 1'bx)
            report_unknown("dba_grant_ready", dba_grant_ready);
    end
end

always @(negedge fab_clk) if (watching) begin
    fab_edges = fab_edges + 1;
    if (fab_edges > SETTLE_CYCLES) begin
        fab_samples = fab_samples + 1;
        if (^fab_tready === 1'bx)
            report_unknown("fab_tready", fab_tready);
        if (^fab_credit === 1'bx)
            report_unknown("fab_credit", fab_credit);
    end
end

always @(negedge apb_clk) if (watching) begin
    apb_edges = apb_edges + 1;
    if (apb_edges > SETTLE_CYCLES) begin
        apb_samples = apb_samples + 1;
        if (^apb_pready === 1'bx)
            report_unknown("apb_pready", apb_pready);
        if (^apb_pslverr === 1'bx)
            report_unknown("apb_pslverr", apb_pslverr);
    end
end

// RUN
integer release_cycle;

initial begin
    line = $test$plusargs("line");
    watching = 1'b1;
    #(RESET_NS);
    @(negedge core_clk);
    resets_n = 1'b1;
    release_cycle = core_cycle;
    wait (core_cycle == release_cycle + RUN_CYCLES);
    @(negedge core_clk);
    watching = 1'b0;

    $display("%0s: %0d core, %0d fabric and %0d control samples from reset to %0d core cycles after it",
             line ? "line running" : "inputs still", core_samples, fab_samples, apb_samples, RUN_CYCLES);
    $display("FIGURE four_state_unknown_samples %0d", unknown);
    if (unknown == 0 && core_samples > RUN_CYCLES && fab_samples > 0 && apb_samples > 0)
        $display("PASS four_state: no control output unknown after reset");
    else
        $display("FAIL four_state: %0d unknown samples", unknown);
    $finish;
end

endmodule
