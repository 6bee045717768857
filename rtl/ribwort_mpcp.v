// Downstream MPCP transmitter and time relay for eight 10G-EPON ports.
module ribwort_mpcp #(
    parameter STAMP_CONTEXTS = 2
) (
    input          core_clk,
    input          rst_core_n,
    output [71:0]  pcs_tx_word,
    input          pcs_slot_strobe,
    input          pcs_codeword_flag,

    input          fab_clk,
    input          rst_fab_n,
    input  [127:0] fab_tdata,
    input  [15:0]  fab_tkeep,
    input          fab_tlast,
    input  [2:0]   fab_tdest,
    input  [63:0]  fab_tuser,
    input          fab_tvalid,
    output         fab_tready,
    output [7:0]   fab_credit,

    input  [63:0]  dba_grant_data,
    input  [2:0]   dba_grant_port,
    input          dba_grant_valid,
    output [7:0]   dba_grant_ready,

    input          tod_clk,
    input          rst_tod_n,
    input  [79:0]  tod_time,
    input          tod_pps,

    input          apb_clk,
    input          rst_apb_n,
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

    input          scan_clk,
    input          test_mode,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

// Scan chains are stitched in the layout.
assign scan_out = 16'd0;

// CLOCKS
wire core_clock;
wire fab_clock;
wire tod_clock;
wire apb_clock;

clock_mux u_core_clock_mux (.clk_functional(core_clk), .clk_test(scan_clk), .test_mode(test_mode), .clk_out(core_clock));
clock_mux u_fab_clock_mux (.clk_functional(fab_clk), .clk_test(scan_clk), .test_mode(test_mode), .clk_out(fab_clock));
clock_mux u_tod_clock_mux (.clk_functional(tod_clk), .clk_test(scan_clk), .test_mode(test_mode), .clk_out(tod_clock));
clock_mux u_apb_clock_mux (.clk_functional(apb_clk), .clk_test(scan_clk), .test_mode(test_mode), .clk_out(apb_clock));

// RESETS
wire core_reset;
wire fab_reset;
wire tod_reset;
wire apb_reset;
wire core_n_in_fab;
wire fab_n_in_core;

reset_synchronizer u_core_reset (.clk(core_clock), .rst_n_async(rst_core_n), .reset_sync(core_reset));
reset_synchronizer u_fab_reset (.clk(fab_clock), .rst_n_async(rst_fab_n), .reset_sync(fab_reset));
reset_synchronizer u_tod_reset (.clk(tod_clock), .rst_n_async(rst_tod_n), .reset_sync(tod_reset));
reset_synchronizer u_apb_reset (.clk(apb_clock), .rst_n_async(rst_apb_n), .reset_sync(apb_reset));

// Each side sees the other's raw reset through its own synchronizer, so
// the joint reset needs both pins low at once.
synchronizer #(.WIDTH(1)) u_core_n_in_fab (.clk(fab_clock), .async_in(rst_core_n), .sync_out(core_n_in_fab));
synchronizer #(.WIDTH(1)) u_fab_n_in_core (.clk(core_clock), .async_in(rst_fab_n), .sync_out(fab_n_in_core));

wire fab_joint_reset = fab_reset & ~core_n_in_fab;
wire core_joint_reset = core_reset & ~fab_n_in_core;

// FABRIC SIDE AND QUEUES
wire [3:0]   queue_wr_en;
wire [6:0]   queue_wr_addr;
wire [127:0] queue_wr_data;
wire [55:0]  wr_ptr;
wire [55:0]  rd_ptr_fab;
wire [7:0]   rec_push;
wire [11:0]  rec_push_data;
wire [7:0]   rec_full;

ingress u_ingress (
    .clk_fab(fab_clock),
    .fab_reset(fab_reset),
    .fab_joint_reset(fab_joint_reset),
    .fab_tdata(fab_tdata),
    .fab_tkeep(fab_tkeep),
    .fab_tlast(fab_tlast),
    .fab_tdest(fab_tdest),
    .fab_tuser(fab_tuser),
    .fab_tvalid(fab_tvalid),
    .fab_tready(fab_tready),
    .fab_credit(fab_credit),
    .wr_en(queue_wr_en),
    .wr_addr(queue_wr_addr),
    .wr_data(queue_wr_data),
    .wr_ptr(wr_ptr),
    .rd_ptr_fab(rd_ptr_fab),
    .rec_push(rec_push),
    .rec_data(rec_push_data),
    .rec_full(rec_full),
    .scan_en(scan_en)
);

wire [3:0]   pair_rd_en;
wire [27:0]  pair_rd_addr;
wire [511:0] pair_rd_data;
wire [55:0]  rd_ptr;
wire [55:0]  wr_ptr_core;
wire [7:0]   rec_valid;
wire [95:0]  rec_data;
wire [7:0]   rec_pop;

genvar pair;
generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
        queue_pair u_queue_pair (
            .clk_fab(fab_clock),
            .fab_joint_reset(fab_joint_reset),
            .wr_en(queue_wr_en[pair]),
            .wr_addr(queue_wr_addr),
            .wr_data(queue_wr_data),
            .wr_ptr_0(wr_ptr[14 * pair +: 7]),
            .wr_ptr_1(wr_ptr[14 * pair + 7 +: 7]),
            .rd_ptr_fab_0(rd_ptr_fab[14 * pair +: 7]),
            .rd_ptr_fab_1(rd_ptr_fab[14 * pair + 7 +: 7]),
            .rec_push_0(rec_push[2 * pair]),
            .rec_push_1(rec_push[2 * pair + 1]),
            .rec_push_data(rec_push_data),
            .rec_full_0(rec_full[2 * pair]),
            .rec_full_1(rec_full[2 * pair + 1]),
            .clk_core(core_clock),
            .core_joint_reset(core_joint_reset),
            .rd_en(pair_rd_en[pair]),
            .rd_addr(pair_rd_addr[7 * pair +: 7]),
            .rd_data(pair_rd_data[128 * pair +: 128]),
            .rd_ptr_0(rd_ptr[14 * pair +: 7]),
            .rd_ptr_1(rd_ptr[14 * pair + 7 +: 7]),
            .wr_ptr_core_0(wr_ptr_core[14 * pair +: 7]),
            .wr_ptr_core_1(wr_ptr_core[14 * pair + 7 +: 7]),
            .rec_valid_0(rec_valid[2 * pair]),
            .rec_valid_1(rec_valid[2 * pair + 1]),
            .rec_data_0(rec_data[24 * pair +: 12]),
            .rec_data_1(rec_data[24 * pair + 12 +: 12]),
            .rec_pop_0(rec_pop[2 * pair]),
            .rec_pop_1(rec_pop[2 * pair + 1]),
            .scan_en(scan_en)
        );
    end
endgenerate

// GRANTS, TIME AND CONTROL
wire        grant_rd_req;
wire [2:0]  grant_rd_port;
wire        grant_rd_valid;
wire [63:0] grant_rd_data;
wire [7:0]  ring_nonempty;
wire        ev_grant_discard;
wire [7:0]  port_enable;
wire [7:0]  force_report;
wire [47:0] olt_mac;
wire [15:0] sync_time;
wire [15:0] discovery_info;
wire [255:0] asymmetry;
wire        mpcp_load;
wire [31:0] mpcp_load_value;
wire [31:0] mpcp_time;
wire        tod_valid;
wire [15:0] tod_sec;
wire [29:0] tod_ns;
wire [2:0]  tod_frac;
wire        ev_pps;
wire        log_rd_req;
wire        log_rd_valid;
wire [63:0] log_rd_data;
wire [8:0]  log_count;
wire        log_valid;
wire [63:0] log_entry;
wire        log_ready;
wire        ev_log_overflow;
wire        tdm_aligned;
wire [7:0]  cw_aligned;
wire        ev_cw_realign;
wire        ev_strobe_realign;
wire        ev_underrun;
wire        ev_drop;
wire        ev_ptp_uncorrected;

grant_store u_grant_store (
    .clk_core(core_clock),
    .core_reset(core_reset),
    .dba_grant_data(dba_grant_data),
    .dba_grant_port(dba_grant_port),
    .dba_grant_valid(dba_grant_valid),
    .dba_grant_ready(dba_grant_ready),
    .port_enable(port_enable),
    .rd_req(grant_rd_req),
    .rd_port(grant_rd_port),
    .rd_valid(grant_rd_valid),
    .rd_data(grant_rd_data),
    .ring_nonempty(ring_nonempty),
    .discard_event(ev_grant_discard),
    .scan_en(scan_en)
);

time_base u_time_base (
    .clk_tod(tod_clock),
    .tod_reset(tod_reset),
    .tod_time(tod_time),
    .tod_pps(tod_pps),
    .clk_core(core_clock),
    .core_reset(core_reset),
    .mpcp_load(mpcp_load),
    .mpcp_load_value(mpcp_load_value),
    .mpcp_time(mpcp_time),
    .tod_valid(tod_valid),
    .tod_sec(tod_sec),
    .tod_ns(tod_ns),
    .tod_frac(tod_frac),
    .pps_event(ev_pps),
    .scan_en(scan_en)
);

apb_regs u_apb_regs (
    .clk_apb(apb_clock),
    .apb_reset(apb_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk_core(core_clock),
    .core_reset(core_reset),
    .port_enable(port_enable),
    .force_report(force_report),
    .olt_mac(olt_mac),
    .sync_time(sync_time),
    .discovery_info(discovery_info),
    .asymmetry(asymmetry),
    .mpcp_load(mpcp_load),
    .mpcp_load_value(mpcp_load_value),
    .mpcp_time(mpcp_time),
    .tod_valid(tod_valid),
    .tdm_aligned(tdm_aligned),
    .cw_aligned(cw_aligned),
    .ev_cw_realign(ev_cw_realign),
    .ev_strobe_realign(ev_strobe_realign),
    .ev_underrun(ev_underrun),
    .ev_drop(ev_drop),
    .ev_grant_discard(ev_grant_discard),
    .ev_log_overflow(ev_log_overflow),
    .ev_ptp_uncorrected(ev_ptp_uncorrected),
    .ev_pps(ev_pps),
    .log_rd_req(log_rd_req),
    .log_rd_valid(log_rd_valid),
    .log_rd_data(log_rd_data),
    .log_count(log_count),
    .scan_en(scan_en)
);

stamp_log u_stamp_log (
    .clk_core(core_clock),
    .core_reset(core_reset),
    .wr_valid(log_valid),
    .wr_entry(log_entry),
    .wr_ready(log_ready),
    .rd_req(log_rd_req),
    .rd_valid(log_rd_valid),
    .rd_data(log_rd_data),
    .count(log_count),
    .overflow_event(ev_log_overflow),
    .scan_en(scan_en)
);

// CORE PIPELINE
// Decision in cycle d, word selection in d+1, stamps in d+2, check
// sequence in d+3 and d+4, coding in d+5, output register in d+6.
wire        strobe;
wire        codeword_flag;
wire [2:0]  slot_port;
wire [7:0]  slot_select;
wire [2:0]  slot_kind;
wire        slot_mpcpdu;
wire [3:0]  slot_index;
wire        slot_half;
wire        slot_pop;
wire [3:0]  slot_bytes;
wire        slot_last;
wire        slot_frame_end;
wire        slot_ptp;
wire        slot_tagged;
wire        slot_underrun;
wire        slot_abort;
wire        slot_drop;
wire        slot_cut;
wire [7:0]  descriptor_ready;
wire [7:0]  stamp_free;
wire [7:0]  context_free;
wire [7:0]  head_valid;
wire [7:0]  head_header;
wire [7:0]  head_last;
wire [7:0]  head_aborted;
wire [31:0] head_bytes;
wire [7:0]  frame_ready;
wire [7:0]  frame_ptp;
wire [7:0]  frame_tagged;
wire [7:0]  frame_drop;
wire [63:0] read_word;
wire [63:0] read_correction;
wire [63:0] build_word;
wire [2:0]  look_port;
wire        look_first;
wire [2:0]  word_port;
wire [2:0]  word_kind;
wire        word_last;
wire        word_frame_end;
wire [63:0] word_data;
wire [63:0] word_aligned;
wire [7:0]  word_count;
wire [71:0] line_word;
wire        frame_done;
wire [2:0]  frame_done_port;

tdm_scheduler u_tdm_scheduler (
    .clk(core_clock),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .strobe(strobe),
    .codeword_flag(codeword_flag),
    .port_enable(port_enable),
    .descriptor_ready(descriptor_ready),
    .stamp_free(stamp_free),
    .context_free(context_free),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_last(head_last),
    .head_aborted(head_aborted),
    .head_bytes(head_bytes),
    .frame_ready(frame_ready),
    .frame_ptp(frame_ptp),
    .frame_tagged(frame_tagged),
    .frame_drop(frame_drop),
    .slot_port(slot_port),
    .slot_select(slot_select),
    .slot_kind(slot_kind),
    .slot_mpcpdu(slot_mpcpdu),
    .slot_index(slot_index),
    .slot_half(slot_half),
    .slot_pop(slot_pop),
    .slot_bytes(slot_bytes),
    .slot_last(slot_last),
    .slot_frame_end(slot_frame_end),
    .slot_ptp(slot_ptp),
    .slot_tagged(slot_tagged),
    .slot_underrun(slot_underrun),
    .slot_abort(slot_abort),
    .slot_drop(slot_drop),
    .slot_cut(slot_cut),
    .tdm_aligned(tdm_aligned),
    .cw_aligned(cw_aligned),
    .ev_cw_realign(ev_cw_realign),
    .ev_strobe_realign(ev_strobe_realign)
);

queue_reader u_queue_reader (
    .clk(core_clock),
    .core_reset(core_reset),
    .core_joint_reset(core_joint_reset),
    .scan_en(scan_en),
    .pair_rd_en(pair_rd_en),
    .pair_rd_addr(pair_rd_addr),
    .pair_rd_data(pair_rd_data),
    .rd_ptr(rd_ptr),
    .wr_ptr(wr_ptr_core),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_pop(rec_pop),
    .slot_select(slot_select),
    .slot_kind(slot_kind),
    .slot_mpcpdu(slot_mpcpdu),
    .slot_half(slot_half),
    .slot_pop(slot_pop),
    .slot_tagged(slot_tagged),
    .slot_underrun(slot_underrun),
    .slot_abort(slot_abort),
    .slot_drop(slot_drop),
    .slot_cut(slot_cut),
    .frame_done(frame_done),
    .frame_done_port(frame_done_port),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_last(head_last),
    .head_aborted(head_aborted),
    .head_bytes(head_bytes),
    .frame_ready(frame_ready),
    .frame_ptp(frame_ptp),
    .frame_tagged(frame_tagged),
    .frame_drop(frame_drop),
    .read_word(read_word),
    .read_correction(read_correction),
    .ev_underrun(ev_underrun),
    .ev_drop(ev_drop)
);

mpcpdu_builder u_mpcpdu_builder (
    .clk(core_clock),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .force_report(force_report),
    .olt_mac(olt_mac),
    .sync_time(sync_time),
    .discovery_info(discovery_info),
    .ring_nonempty(ring_nonempty),
    .rd_req(grant_rd_req),
    .rd_port(grant_rd_port),
    .rd_valid(grant_rd_valid),
    .rd_data(grant_rd_data),
    .slot_port(slot_port),
    .slot_select(slot_select),
    .slot_kind(slot_kind),
    .slot_mpcpdu(slot_mpcpdu),
    .slot_index(slot_index),
    .descriptor_ready(descriptor_ready),
    .build_word(build_word)
);

stamper #(.CONTEXTS(STAMP_CONTEXTS)) u_stamper (
    .clk(core_clock),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .slot_port(slot_port),
    .slot_select(slot_select),
    .slot_kind(slot_kind),
    .slot_mpcpdu(slot_mpcpdu),
    .slot_index(slot_index),
    .slot_bytes(slot_bytes),
    .slot_last(slot_last),
    .slot_frame_end(slot_frame_end),
    .slot_ptp(slot_ptp),
    .slot_tagged(slot_tagged),
    .read_word(read_word),
    .read_correction(read_correction),
    .build_word(build_word),
    .mpcp_time(mpcp_time),
    .tod_valid(tod_valid),
    .tod_sec(tod_sec),
    .tod_ns(tod_ns),
    .tod_frac(tod_frac),
    .asymmetry(asymmetry),
    .context_free(context_free),
    .stamp_free(stamp_free),
    .look_port(look_port),
    .look_first(look_first),
    .word_port(word_port),
    .word_kind(word_kind),
    .word_last(word_last),
    .word_frame_end(word_frame_end),
    .word_data(word_data),
    .word_aligned(word_aligned),
    .word_count(word_count),
    .log_valid(log_valid),
    .log_entry(log_entry),
    .log_ready(log_ready),
    .ev_ptp_uncorrected(ev_ptp_uncorrected)
);

framer u_framer (
    .clk(core_clock),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .look_port(look_port),
    .look_first(look_first),
    .word_port(word_port),
    .word_kind(word_kind),
    .word_last(word_last),
    .word_frame_end(word_frame_end),
    .word_data(word_data),
    .word_aligned(word_aligned),
    .word_count(word_count),
    .line_word(line_word),
    .frame_done(frame_done),
    .frame_done_port(frame_done_port)
);

east_port u_east_port (
    .clk(core_clock),
    .core_reset(core_reset),
    .line_word(line_word),
    .pcs_tx_word(pcs_tx_word),
    .pcs_slot_strobe(pcs_slot_strobe),
    .pcs_codeword_flag(pcs_codeword_flag),
    .strobe(strobe),
    .codeword_flag(codeword_flag)
);

// CHECKS
// A start decided in cycle d is visible from d+1 and its /S/ word is in the
// output register in d+6; no other /S/ word reaches it.
wire start_decided = (slot_kind == 3'd1);
wire start_at_output = (pcs_tx_word[7:0] == 8'hFB) && pcs_tx_word[64];

assert property (@(posedge core_clock) disable iff (core_reset)
    $past(start_decided, 5) |-> start_at_output);
assert property (@(posedge core_clock) disable iff (core_reset)
    start_at_output |-> $past(start_decided, 5));

endmodule
