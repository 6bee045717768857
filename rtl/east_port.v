// Output register of the TDM word and input registers of the PCS slot marks.
module east_port (
    input             clk,
    input             core_reset,
    input      [71:0] line_word,
    output reg [71:0] pcs_tx_word,
    input             pcs_slot_strobe,
    input             pcs_codeword_flag,
    output reg        strobe,
    output reg        codeword_flag
);

localparam [71:0] IDLE_WORD = {8'hFF, {8{8'h07}}};

always @(posedge clk) begin
    if (core_reset) begin
        pcs_tx_word <= IDLE_WORD;
        strobe <= 1'b0;
        codeword_flag <= 1'b0;
    end else begin
        pcs_tx_word <= line_word;
        strobe <= pcs_slot_strobe;
        codeword_flag <= pcs_codeword_flag;
    end
end

endmodule
