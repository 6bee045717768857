`timescale 1ns/1ps

module scan_shift_tb;

localparam CHAINS = 16;
localparam MAX_SHIFTS = 8192;
localparam HALF_PERIOD = 5.0;

// DUT PORTS
reg          scan_clk = 1'b0;
reg  [15:0]  scan_in = 16'h0000;
wire [15:0]  scan_out;
wire [71:0]  pcs_tx_word;
wire         fab_tready;
wire [7:0]   fab_credit;
wire [7:0]   dba_grant_ready;
wire [31:0]  apb_prdata;
wire         apb_pready;
wire         apb_pslverr;

ribwort_mpcp dut (
    .core_clk          (1'b0),
    .rst_core_n        (1'b1),
    .pcs_tx_word       (pcs_tx_word),
    .pcs_slot_strobe   (1'b0),
    .pcs_codeword_flag (1'b0),
    .fab_clk           (1'b0),
    .rst_fab_n         (1'b1),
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
    .tod_clk           (1'b0),
    .rst_tod_n         (1'b1),
    .tod_time          (80'd0),
    .tod_pps           (1'b0),
    .apb_clk           (1'b0),
    .rst_apb_n         (1'b1),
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
    .scan_clk          (scan_clk),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
);

// CHAINS
// Each word holds a chain's length above its polarity bit, as traced in the netlist.
reg     [31:0] chain_word [0:CHAINS-1];
integer        length [0:CHAINS-1];
reg            invert [0:CHAINS-1];
reg            sent [0:CHAINS-1][0:MAX_SHIFTS-1];
reg     [31:0] lfsr [0:CHAINS-1];
integer        checked [0:CHAINS-1];
integer        wrong [0:CHAINS-1];
integer        unknown [0:CHAINS-1];
reg     [8*256-1:0] chain_file;
integer        longest;
integer        pattern_bits;
integer        shifts;
integer        chain;
integer        cycle;
integer        index;
integer        failed;

always #(HALF_PERIOD) scan_clk = ~scan_clk;

task drive;
    input integer step;
    begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
            sent[chain][step] = lfsr[chain][0];
            scan_in[chain] = step < pattern_bits ? lfsr[chain][0] : 1'b0;
        end
    end
endtask

// OUTPUT CHECK
// After rising edge n, scan_out of a chain of length L holds the bit sent before edge n - L + 1.
task check_outputs;
    begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            index = cycle - length[chain] + 1;
            if (index >= 0 && index < pattern_bits) begin
                checked[chain] = checked[chain] + 1;
                if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                    unknown[chain] = unknown[chain] + 1;
                else if (scan_out[chain] !== (sent[chain][index] ^ invert[chain])) begin
                    if (wrong[chain] == 0)
                        $display("chain %0d: bit %0d came out as %b after %0d shifts, expected %b", chain, index,
                                 scan_out[chain], cycle + 1, sent[chain][index] ^ invert[chain]);
                    wrong[chain] = wrong[chain] + 1;
                end
            end
        end
    end
endtask

initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
        $display("ERROR no +chains=FILE");
        $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        chain_word[chain] = 32'hxxxxxxxx;
    $readmemh(chain_file, chain_word);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (^chain_word[chain] === 1'bx || chain_word[chain][31:1] == 0) begin
            $display("ERROR no length for chain %0d in %0s", chain, chain_file);
            $finish;
        end
        length[chain] = chain_word[chain][31:1];
        invert[chain] = chain_word[chain][0];
        longest = length[chain] > longest ? length[chain] : longest;
        lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        checked[chain] = 0;
        wrong[chain] = 0;
        unknown[chain] = 0;
    end
    pattern_bits = longest + 64;
    shifts = pattern_bits + longest;
    if (shifts > MAX_SHIFTS) begin
        $display("ERROR chains of %0d flops need more than %0d shifts", longest, MAX_SHIFTS);
        $finish;
    end

    // SHIFT
    // Inputs change and outputs are read on the falling edge, half a period from each capture.
    drive(0);
    for (cycle = 0; cycle < shifts; cycle = cycle + 1) begin
        @(negedge scan_clk);
        check_outputs;
        drive(cycle + 1);
    end

    // VERDICT
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (checked[chain] != pattern_bits || wrong[chain] != 0 || unknown[chain] != 0)
            failed = failed + 1;
        $display("chain %2d  %5d flops  %0s  %5d bits checked  %0d wrong  %0d unknown  %0s", chain, length[chain],
                 invert[chain] ? "inverting" : "in phase ", checked[chain], wrong[chain], unknown[chain],
                 checked[chain] == pattern_bits && wrong[chain] == 0 && unknown[chain] == 0 ? "pass" : "FAIL");
    end
    $display("FIGURE scan_chains_flushed %0d", CHAINS - failed);
    if (failed == 0)
        $display("PASS scan_shift: %0d chains, %0d bits through each after exactly its length", CHAINS, pattern_bits);
    else
        $display("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
    $finish;
end

endmodule
