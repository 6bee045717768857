--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -187,13 +187,14 @@
 
 // CORE SIDE ACCESS
 // A request found high when the core side leaves its reset may have been
-// abandoned on the control side. It is acknowledged with an error and not
-// carried out.
+// abandoned on the control side. Unless it was answered before the reset, it
+// is acknowledged with an error and not carried out.
 localparam [2:0] CORE_IDLE   = 3'd0;
 localparam [2:0] CORE_ACCESS = 3'd1;
 localparam [2:0] CORE_READ   = 3'd2;
 localparam [2:0] CORE_LOG    = 3'd3;
 localparam [2:0] CORE_DONE   = 3'd4;
+localparam [2:0] CORE_ANSWER = 3'd5;
 
 reg  [2:0]  core_state;
 reg         stale;
@@ -214,6 +215,7 @@
 wire        load_clk;
 wire        log_head_clk;
 
+wire answered  = ack & request_core;
 wire take      = (core_state == CORE_IDLE) & request_core & ~ack & ~stale;
 wire drop      = (core_state == CORE_IDLE) & request_core & ~ack & stale;
 wire accessing = core_state == CORE_ACCESS;
@@ -237,10 +239,13 @@
     access_write <= hold_write;
 end
 
+// The response is written a cycle before the acknowledge rises. A core reset
+// keeps a raised acknowledge until the request falls, so an answer once given
+// stands and the control side never loads a response that is changing.
 always @(posedge clk_core) begin
     if (core_reset) begin
-        core_state <= CORE_IDLE;
-        ack        <= 1'b0;
+        core_state <= answered ? CORE_DONE : CORE_IDLE;
+        ack        <= answered;
         stale      <= 1'b1;
         log_req_q  <= 1'b0;
     end else begin
@@ -251,10 +256,8 @@
             CORE_IDLE: begin
                 if (take)
                     core_state <= CORE_ACCESS;
-                else if (drop) begin
-                    ack        <= 1'b1;
-                    core_state <= CORE_DONE;
-                end
+                else if (drop)
+                    core_state <= CORE_ANSWER;
             end
             CORE_ACCESS: begin
                 if (log_read)
@@ -263,14 +266,15 @@
                     core_state <= CORE_READ;
             end
             CORE_READ: begin
-                ack        <= 1'b1;
-                core_state <= CORE_DONE;
+                core_state <= CORE_ANSWER;
             end
             CORE_LOG: begin
-                if (log_rd_valid) begin
-                    ack        <= 1'b1;
-                    core_state <= CORE_DONE;
-                end
+                if (log_rd_valid)
+                    core_state <= CORE_ANSWER;
+            end
+            CORE_ANSWER: begin
+                ack        <= 1'b1;
+                core_state <= CORE_DONE;
             end
             default: begin
                 if (~request_core) begin
@@ -282,19 +286,16 @@
     end
 end
 
-// Response, held until the next access
+// Response, held until the next access and never changed by a reset
 clock_gate u_response_gate (
     .clk       (clk_core),
-    .enable    (answer | core_reset),
+    .enable    (answer & ~core_reset),
     .scan_en   (scan_en),
     .gated_clk (response_clk)
 );
 
 always @(posedge response_clk) begin
-    if (core_reset) begin
-        resp_data <= 32'd0;
-        resp_err  <= 1'b0;
-    end else if (log_taken) begin
+    if (log_taken) begin
         resp_data <= log_rd_data[31:0];
         resp_err  <= 1'b0;
     end else if (drop | ~mapped_q) begin
--- a/rtl/queue_reader.v
+++ b/rtl/queue_reader.v
@@ -121,8 +121,9 @@
 
         // FETCH SIDE
         // Both compares are taken a cycle early. The read pointer moves only
-        // in the port's own cycle, and a write pointer or record one cycle
-        // old only delays a fetch.
+        // in the port's own slot, which the scheduler gives no sooner than 8
+        // cycles after the last one, also when a strobe moves the count. A
+        // write pointer or record one cycle old only delays a fetch.
         reg available;
         reg record_match;
 
--- a/rtl/tdm_scheduler.v
+++ b/rtl/tdm_scheduler.v
@@ -80,8 +80,9 @@
             pre_select <= 8'b0000_0010;
             pre_port <= 3'd1;
             tdm_aligned <= 1'b1;
-            // A realigned count can serve a port twice within its round, so
-            // decisions stop for one round and every port's state stays whole.
+            // A moved count serves some ports again within fewer than 8
+            // cycles, so decisions and queue services stop for one round and
+            // every port's state stays whole.
             if (tdm_aligned && !pre_select[0]) begin
                 ev_strobe_realign <= 1'b1;
                 hold_count <= 4'd8;
@@ -96,8 +97,9 @@
 // CODEWORD POSITIONS
 // The registered flag in the pre-stage belongs to the previous slot of the
 // pre-stage port, so the position is read, corrected and written back here.
+// In a strobe cycle that slot was port 0's, whatever port the count gave it,
+// so port 0 steps and takes the flag there.
 reg [4:0] position [0:7];
-reg [4:0] position_now;
 reg       aligned_now;
 reg       enable_now;
 reg       descriptor_now;
@@ -114,9 +116,6 @@
 reg       frame_drop_now;
 
 always @* begin
-    position_now = 5'd0;
-    for (i = 0; i < 8; i = i + 1)
-        position_now = position_now | (position[i] & {5{pre_select[i]}});
     aligned_now = |(cw_aligned & pre_select);
     enable_now = |(port_enable & pre_select);
     descriptor_now = |(descriptor_ready & pre_select);
@@ -136,15 +135,15 @@
 end
 
 // Every port's next position is worked out in parallel, and the pre-stage
-// port picks its own, so the selection is the last step.
+// port picks its own for the decision, so the selection is the last step.
 reg  [4:0] position_next_of [0:7];
 reg  [7:0] data_next_of;
-reg  [4:0] position_next;
+reg  [7:0] realign_of;
 reg        data_next;
 wire       aligned_next = aligned_now | codeword_flag;
+wire [7:0] step_select = strobe ? 8'b0000_0001 : pre_select;
 
 always @* begin
-    position_next = 5'd0;
     data_next = 1'b0;
     for (i = 0; i < 8; i = i + 1) begin
         if (codeword_flag)
@@ -154,7 +153,7 @@
         else
             position_next_of[i] = position[i] + 5'd1;
         data_next_of[i] = position_next_of[i] < 5'd27;
-        position_next = position_next | (position_next_of[i] & {5{pre_select[i]}});
+        realign_of[i] = cw_aligned[i] && (position[i] != 5'd0);
         data_next = data_next | (data_next_of[i] & pre_select[i]);
     end
 end
@@ -166,12 +165,12 @@
         for (i = 0; i < 8; i = i + 1)
             position[i] <= 5'd0;
     end else begin
-        ev_cw_realign <= tdm_aligned && codeword_flag && aligned_now && (position_now != 5'd0);
+        ev_cw_realign <= tdm_aligned && codeword_flag && |(realign_of & step_select);
         if (tdm_aligned) begin
             for (i = 0; i < 8; i = i + 1)
-                if (pre_select[i]) begin
-                    position[i] <= position_next;
-                    cw_aligned[i] <= aligned_next;
+                if (step_select[i]) begin
+                    position[i] <= position_next_of[i];
+                    cw_aligned[i] <= cw_aligned[i] | codeword_flag;
                 end
         end
     end
@@ -179,8 +178,12 @@
 
 // DECISION INPUTS
 // No decision runs while the hold count that the decision cycle will see
-// is above zero.
+// is above zero. Queues and grant slots are served only where a decision
+// may run, because the reader's fetch compares expect a port's pointers to
+// move at most once in 8 cycles. Nothing is served before the first strobe,
+// so the count's jump to port 1 there serves no port early either.
 wire hold_ends = (hold_count <= 4'd1) && !(strobe && tdm_aligned && !pre_select[0]);
+wire serve = tdm_aligned && hold_ends;
 
 reg [7:0] decide_select;
 reg [2:0] decide_port;
@@ -210,9 +213,9 @@
         decide_port <= 3'd0;
         decide_data <= 1'b0;
     end else begin
-        decide_select <= pre_select;
+        decide_select <= pre_select & {8{serve}};
         decide_port <= pre_port;
-        decide_data <= tdm_aligned && aligned_next && data_next && hold_ends;
+        decide_data <= serve && aligned_next && data_next;
     end
     decide_enable <= enable_now;
     decide_descriptor <= descriptor_now;
--- a/rtl/ingress.v
+++ b/rtl/ingress.v
@@ -18,7 +18,6 @@
     input  [55:0]  rd_ptr_fab,
     output [7:0]   rec_push,
     output [11:0]  rec_data,
-    input  [7:0]   rec_full,
     input          scan_en
 );
 
@@ -32,8 +31,10 @@
 wire transfer = fab_tvalid & ready_q;
 wire first_in = ~in_frame[fab_tdest];
 
+// Every fabric reset ends the frames being received, so the next beat of
+// each port starts a new frame.
 always @(posedge clk_fab) begin
-    if (fab_joint_reset)
+    if (fab_reset)
         in_frame <= 8'd0;
     else if (transfer)
         in_frame[fab_tdest] <= ~fab_tlast;
@@ -66,17 +67,16 @@
 
 // PORT STATE
 reg [6:0] write_ptr [0:7];              // next entry to write
-reg [6:0] last_ptr [0:7];               // last entry written
 reg [6:0] safe_ptr [0:7];               // entries below it may be published
 reg [6:0] publish_ptr [0:7];
 reg [6:0] owed [0:7];                   // credits still to return
 reg [6:0] read_ptr_last [0:7];
 reg [7:0] open;                         // header written, record not pushed
+reg [7:0] ending;                       // aborted, end entry not yet placed
 reg [7:0] drop;                         // dropping beats up to fab_tlast
 reg [7:0] credit_q;
 reg [7:0] push_q;
 reg [11:0] record_q;
-reg       aborting;
 
 // BEAT STAGE
 reg beat_valid;
@@ -85,23 +85,19 @@
 reg  [7:0] room_two;                    // port has two free entries
 reg  [7:0] room_one;
 reg  [6:0] port_write_ptr;
-reg  [6:0] port_last_ptr;
 wire       stage_active   = beat_valid & ~fab_reset;
 wire       header_phase   = beat_first & ~header_done;
 wire       continuing     = ~beat_first;
 wire       port_dropping  = |(beat_select & (drop | ~open));
-wire       frame_room     = |(beat_select & room_two & ~rec_full);
+wire       frame_room     = |(beat_select & room_two & ~ending);
 wire       port_room      = |(beat_select & room_one);
 
 // The beat's port selects its state by a one-hot AND-OR, which keeps the
 // port's decode off the wide per-port muxes.
 always @(*) begin
     port_write_ptr = 7'd0;
-    port_last_ptr  = 7'd0;
-    for (p = 0; p < 8; p = p + 1) begin
+    for (p = 0; p < 8; p = p + 1)
         port_write_ptr = port_write_ptr | ({7{beat_select[p]}} & write_ptr[p]);
-        port_last_ptr  = port_last_ptr | ({7{beat_select[p]}} & last_ptr[p]);
-    end
 end
 
 wire write_header   = stage_active & header_phase & frame_room;
@@ -140,6 +136,30 @@
 assign wr_addr = {|(beat_select & 8'hAA), port_write_ptr[5:0]};
 assign wr_data = header_phase ? {64'd0, beat_user} : beat_data;
 
+// END ENTRIES
+// An aborted frame ends on an entry of its own, placed after every entry it
+// wrote. Its entries are published as they are written and the reader may
+// already hold the newest, so the record must name an entry the reader has
+// not seen yet. The end entry carries no data and is never written to the
+// macro; it takes a free entry whose credit has not been handed out, which
+// the source then gets back when the core side drops it. One is placed per
+// cycle, outside the cycles in which the beat stage can push a record.
+wire       record_busy = beat_valid & beat_last & (~beat_first | header_done);
+reg  [7:0] owed_any;
+reg  [7:0] place;                       // end entry placed, lowest port first
+reg  [6:0] place_ptr;
+wire [7:0] place_ready = ending & room_one & owed_any & {8{~record_busy}};
+wire       place_any   = |place_ready;
+
+always @(*) begin
+    place_ptr = 7'd0;
+    for (p = 0; p < 8; p = p + 1) begin
+        owed_any[p] = owed[p] != 7'd0;
+        place[p]    = place_ready[p] & ~(|(place_ready & ((8'd1 << p) - 8'd1)));
+        place_ptr   = place_ptr | ({7{place[p]}} & write_ptr[p]);
+    end
+end
+
 // ROOM
 // The free room of every port is registered, counting this cycle's write,
 // so that the beat decision only selects a flag. A read pointer that moves
@@ -153,7 +173,7 @@
 
 always @(posedge clk_fab) begin
     for (p = 0; p < 8; p = p + 1) begin
-        if (write_any && beat_select[p]) begin
+        if ((write_any && beat_select[p]) || place[p]) begin
             room_two[p] <= used_now[p] <= 7'd61;
             room_one[p] <= used_now[p] <= 7'd62;
         end else begin
@@ -163,47 +183,18 @@
     end
 end
 
-// ABORT SEQUENCE
-// A fabric reset ends every open frame as aborted, one record per cycle.
-wire       sequencer_on   = (fab_reset | aborting) & ~fab_joint_reset;
-wire       abort_push     = sequencer_on & (|open);
-reg  [7:0] abort_pick;                  // lowest open port
-reg  [6:0] abort_last;                  // its last written entry
-
-always @(*) begin
-    abort_pick = 8'd0;
-    abort_last = 7'd0;
-    for (p = 0; p < 8; p = p + 1) begin
-        abort_pick[p] = open[p] & ~(|(open & ((8'd1 << p) - 8'd1)));
-        abort_last    = abort_last | ({7{abort_pick[p]}} & last_ptr[p]);
-    end
-end
-
-wire aborts_left = |(open & ~abort_pick);
-
+// RECORDS
+// A frame's last beat and an end entry never share a cycle.
 always @(posedge clk_fab) begin
     if (fab_joint_reset)
-        aborting <= 1'b0;
+        push_q <= 8'd0;
     else
-        aborting <= fab_reset | (aborting & aborts_left);
-end
+        push_q <= ({8{end_frame}} & beat_select) | place;
 
-// RECORDS
-always @(posedge clk_fab) begin
-    if (fab_joint_reset) begin
-        push_q <= 8'd0;
-    end else if (abort_push) begin
-        push_q   <= abort_pick;
-        record_q <= {1'b1, 4'hF, abort_last};
-    end else if (end_frame) begin
-        push_q   <= beat_select;
+    if (place_any)
+        record_q <= {1'b1, 4'hF, place_ptr};
+    else if (end_frame)
         record_q <= {1'b0, last_lane, port_write_ptr};
-    end else if (overflow) begin
-        push_q   <= beat_select;
-        record_q <= {1'b1, 4'hF, port_last_ptr};
-    end else begin
-        push_q <= 8'd0;
-    end
 end
 
 // FRAME STATE
@@ -211,24 +202,25 @@
     for (p = 0; p < 8; p = p + 1) begin
         if (fab_joint_reset) begin
             write_ptr[p] <= 7'd0;
-            last_ptr[p]  <= 7'd127;
             open[p]      <= 1'b0;
+            ending[p]    <= 1'b0;
             drop[p]      <= 1'b0;
         end else begin
-            if (write_any && beat_select[p]) begin
+            if ((write_any && beat_select[p]) || place[p])
                 write_ptr[p] <= write_ptr[p] + 7'd1;
-                last_ptr[p]  <= write_ptr[p];
-            end
 
-            if (abort_push && abort_pick[p])
+            if (fab_reset)
                 open[p] <= 1'b0;
             else if (write_header && beat_select[p])
                 open[p] <= 1'b1;
             else if ((end_frame | overflow) && beat_select[p])
                 open[p] <= 1'b0;
 
+            ending[p] <= (ending[p] & ~place[p]) | (fab_reset & open[p])
+                       | (overflow & beat_select[p]);
+
             if (fab_reset)
-                drop[p] <= in_frame[p];
+                drop[p] <= 1'b0;
             else if ((drop_first | overflow) && ~beat_last && beat_select[p])
                 drop[p] <= 1'b1;
             else if (drop_continued && beat_last && beat_select[p])
@@ -238,18 +230,18 @@
 end
 
 // PUBLISHED POINTERS
-// An entry becomes safe once the next entry of its frame is written, and a
-// frame's last entry in the cycle after its record left. The published
-// pointer follows the safe one a step per cycle, which puts the last entry
-// two cycles after the record and keeps the Gray code to one bit a cycle.
+// An entry is safe once written, but a frame's last entry, or an aborted
+// frame's end entry, only in the cycle after its record left. The published
+// pointer follows the safe one a step per cycle, which puts such an entry
+// two cycles after its record and keeps the Gray code to one bit a cycle.
 always @(posedge clk_fab) begin
     for (p = 0; p < 8; p = p + 1) begin
         if (fab_joint_reset) begin
             safe_ptr[p]    <= 7'd0;
             publish_ptr[p] <= 7'd0;
         end else begin
-            if (write_data && beat_select[p])
-                safe_ptr[p] <= write_ptr[p];
+            if (write_any && beat_select[p] && !beat_last)
+                safe_ptr[p] <= write_ptr[p] + 7'd1;
             else if (push_q[p])
                 safe_ptr[p] <= write_ptr[p];
             if (publish_ptr[p] != safe_ptr[p])
@@ -261,10 +253,13 @@
 // CREDITS
 // While in reset the count owed is the free room of the port, which is what
 // a source that has cleared its count may use. Credits of dropped beats are
-// added one cycle late, off the beat decision's path.
-reg [1:0] drop_credits;
-reg [1:0] drop_credits_q;
-reg [7:0] drop_select_q;
+// added one cycle late, off the beat decision's path. An aborted frame that
+// waits for room for its end entry holds back the credit of the first entry
+// freed, which the end entry then takes.
+reg  [1:0] drop_credits;
+reg  [1:0] drop_credits_q;
+reg  [7:0] drop_select_q;
+wire [7:0] credit_now = owed_any & ~(ending & room_one);
 
 always @(*) begin
     if (drop_first)
@@ -284,23 +279,28 @@
     for (p = 0; p < 8; p = p + 1) begin
         read_ptr_last[p] <= rd_ptr_fab[7*p +: 7];
         if (fab_reset) begin
-            owed[p]     <= 7'd64 - (write_ptr[p] - rd_ptr_fab[7*p +: 7]);
+            owed[p]     <= 7'd64 - used_now[p] - {6'd0, place[p]};
             credit_q[p] <= 1'b0;
         end else begin
             owed[p] <= owed[p]
                        + (rd_ptr_fab[7*p +: 7] - read_ptr_last[p])
                        + (drop_select_q[p] ? {5'd0, drop_credits_q} : 7'd0)
-                       - {6'd0, owed[p] != 7'd0};
-            credit_q[p] <= owed[p] != 7'd0;
+                       - {6'd0, credit_now[p]} - {6'd0, place[p]};
+            credit_q[p] <= credit_now[p];
         end
     end
 end
 
 // READY
 always @(posedge clk_fab) begin
-    ready_q <= ~fab_reset & ~(sequencer_on & aborts_left) & ~(transfer & first_in);
+    ready_q <= ~fab_reset & ~(transfer & first_in);
 end
 
+// CHECKS
+// The check waits for a known reset level, so that it holds from power-up.
+assert property (@(posedge clk_fab) disable iff (fab_joint_reset !== 1'b0)
+    !(write_any && |(beat_select & place)));
+
 // OUTPUTS
 genvar port;
 generate
--- a/rtl/queue_pair.v
+++ b/rtl/queue_pair.v
@@ -12,8 +12,6 @@
     input          rec_push_0,
     input          rec_push_1,
     input  [11:0]  rec_push_data,
-    output         rec_full_0,
-    output         rec_full_1,
     input          clk_core,
     input          core_joint_reset,
     input          rd_en,
@@ -50,12 +48,12 @@
     end
 endfunction
 
-function automatic [4:0] record_binary_of;
-    input [4:0] gray;
+function automatic [5:0] record_binary_of;
+    input [5:0] gray;
     integer bit_index;
     begin
-        record_binary_of[4] = gray[4];
-        for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
+        record_binary_of[5] = gray[5];
+        for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1)
             record_binary_of[bit_index] = record_binary_of[bit_index + 1] ^ gray[bit_index];
     end
 endfunction
@@ -79,7 +77,6 @@
 wire [1:0]  pop_ports     = {rec_pop_1, rec_pop_0};
 wire [13:0] rd_ptr_fab_ports;
 wire [13:0] wr_ptr_core_ports;
-wire [1:0]  full_ports;
 wire [1:0]  valid_ports;
 wire [23:0] record_ports;
 
@@ -87,8 +84,6 @@
 assign rd_ptr_fab_1  = rd_ptr_fab_ports[13:7];
 assign wr_ptr_core_0 = wr_ptr_core_ports[6:0];
 assign wr_ptr_core_1 = wr_ptr_core_ports[13:7];
-assign rec_full_0    = full_ports[0];
-assign rec_full_1    = full_ports[1];
 assign rec_valid_0   = valid_ports[0];
 assign rec_valid_1   = valid_ports[1];
 assign rec_data_0    = record_ports[11:0];
@@ -113,8 +108,9 @@
             wr_gray <= gray_of(wr_ptr_ports[7*port +: 7]);
     end
 
-    // The check waits for a known reset level, so that it holds from power-up.
-    assert property (@(posedge clk_fab) disable iff (fab_joint_reset !== 1'b0)
+    // The check waits for a known reset level and known pointers, since the
+    // pointers stay unknown from power-up until the joint reset clears them.
+    assert property (@(posedge clk_fab) disable iff (fab_joint_reset !== 1'b0 || $isunknown(wr_gray))
         wr_ptr_ports[7*port +: 7] - binary_of(wr_gray) <= 7'd1);
 
     synchronizer #(
@@ -173,45 +169,33 @@
     assign rd_ptr_fab_ports[7*port +: 7] = rd_ptr_fab_q;
 
     // RECORD FIFO WRITE SIDE
-    reg  [4:0]   rec_rd_gray;                // read side, back to the write side
-    reg  [4:0]   rec_wr_index;
-    reg  [4:0]   rec_wr_gray;
-    reg          rec_full_q;
-    wire [4:0]   rec_rd_gray_fab;
-    wire [191:0] rec_words;
-    wire [4:0]   rec_wr_index_next = rec_wr_index + {4'd0, push_ports[port]};
-    wire [4:0]   rec_rd_index_fab  = record_binary_of(rec_rd_gray_fab);
-    wire [4:0]   rec_occupancy     = rec_wr_index_next - rec_rd_index_fab;
+    // Every frame takes two entries at least, a header and its last entry,
+    // so a queue of 64 entries holds at most 32 frames whose records the
+    // core side has not loaded. The FIFO of 32 records can therefore take
+    // every push and needs no full flag.
+    reg  [5:0]   rec_wr_index;
+    reg  [5:0]   rec_wr_gray;
+    wire [383:0] rec_words;
+    wire [5:0]   rec_wr_index_next = rec_wr_index + 6'd1;
 
     always @(posedge clk_fab) begin
         if (fab_joint_reset) begin
-            rec_wr_index <= 5'd0;
-            rec_wr_gray  <= 5'd0;
+            rec_wr_index <= 6'd0;
+            rec_wr_gray  <= 6'd0;
         end else if (push_ports[port]) begin
             rec_wr_index <= rec_wr_index_next;
             rec_wr_gray  <= rec_wr_index_next ^ (rec_wr_index_next >> 1);
         end
     end
 
-    // Full is raised at 15 records. A frame that starts while the record of
-    // the frame before is still on its way then has room for its own.
-    always @(posedge clk_fab) begin
-        if (fab_joint_reset)
-            rec_full_q <= 1'b0;
-        else
-            rec_full_q <= rec_occupancy[4] | (rec_occupancy[3:0] == 4'd15);
-    end
-
-    assign full_ports[port] = rec_full_q;
-
     // One gate per record word
-    for (entry = 0; entry < 16; entry = entry + 1) begin : record_entry
+    for (entry = 0; entry < 32; entry = entry + 1) begin : record_entry
         wire       entry_clk;
         reg [11:0] word;
 
         clock_gate u_gate (
             .clk       (clk_fab),
-            .enable    (push_ports[port] && rec_wr_index[3:0] == entry),
+            .enable    (push_ports[port] && rec_wr_index[4:0] == entry),
             .scan_en   (scan_en),
             .gated_clk (entry_clk)
         );
@@ -222,27 +206,20 @@
         assign rec_words[12*entry +: 12] = word;
     end
 
-    synchronizer #(
-        .WIDTH (5)
-    ) u_rec_rd_sync (
-        .clk      (clk_fab),
-        .async_in (rec_rd_gray),
-        .sync_out (rec_rd_gray_fab)
-    );
-
     // RECORD FIFO READ SIDE
     // The head record sits in a register loaded when the synchronized write
     // pointer shows a new record, so the record words cross as held data.
-    reg  [4:0]  rec_rd_index;
+    reg  [5:0]  rec_rd_index;
+    reg  [5:0]  rec_rd_gray;
     reg         rec_valid_q;
     reg  [11:0] rec_head;
-    wire [4:0]  rec_wr_gray_core;
-    wire [4:0]  rec_rd_index_next = rec_rd_index + 5'd1;
+    wire [5:0]  rec_wr_gray_core;
+    wire [5:0]  rec_rd_index_next = rec_rd_index + 6'd1;
     wire        rec_available     = rec_rd_gray != rec_wr_gray_core;
     wire        rec_load          = rec_available & (~rec_valid_q | pop_ports[port]);
 
     synchronizer #(
-        .WIDTH (5)
+        .WIDTH (6)
     ) u_rec_wr_sync (
         .clk      (clk_core),
         .async_in (rec_wr_gray),
@@ -251,8 +228,8 @@
 
     always @(posedge clk_core) begin
         if (core_joint_reset) begin
-            rec_rd_index <= 5'd0;
-            rec_rd_gray  <= 5'd0;
+            rec_rd_index <= 6'd0;
+            rec_rd_gray  <= 6'd0;
             rec_valid_q  <= 1'b0;
         end else if (rec_load) begin
             rec_rd_index <= rec_rd_index_next;
@@ -265,9 +242,14 @@
 
     always @(posedge clk_core) begin
         if (rec_load)
-            rec_head <= rec_words[12*rec_rd_index[3:0] +: 12];
+            rec_head <= rec_words[12*rec_rd_index[4:0] +: 12];
     end
 
+    // The synchronized write pointer lags the pushes, so it never shows
+    // more records than were pushed and not yet loaded.
+    assert property (@(posedge clk_core) disable iff (core_joint_reset !== 1'b0)
+        record_binary_of(rec_wr_gray_core) - rec_rd_index <= 6'd32);
+
     assign valid_ports[port]           = rec_valid_q;
     assign record_ports[12*port +: 12] = rec_head;
 
--- a/rtl/ribwort_mpcp.v
+++ b/rtl/ribwort_mpcp.v
@@ -68,21 +68,94 @@
 wire fab_reset;
 wire tod_reset;
 wire apb_reset;
-wire core_n_in_fab;
-wire fab_n_in_core;
 
 reset_synchronizer u_core_reset (.clk(core_clock), .rst_n_async(rst_core_n), .reset_sync(core_reset));
 reset_synchronizer u_fab_reset (.clk(fab_clock), .rst_n_async(rst_fab_n), .reset_sync(fab_reset));
 reset_synchronizer u_tod_reset (.clk(tod_clock), .rst_n_async(rst_tod_n), .reset_sync(tod_reset));
 reset_synchronizer u_apb_reset (.clk(apb_clock), .rst_n_async(rst_apb_n), .reset_sync(apb_reset));
 
-// Each side sees the other's raw reset through its own synchronizer, so
-// the joint reset needs both pins low at once.
-synchronizer #(.WIDTH(1)) u_core_n_in_fab (.clk(fab_clock), .async_in(rst_core_n), .sync_out(core_n_in_fab));
-synchronizer #(.WIDTH(1)) u_fab_n_in_core (.clk(core_clock), .async_in(rst_fab_n), .sync_out(fab_n_in_core));
+// JOINT RESET
+// The core side takes the joint decision and both sides carry it out:
+//  1. From its reset on, the fabric side holds its own logic and raises
+//     join_request.
+//  2. The core side sets join_decision in every cycle in which it sees the
+//     request during its own reset, and from then on holds its queue-side
+//     state cleared. It acknowledges the request only while out of reset.
+//  3. Once out of reset and acknowledged, the fabric side drops the request
+//     and waits for the acknowledge to fall. The decision is final by then,
+//     since it was set at least a cycle before the acknowledge fell.
+//  4. On a joint decision the fabric side clears its own queue state for
+//     four cycles, and then drops join_busy. The core side lets its state
+//     go when it sees join_busy low, and clears join_decision.
+// Each side clears its pointers only while the other side holds its
+// receivers of them in reset: the core side clears first and holds until
+// the fabric side is done, and the fabric side's receivers are held from
+// before the core side clears until its cleared pointers have crossed. A
+// fabric reset that comes while the request is low raises it again only
+// after the acknowledge has fallen, and the decision stays set until the
+// fabric side has carried it out, so resets that overlap a handshake merge
+// into one. Every handshake register is known once both resets have acted.
+wire join_request_core;
+wire join_busy_core;
+wire join_acknowledge_fab;
+wire join_decision_fab;
+
+// Fabric side
+reg       join_request;
+reg       join_waiting;                 // request dropped, acknowledge still high
+reg       join_clearing;
+reg       join_busy;
+reg [1:0] join_count;
+
+wire join_enter_clear = join_waiting & ~join_acknowledge_fab & ~fab_reset & join_decision_fab;
+wire join_request_next = (fab_reset & ~(join_waiting & join_acknowledge_fab))
+                       | (join_request & ~join_acknowledge_fab);
+wire join_waiting_next = (join_request & join_acknowledge_fab & ~fab_reset)
+                       | (join_waiting & join_acknowledge_fab);
+wire join_clearing_next = ~fab_reset & (join_enter_clear | (join_clearing & (join_count != 2'd0)));
+
+always @(posedge fab_clock) begin
+    join_request  <= join_request_next;
+    join_waiting  <= join_waiting_next;
+    join_clearing <= join_clearing_next;
+    join_busy     <= join_request_next | join_waiting_next | join_clearing_next;
+
+    if (fab_reset)
+        join_count <= 2'd0;
+    else if (join_enter_clear)
+        join_count <= 2'd3;
+    else if (join_count != 2'd0)
+        join_count <= join_count - 2'd1;
+end
+
+wire fab_hold = fab_reset | join_busy;
+wire fab_joint_reset = join_clearing;
+
+synchronizer #(.WIDTH(2)) u_join_to_core (
+    .clk(core_clock),
+    .async_in({join_busy, join_request}),
+    .sync_out({join_busy_core, join_request_core})
+);
 
-wire fab_joint_reset = fab_reset & ~core_n_in_fab;
-wire core_joint_reset = core_reset & ~fab_n_in_core;
+// Core side
+reg join_ready;
+reg join_acknowledge;
+reg join_decision;
+
+always @(posedge core_clock) begin
+    join_ready       <= join_request_core & ~core_reset;
+    join_acknowledge <= join_ready;
+    join_decision    <= (join_request_core & core_reset)
+                      | (join_decision & (join_request_core | join_busy_core));
+end
+
+wire core_joint_reset = join_decision;
+
+synchronizer #(.WIDTH(2)) u_join_to_fab (
+    .clk(fab_clock),
+    .async_in({join_decision, join_acknowledge}),
+    .sync_out({join_decision_fab, join_acknowledge_fab})
+);
 
 // FABRIC SIDE AND QUEUES
 wire [3:0]   queue_wr_en;
@@ -92,11 +165,10 @@
 wire [55:0]  rd_ptr_fab;
 wire [7:0]   rec_push;
 wire [11:0]  rec_push_data;
-wire [7:0]   rec_full;
 
 ingress u_ingress (
     .clk_fab(fab_clock),
-    .fab_reset(fab_reset),
+    .fab_reset(fab_hold),
     .fab_joint_reset(fab_joint_reset),
     .fab_tdata(fab_tdata),
     .fab_tkeep(fab_tkeep),
@@ -113,7 +185,6 @@
     .rd_ptr_fab(rd_ptr_fab),
     .rec_push(rec_push),
     .rec_data(rec_push_data),
-    .rec_full(rec_full),
     .scan_en(scan_en)
 );
 
@@ -142,8 +213,6 @@
             .rec_push_0(rec_push[2 * pair]),
             .rec_push_1(rec_push[2 * pair + 1]),
             .rec_push_data(rec_push_data),
-            .rec_full_0(rec_full[2 * pair]),
-            .rec_full_1(rec_full[2 * pair + 1]),
             .clk_core(core_clock),
             .core_joint_reset(core_joint_reset),
             .rd_en(pair_rd_en[pair]),
