diff -ru a/rtl/mpcpdu_builder.v b/rtl/mpcpdu_builder.v
--- a/rtl/mpcpdu_builder.v
+++ b/rtl/mpcpdu_builder.v
@@ -19,7 +19,8 @@
     input             slot_mpcpdu,
     input      [3:0]  slot_index,
     output reg [7:0]  descriptor_ready,
-    output reg [63:0] build_word
+    output reg [63:0] build_word,
+    output reg        build_discovery
 );
 
 localparam KIND_PREAMBLE = 3'd1;
@@ -125,7 +126,9 @@
     endcase
 end
 
-always @(posedge clk)
+always @(posedge clk) begin
     build_word <= word;
+    build_discovery <= discovery;
+end
 
 endmodule
diff -ru a/rtl/queue_reader.v b/rtl/queue_reader.v
--- a/rtl/queue_reader.v
+++ b/rtl/queue_reader.v
@@ -35,6 +35,7 @@
     output reg [7:0]   frame_drop,
     output reg [63:0]  read_word,
     output reg [63:0]  read_correction,
+    output reg [2:0]   read_message,
     output reg         ev_underrun,
     output reg         ev_drop
 );
@@ -64,6 +65,8 @@
 wire [63:0] port_word [0:7];
 wire [63:0] port_untagged [0:7];
 wire [63:0] port_tagged [0:7];
+wire [2:0]  port_untagged_message [0:7];
+wire [2:0]  port_tagged_message [0:7];
 
 genvar port;
 genvar slot;
@@ -314,6 +317,8 @@
                                & (slot_half ? head_entry_data[127:64] : head_entry_data[63:0]);
         assign port_untagged[port] = {64{slot_select[port]}} & second_data[111:48];
         assign port_tagged[port] = {64{slot_select[port]}} & {third_data[15:0], second_data[127:80]};
+        assign port_untagged_message[port] = {3{slot_select[port]}} & first_data[114:112];
+        assign port_tagged_message[port] = {3{slot_select[port]}} & second_data[18:16];
     end
 endgenerate
 
@@ -336,21 +341,28 @@
 reg [63:0] word_any;
 reg [63:0] untagged_any;
 reg [63:0] tagged_any;
+reg [2:0]  untagged_message_any;
+reg [2:0]  tagged_message_any;
 
 always @* begin
     word_any = 64'd0;
     untagged_any = 64'd0;
     tagged_any = 64'd0;
+    untagged_message_any = 3'd0;
+    tagged_message_any = 3'd0;
     for (i = 0; i < 8; i = i + 1) begin
         word_any = word_any | port_word[i];
         untagged_any = untagged_any | port_untagged[i];
         tagged_any = tagged_any | port_tagged[i];
+        untagged_message_any = untagged_message_any | port_untagged_message[i];
+        tagged_message_any = tagged_message_any | port_tagged_message[i];
     end
 end
 
 always @(posedge clk) begin
     read_word <= word_any;
     read_correction <= network_order(slot_tagged ? tagged_any : untagged_any);
+    read_message <= slot_tagged ? tagged_message_any : untagged_message_any;
 end
 
 // EVENTS
diff -ru a/rtl/ribwort_mpcp.v b/rtl/ribwort_mpcp.v
--- a/rtl/ribwort_mpcp.v
+++ b/rtl/ribwort_mpcp.v
@@ -327,7 +327,9 @@
 wire [7:0]  frame_drop;
 wire [63:0] read_word;
 wire [63:0] read_correction;
+wire [2:0]  read_message;
 wire [63:0] build_word;
+wire        build_discovery;
 wire [2:0]  look_port;
 wire        look_first;
 wire [2:0]  word_port;
@@ -418,6 +420,7 @@
     .frame_drop(frame_drop),
     .read_word(read_word),
     .read_correction(read_correction),
+    .read_message(read_message),
     .ev_underrun(ev_underrun),
     .ev_drop(ev_drop)
 );
@@ -442,7 +445,8 @@
     .slot_mpcpdu(slot_mpcpdu),
     .slot_index(slot_index),
     .descriptor_ready(descriptor_ready),
-    .build_word(build_word)
+    .build_word(build_word),
+    .build_discovery(build_discovery)
 );
 
 stamper #(.CONTEXTS(STAMP_CONTEXTS)) u_stamper (
@@ -461,7 +465,9 @@
     .slot_tagged(slot_tagged),
     .read_word(read_word),
     .read_correction(read_correction),
+    .read_message(read_message),
     .build_word(build_word),
+    .build_discovery(build_discovery),
     .mpcp_time(mpcp_time),
     .tod_valid(tod_valid),
     .tod_sec(tod_sec),
diff -ru a/rtl/stamper.v b/rtl/stamper.v
--- a/rtl/stamper.v
+++ b/rtl/stamper.v
@@ -17,7 +17,9 @@
     input             slot_tagged,
     input      [63:0] read_word,
     input      [63:0] read_correction,
+    input      [2:0]  read_message,
     input      [63:0] build_word,
+    input             build_discovery,
     input      [31:0] mpcp_time,
     input             tod_valid,
     input      [15:0] tod_sec,
@@ -80,6 +82,7 @@
 wire [63:0]      correction [0:SLOTS-1];
 wire [31:0]      added [0:SLOTS-1];
 wire             uncorrected [0:SLOTS-1];
+wire [2:0]       message [0:SLOTS-1];
 reg  [7:0]       stamp_busy;
 wire [31:0]      mpcp_stamp [0:7];
 
@@ -277,6 +280,16 @@
 
 wire [7:0] mpcp_capture = {8{depart_valid[6] && depart_mpcpdu[6]}} & (8'd1 << depart_port[6]);
 
+// GATE KIND
+// A port starts no MPCPDU while its stamp waits for the log, so one flag a
+// port holds the kind until the entry is written.
+reg [7:0] gate_discovery;
+
+always @(posedge clk)
+    for (i = 0; i < 8; i = i + 1)
+        if (mpcpdu_start && in_select[i])
+            gate_discovery[i] <= build_discovery;
+
 // CORRECTION
 // The correction is the residence in 2^-16 ns, rounded, plus the port's
 // asymmetry. The departure fraction comes in fifths of a nanosecond, and
@@ -481,9 +494,11 @@
         reg [63:0] correction_reg;
         reg [31:0] added_reg;
         reg        uncorrected_reg;
+        reg [2:0]  message_reg;
 
-        // The claim writes the frame's own correctionField, and the result
-        // of a corrected frame replaces it; an uncorrected one keeps it.
+        // The claim writes the frame's own correctionField and messageType,
+        // and the result of a corrected frame replaces the correctionField;
+        // an uncorrected one keeps it.
         clock_gate u_gate (
             .clk(clk),
             .enable(claim_load[slot] || result_load[slot]),
@@ -494,6 +509,7 @@
         always @(posedge gated_clk) begin
             if (claim_load[slot]) begin
                 correction_reg <= read_correction;
+                message_reg <= read_message;
             end else begin
                 if (result_corrected)
                     correction_reg <= result_total;
@@ -505,6 +521,7 @@
         assign correction[slot] = correction_reg;
         assign added[slot] = added_reg;
         assign uncorrected[slot] = uncorrected_reg;
+        assign message[slot] = message_reg;
     end
 
     for (slot = 0; slot < 8; slot = slot + 1) begin : g_mpcp
@@ -586,6 +603,8 @@
 assign next_move = next_valid && (!log_valid || log_ready);
 wire [31:0] next_value = next_mpcpdu ? mpcp_stamp[next_port] : added[next_slot];
 wire        next_uncorrected = !next_mpcpdu && uncorrected[next_slot];
+wire [2:0]  next_message = next_mpcpdu ? 3'd0 : message[next_slot];
+wire        next_discovery = next_mpcpdu && gate_discovery[next_port];
 
 always @(posedge clk) begin
     if (core_reset) begin
@@ -614,7 +633,7 @@
         next_slot <= head_slot;
     end
     if (next_move) begin
-        log_entry <= {next_value, sequence_number[next_port], 11'd0, next_uncorrected, !next_mpcpdu, next_port};
+        log_entry <= {next_value, sequence_number[next_port], 7'd0, next_discovery, next_message, next_uncorrected, !next_mpcpdu, next_port};
         log_port <= next_port;
         log_mpcpdu <= next_mpcpdu;
         log_slot <= next_slot;
