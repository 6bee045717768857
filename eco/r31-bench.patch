--- a/tb/mpcp_harness.sv
+++ b/tb/mpcp_harness.sv
@@ -80,6 +80,7 @@
   longint  apb_first_edge_ps;
   longint  fab_first_edge_ps;
   bit      fab_clock_held;
+  bit      tod_clock_held;
   longint  tod_period_ps;
   longint  tod_first_edge_ps;
   int      measure_codewords;
@@ -103,6 +104,7 @@
   longint  fab_reset_assert;
   longint  fab_reset_release;
   bit      fab_pin_last;
+  bit      joint_reset_due;               // the next core reset comes with a fabric reset, as one joint reset
   bit      fab_checking;
   longint  apb_reset_assert;
   longint  apb_reset_release;
@@ -212,6 +214,8 @@
   int         old_tdm_phase;
   longint     old_count_end;                  // first cycle after the words of a moved strobe's old count
   bit         realign_cut[8];                 // frame in progress when the strobe moved, owed an /E/
+  bit         slot_positions_kept;            // codeword positions run on through a moved strobe
+  longint     realign_settle_end;             // until then a cut frame may still wait for its /E/
   int         port_state[8];
   int         port_position[8];
 
@@ -232,6 +236,7 @@
   int         rx_frames;
   int         rx_mpcpdus;
   int         rx_errors_seen;
+  real        underrun_age_limit_ns;          // 0 leaves the age of a starved frame's entries unchecked
 
   // SCOREBOARD
   line_event  line_events[$];
@@ -574,6 +579,15 @@
   endfunction
 
   function automatic void scoreboard_reset();
+    // A joint reset empties every queue, so nothing queued before it leaves
+    // or counts, not even the frame it cut on the line.
+    if (joint_reset_due) begin
+      for (int p = 0; p < 8; p++)
+        expected_frames[p].delete();
+      cut_at_reset = 0;
+      cut_ports = 0;
+      joint_reset_due = 0;
+    end
     for (int p = 0; p < 8; p++) begin
       int marked;
       int limit;
@@ -631,6 +645,7 @@
     item.previous_end = rx_previous_end[port];
     item.llid = rx_llid[port];
     item.crossed_parity = rx_crossed_parity[port];
+    item.end_ps = core_edge_ps;
     line_events.push_back(item);
     rx_in_frame[port] = 0;
     rx_last_word_cycle[port] = core_cycle;
@@ -687,8 +702,12 @@
     port = item.port;
     if (item.bytes.size() >= 6 && get_field(item.bytes, 0, 6) == MPCP_DESTINATION)
       return;
+    while (expected_frames[port].size() > 1 && expected_frames[port][0].absent_ok
+           && !(expected_frames[port][0].llid == item.llid && prefix_matches(expected_frames[port][0], item.bytes)))
+      frame_absent(expected_frames[port].pop_front());
     if (expected_frames[port].size() > 0 && expected_frames[port][0].llid == item.llid
         && prefix_matches(expected_frames[port][0], item.bytes)) begin
+      expected_frames[port][0].absent_ok = 1;
       void'(expected_frames[port].pop_front());
       cut_at_reset++;
       cut_ports[port] = 1;
@@ -912,6 +931,9 @@
     end
     void'(expected_frames[port].pop_front());
     start_rule_check(item, frame);
+    frame.error_bytes = item.bytes.size();
+    if (underrun_age_limit_ns > 0.0 && frame.counts_as_underrun && !frame.must_not_complete)
+      underrun_age_check(item, frame);
     if (frame.must_leave)
       fail($sformatf("port %0d frame %0d ends with /E/, though it must leave whole", port, frame.id));
     if (frame.counts_as_drop)
@@ -921,6 +943,20 @@
     rx_last_was_event[port] = 0;
   endfunction
 
+  // A starved frame may end only at an entry that had not arrived in time,
+  // so the beat whose bytes the /E/ word replaces must not be an old one.
+  function automatic void underrun_age_check(line_event item, frame_item frame);
+    int  missing;
+    real age_ns;
+    missing = item.bytes.size() / 16;
+    if (missing >= frame.beat_ns.size())
+      return;
+    age_ns = real'(item.end_ps) / 1000.0 - frame.beat_ns[missing];
+    if (age_ns > underrun_age_limit_ns)
+      fail($sformatf("port %0d frame %0d of %0d beats ends with /E/ after %0d bytes, though its beat %0d was transferred %0.1f ns before the /E/ word",
+                     item.port, frame.id, frame.beats, item.bytes.size(), missing, age_ns));
+  endfunction
+
   // A frame in progress when the strobe moved ends with /E/ and counts in
   // no counter but the strobe's own.
   function automatic void rx_realign_end(line_event item);
@@ -1123,15 +1159,16 @@
     // cycle and the seven after it were decided before the block could see
     // it, so they still follow the old count. From then on every frame in
     // progress owes an /E/, and no position is known until the port's next
-    // flag.
+    // flag, unless the PCS ran each port's codeword on through the move.
     owner = port;
     if (tdm_aligned && old_count_end >= 0 && core_cycle < old_count_end)
       owner = int'(modulo(core_cycle - old_tdm_phase, 8));
     else if (tdm_aligned) begin
       if (old_count_end >= 0) begin
         old_count_end = -1;
+        realign_settle_end = core_cycle + 8;
         for (int p = 0; p < 8; p++) begin
-          if (port_state[p] != UNALIGNED)
+          if (port_state[p] != UNALIGNED && !slot_positions_kept)
             port_state[p] = UNKNOWN;
           realign_cut[p] = rx_in_frame[p];
         end
@@ -1156,6 +1193,10 @@
         fail($sformatf("port %0d sends %h in parity slot %0d", owner, word, port_position[owner]));
       if (rx_in_frame[owner] && rx_bytes[owner].size() < 34)
         rx_crossed_parity[owner] = 1;
+    end else if (realign_cut[owner] && core_cycle < realign_settle_end) begin
+      // The first round after the old count's words may still be idle for
+      // a cut frame, since the block takes a cycle to see the strobe
+      // disagree. Its /E/ is due in its next data slot.
     end else
       rx_data_slot(owner, word, core_state == CUT);
 
@@ -1432,6 +1473,7 @@
     end else
       credits[tm_port] -= 1;
     frame.beats_sent++;
+    frame.beat_ns.push_back(now_ns() + real'(fab_period_ps) / 2000.0);
     if (!frame.start_ready && (frame.beats_sent >= 32 || frame.beats_sent == frame.beats)) begin
       frame.start_ready = 1;
       frame.start_ready_time = now_ns();
@@ -1441,6 +1483,8 @@
     tm_holding = 0;
   endfunction
 
+  // The source abandons each frame that the reset cut and starts the port
+  // again with a first beat, whether or not the core side was reset too.
   function automatic void fab_reset_seen();
     for (int p = 0; p < 8; p++) begin
       credits[p] = 0;
@@ -1451,6 +1495,8 @@
         tm_frames[p][0].error_end_ok = tm_frames[p][0].beats_sent >= 32;
         tm_frames[p][0].must_not_complete = 1;
         tm_frames[p][0].counts_as_drop = 1;
+        tm_frames[p][0].must_leave = 0;
+        void'(tm_frames[p].pop_front());
       end
     end
     tm_holding = 0;
@@ -1837,13 +1883,17 @@
     #0.1;
   endtask
 
-  task automatic assert_core_reset();
-    at_core_offset();
+  function automatic void lower_core_pin();
     rst_core_n = 0;
     core_reset_assert = core_cycle;
     core_reset_assert_ps = now_ps();
     add_tod_window(0, now_ns(), now_ns() + 60.0);
     add_tod_window(1, now_ns() + 60.0, NEVER);
+  endfunction
+
+  task automatic assert_core_reset();
+    at_core_offset();
+    lower_core_pin();
   endtask
 
   function automatic void release_core_pin();
@@ -1863,16 +1913,35 @@
     release_core_pin();
   endtask
 
+  function automatic void lower_fab_pin();
+    rst_fab_n = 0;
+    fab_reset_assert = fab_cycle;
+  endfunction
+
+  function automatic void release_fab_pin();
+    rst_fab_n = 1;
+    fab_reset_release = fab_cycle;
+  endfunction
+
   task automatic pulse_fab_reset(input int cycles);
     @(negedge fab_clk);
     #0.1;
-    rst_fab_n = 0;
-    fab_reset_assert = fab_cycle;
+    lower_fab_pin();
     repeat (cycles)
       @(negedge fab_clk);
     #0.1;
-    rst_fab_n = 1;
-    fab_reset_release = fab_cycle;
+    release_fab_pin();
+  endtask
+
+  // Both pins fall together and stay low for low_ns, at least the 40 ns of a
+  // joint reset. The core pin rises clear of any codeword flag.
+  task automatic joint_reset(input real low_ns);
+    joint_reset_due = 1;
+    assert_core_reset();
+    lower_fab_pin();
+    #(low_ns);
+    release_fab_pin();
+    release_core_reset();
   endtask
 
   // The pin falls and rises 0.5 ns after falling edges of tod_clk. The
@@ -1938,6 +2007,13 @@
     fab_clock_held = 0;
   endtask
 
+  // The time source's clock stops low after a whole cycle, as when the
+  // timing unit loses it, and stays stopped to the end of the run.
+  task automatic stop_tod_clock();
+    tod_clock_held = 1;
+    #(real'(tod_period_ps) / 1000.0);
+  endtask
+
   // Waits until the block, the receivers and every source have nothing left to do.
   task automatic wait_quiet(input real limit_ns);
     real deadline;
@@ -2632,6 +2708,7 @@
 
   task automatic test_reset_tod_apb();
     bit [31:0] value;
+    int        uncorrected;
     bit [31:0] old_value;
     bit [31:0] new_value;
     bit        error;
@@ -2712,6 +2789,44 @@
     reg_expect(REG_SYNC_TIME, {16'd0, value[15:0]}, "SYNC_TIME after a control-side reset");
     expect_shadow("after the control-side resets");
     #1500;
+
+    // Core reset with tod_clk stopped
+    // No sample can follow the reset, so STATUS.TOD_VALID must read 0 and
+    // every event frame must leave uncorrected, logged and counted. The clock
+    // stays stopped to the end of the run, because a sample taken just before
+    // it stopped would be taken into the copy once it runs again.
+    stop_sources();
+    wait_quiet(60000.0);
+    dba_on = 0;
+    stop_tod_clock();
+    assert_core_reset();
+    #300;
+    release_core_reset();
+
+    // Invalid from the release on, with no time of doubt
+    void'(tod_unsure_from.pop_back());
+    void'(tod_unsure_to.pop_back());
+    tod_invalid_to[tod_invalid_to.size() - 1] = NEVER;
+    wait_all_aligned();
+
+    expect_shadow("after a core reset with tod_clk stopped");
+    reg_read(REG_STATUS, value);
+    if (value[0])
+      fail("STATUS shows the ToD copy valid after a core reset while tod_clk is stopped");
+    uncorrected = ptp_uncorrected;
+    configure(8'hFF, 1);
+    for (int p = 0; p < 8; p++)
+      auto_mode[p] = 4;
+    auto_gate_every = 12;
+    dba_on = 1;
+    #3000;
+    reg_read(REG_STATUS, value);
+    if (value[0])
+      fail("STATUS shows the ToD copy valid with tod_clk stopped since before a core reset");
+    if (ptp_uncorrected == uncorrected)
+      fail("no event frame left while tod_clk was stopped after a core reset");
+    $display("NOTE %0d event frames left uncorrected while tod_clk was stopped after a core reset",
+             ptp_uncorrected - uncorrected);
   endtask
 
   // ACCESS PHASE
@@ -3593,7 +3708,857 @@
     release_fabric_clock();
   endtask
 
+  // REPAIR RUNS
+  // Runs for the repairs of release 2.1's queues, slot count, resets and
+  // APB response. Each step is named in every failure message it causes.
+  localparam real UNDERRUN_AGE_NS   = 40.0;      // an entry this much older than its /E/ word was in time
+  localparam int  FAB_READY_LIMIT   = 100;       // fab_clk cycles from rst_fab_n rising to fab_tready
+  localparam int  CORE_RESET_ROUNDS = 48;
+
+  int sweep_whole;
+  int sweep_dry;
+  int sweep_busy;
+
+  // Waits until every frame has left and every credit has come back.
+  task automatic wait_drained(input real limit_ns);
+    real deadline;
+    wait_quiet(limit_ns);
+    deadline = now_ns() + 2000.0;
+    forever begin
+      bit full;
+      @(negedge fab_clk);
+      full = 1;
+      for (int p = 0; p < 8; p++)
+        if (credits[p] != CREDITS_PER_PORT)
+          full = 0;
+      if (full)
+        return;
+      if (now_ns() > deadline) begin
+        for (int p = 0; p < 8; p++)
+          if (credits[p] != CREDITS_PER_PORT)
+            fail($sformatf("port %0d holds %0d credits once its queue has drained, expected %0d",
+                           p, credits[p], CREDITS_PER_PORT));
+        return;
+      end
+    end
+  endtask
+
+  // Once the queues have drained, frames still waiting as absent were
+  // dropped, and count as finish_checks would count them.
+  function automatic void settle_absent();
+    for (int p = 0; p < 8; p++)
+      while (expected_frames[p].size() > 0 && expected_frames[p][0].absent_ok)
+        frame_absent(expected_frames[p].pop_front());
+  endfunction
+
+  task automatic expect_drops(input string when);
+    settle_absent();
+    reg_expect(REG_DROP_COUNT, 32'(drops_expected[15:0]), {"DROP_COUNT after ", when});
+  endtask
+
+  task automatic fab_ready_watch();
+    int cycles;
+    @(posedge rst_fab_n);
+    cycles = 0;
+    while (!fab_tready && cycles <= FAB_READY_LIMIT) begin
+      @(negedge fab_clk);
+      cycles++;
+    end
+    if (!fab_tready)
+      fail($sformatf("fab_tready is still low %0d fab_clk cycles after rst_fab_n rose", cycles));
+  endtask
+
+  // NEWEST ENTRY
+  // A frame whose source stops after h beats must run dry exactly after
+  // their bytes: first port 0 alone, holding beat 41 of 63, then every port
+  // at once, each holding a random beat from the 32nd on.
+  task automatic newest_entry_held();
+    frame_item held[8];
+    int        hold[8];
+    real       deadline;
+    for (int round = 0; round < 2; round++) begin
+      for (int p = 0; p < 8; p++) begin
+        held[p] = null;
+        if (round == 0 && p != 0)
+          continue;
+        hold[p] = round == 0 ? 41 : $urandom_range(32, 62);
+        held[p] = plain_frame(p, 1000);
+        held[p].pause_after = hold[p];
+        held[p].pause_ns = 3000.0;
+        held[p].must_end_error = 1;
+        held[p].error_end_ok = 1;
+        held[p].counts_as_underrun = 1;
+        tm_frames[p].push_back(held[p]);
+      end
+
+      deadline = now_ns() + 6000.0;
+      forever begin
+        bit done;
+        @(negedge core_clk);
+        done = 1;
+        for (int p = 0; p < 8; p++)
+          if (held[p] != null && held[p].error_bytes < 0)
+            done = 0;
+        if (done || now_ns() > deadline)
+          break;
+      end
+      for (int p = 0; p < 8; p++)
+        if (held[p] != null && held[p].error_bytes != 16 * hold[p])
+          fail($sformatf("port %0d frame %0d of 63 beats, held after beat %0d, ends with /E/ after %0d bytes, expected %0d (beats 0 to %0d; -1 is no /E/)",
+                         p, held[p].id, hold[p] - 1, held[p].error_bytes, 16 * hold[p], hold[p] - 1));
+      wait_drained(10000.0);
+    end
+  endtask
+
+  // The last beat of a 40-beat frame is held until a point 440 to 720 ns
+  // after the frame's preamble word, which sweeps its arrival across the
+  // slot that carries it. Each port takes every eighth point.
+  task automatic last_beat_sweep_port(input int port);
+    for (int offset = 440 + 10 * port; offset <= 720; offset += 80) begin
+      frame_item frame;
+      real       deadline;
+      frame = plain_frame(port, 640);
+      frame.pause_after = 39;
+      frame.pause_ns = 1.0e6;
+      frame.error_end_ok = 1;
+      frame.counts_as_underrun = 1;
+      tm_frames[port].push_back(frame);
+      deadline = now_ns() + 5000.0;
+      while (!(rx_in_frame[port] && rx_llid[port] == frame.llid) && now_ns() < deadline)
+        @(negedge core_clk);
+      if (!(rx_in_frame[port] && rx_llid[port] == frame.llid)) begin
+        fail($sformatf("port %0d frame %0d, with 39 of its 40 beats sent, never starts", port, frame.id));
+        break;
+      end
+      frame.pause_until = real'(rx_departure_ps[port]) / 1000.0 + real'(offset);
+      while (!frame.left_whole && frame.error_bytes < 0 && now_ns() < deadline)
+        @(negedge core_clk);
+      if (frame.left_whole)
+        sweep_whole++;
+      else if (frame.error_bytes == 624)
+        sweep_dry++;
+    end
+    sweep_busy--;
+  endtask
+
+  task automatic last_beat_sweep();
+    sweep_whole = 0;
+    sweep_dry = 0;
+    sweep_busy = 8;
+    for (int p = 0; p < 8; p++) begin
+      automatic int port = p;
+      fork
+        last_beat_sweep_port(port);
+      join_none
+    end
+    wait (sweep_busy == 0);
+    wait_drained(10000.0);
+    $display("NOTE last beat of 40 held: %0d frames whole, %0d run dry at the last beat", sweep_whole, sweep_dry);
+    if (sweep_whole == 0 || sweep_dry == 0)
+      fail($sformatf("last beats held across their slot: %0d frames left whole and %0d ran dry at the last beat (624 bytes), expected some of each",
+                     sweep_whole, sweep_dry));
+  endtask
+
+  // CORE RESETS ON SHORT FRAMES
+  // Each round queues a 198-byte frame and three of 60 to 120 bytes on every
+  // port and resets the core side for 20 ns at a random point of port 1's
+  // first frame on the line. Only the frame on the line and one more whose
+  // header the reader may hold may be lost, and those are counted.
+  task automatic core_resets_on_short_frames();
+    for (int round = 0; round < CORE_RESET_ROUNDS; round++) begin
+      frame_item   queued[8][$];
+      frame_item   closing[8];
+      real         deadline;
+      bit          closed;
+      int unsigned failures_at_start;
+      failures_at_start = failures();
+      set_step($sformatf("repair_queues core reset round %0d", round));
+      for (int p = 0; p < 8; p++)
+        for (int i = 0; i < 4; i++) begin
+          frame_item frame;
+          frame = plain_frame(p, i == 0 ? 198 : $urandom_range(60, 120));
+          tm_frames[p].push_back(frame);
+          queued[p].push_back(frame);
+        end
+      deadline = now_ns() + 3000.0;
+      while (!(rx_in_frame[1] && rx_llid[1] == queued[1][0].llid) && now_ns() < deadline)
+        @(negedge core_clk);
+      #(real'($urandom_range(0, 1900)) / 10.0);
+      assert_core_reset();
+      #20;
+      release_core_reset();
+      wait_all_aligned();
+      reg_write(REG_PORT_ENABLE, 32'hFF);
+
+      for (int p = 0; p < 8; p++) begin
+        closing[p] = plain_frame(p, $urandom_range(60, 120));
+        closing[p].must_leave = 1;
+        tm_frames[p].push_back(closing[p]);
+      end
+      deadline = now_ns() + 6000.0;
+      do begin
+        @(negedge core_clk);
+        closed = 1;
+        for (int p = 0; p < 8; p++)
+          if (!closing[p].left_whole)
+            closed = 0;
+      end while (!closed && now_ns() < deadline);
+      for (int p = 0; p < 8; p++) begin
+        foreach (queued[p][i])
+          if (!queued[p][i].left_whole && !queued[p][i].absent_ok)
+            fail($sformatf("port %0d frame %0d, queued behind the frames the core reset may drop, never leaves",
+                           p, queued[p][i].id));
+        if (!closing[p].left_whole)
+          fail($sformatf("port %0d frame %0d, sent after the core reset, never leaves", p, closing[p].id));
+      end
+      wait_drained(5000.0);
+      expect_drops($sformatf("core reset round %0d", round));
+      if (failures() > failures_at_start)
+        break;
+    end
+  endtask
+
+  // FRAME-END RECORDS
+  // Fabric resets abort frames after one to three beats and fill a disabled
+  // port's queue with more short frames than frames of five entries could
+  // make. After each reset the credits must equal the free entries, and a
+  // frame sent with credit behind the aborted ones must leave whole once the
+  // port is enabled, with every aborted frame counted.
+  task automatic aborted_short_frames(input int rounds, input bit mixed);
+    int        ports[$];
+    int        used[8];
+    int        ahead[8];               // entries of the head frame the core side may read ahead
+    frame_item last[8];
+    real       deadline;
+    bit        done;
+    ports = mixed ? '{2, 5} : '{2};
+    wait_drained(10000.0);
+    reg_write(REG_PORT_ENABLE, mixed ? 32'hDB : 32'hFB);
+    for (int p = 0; p < 8; p++) begin
+      used[p] = 0;
+      ahead[p] = 0;
+    end
+
+    for (int round = 0; round < rounds; round++) begin
+      frame_item cut[8];
+      foreach (ports[i]) begin
+        int p;
+        int beats;
+        p = ports[i];
+        beats = mixed ? $urandom_range(1, 3) : 1;
+        // Room stays for a frame of four beats after the last round
+        if (used[p] + beats + 2 + 3 * (rounds - round - 1) > CREDITS_PER_PORT - 5)
+          beats = 1;
+        cut[p] = plain_frame(p, $urandom_range(100, 300));
+        cut[p].pause_after = beats;
+        cut[p].pause_ns = 1.0e6;
+        tm_frames[p].push_back(cut[p]);
+        if (round == 0)
+          ahead[p] = beats + 2 < 5 ? beats + 2 : 5;
+        used[p] += beats + 2;
+      end
+      deadline = now_ns() + 2000.0;
+      do begin
+        @(negedge fab_clk);
+        done = 1;
+        foreach (ports[i])
+          if (cut[ports[i]].beats_sent < cut[ports[i]].pause_after)
+            done = 0;
+      end while (!done && now_ns() < deadline);
+      repeat (4)
+        @(negedge fab_clk);
+      fork
+        pulse_fab_reset($urandom_range(8, 16));
+        fab_ready_watch();
+      join
+      deadline = now_ns() + 400.0;
+      do begin
+        @(negedge fab_clk);
+        done = 1;
+        foreach (ports[i])
+          if (credits[ports[i]] < CREDITS_PER_PORT - used[ports[i]])
+            done = 0;
+      end while (!done && now_ns() < deadline);
+      repeat (40)
+        @(negedge fab_clk);
+      foreach (ports[i]) begin
+        if (credits[ports[i]] < CREDITS_PER_PORT - used[ports[i]]
+            || credits[ports[i]] > CREDITS_PER_PORT - used[ports[i]] + ahead[ports[i]])
+          fail($sformatf("after %0d aborted frames port %0d holds %0d credits, expected %0d free entries and up to %0d read ahead",
+                         round + 1, ports[i], credits[ports[i]], CREDITS_PER_PORT - used[ports[i]], ahead[ports[i]]));
+      end
+    end
+
+    foreach (ports[i]) begin
+      int p;
+      int length;
+      p = ports[i];
+      length = 16 * (CREDITS_PER_PORT - used[p] - 1) - $urandom_range(0, 15);
+      if (length > 320)
+        length = 320;
+      if (length < 60)
+        length = 60;
+      last[p] = plain_frame(p, mixed ? length : 200);
+      last[p].must_leave = 1;
+      tm_frames[p].push_back(last[p]);
+    end
+    deadline = now_ns() + 2000.0;
+    do begin
+      @(negedge fab_clk);
+      done = 1;
+      foreach (ports[i])
+        if (last[ports[i]].beats_sent < last[ports[i]].beats)
+          done = 0;
+    end while (!done && now_ns() < deadline);
+    reg_write(REG_PORT_ENABLE, 32'hFF);
+    deadline = now_ns() + 4000.0;
+    do begin
+      @(negedge core_clk);
+      done = 1;
+      foreach (ports[i])
+        if (!last[ports[i]].left_whole)
+          done = 0;
+    end while (!done && now_ns() < deadline);
+    foreach (ports[i])
+      if (!last[ports[i]].left_whole)
+        fail($sformatf("port %0d frame %0d, sent with credit behind %0d aborted frames, never leaves",
+                       ports[i], last[ports[i]].id, rounds));
+    wait_drained(5000.0);
+    expect_drops($sformatf("%0d aborted frames", rounds));
+  endtask
+
+  task automatic test_repair_queues();
+    configure(8'hFF, 0);
+    underrun_age_limit_ns = UNDERRUN_AGE_NS;
+    set_step("repair_queues newest entry held");
+    newest_entry_held();
+    set_step("repair_queues last beat sweep");
+    last_beat_sweep();
+    core_resets_on_short_frames();
+    set_step("repair_queues 17 frames aborted after one beat");
+    aborted_short_frames(17, 0);
+    set_step("repair_queues 18 frames aborted after one to three beats on two ports");
+    aborted_short_frames(18, 1);
+    set_step("");
+  endtask
+
+  // STROBE MOVES
+  // The PCS moves its strobe so that the new one comes in the cycle that the
+  // block's count gives to the port named. Each port's codeword runs on
+  // across the move, one position per slot, and no flag falls near it, so
+  // the bench keeps every position and checks parity slots throughout. With
+  // port0_position set, the move also waits until port 0 is in a frame and
+  // its slot in the second round after the old count's words is at that
+  // position.
+  task automatic move_strobe_kept(input int port, input int port0_position);
+    for (int tries = 0; tries < 20000; tries++) begin
+      longint strobe_cycle;
+      int     new_phase;
+      int     offsets[8];
+      bit     quiet;
+      at_core_offset();
+      strobe_cycle = core_cycle + 1;
+      if (pcs_port(strobe_cycle) != port)
+        continue;
+      new_phase = int'(modulo(strobe_cycle, 8));
+      for (int p = 0; p < 8; p++) begin
+        longint old_slot;
+        old_slot = strobe_cycle - 1 - modulo(strobe_cycle - 1 - strobe_phase - p, 8);
+        offsets[p] = int'(modulo(cw_offset[p] + floor_divide(strobe_cycle + p - new_phase, 8)
+                                 - floor_divide(old_slot - strobe_phase, 8) - 1, 31));
+      end
+      quiet = 1;
+      for (longint c = strobe_cycle - 3; c <= strobe_cycle + 16; c++) begin
+        int phase;
+        int owner;
+        int offset;
+        phase = c < strobe_cycle ? strobe_phase : new_phase;
+        owner = int'(modulo(c - phase, 8));
+        offset = c < strobe_cycle ? cw_offset[owner] : offsets[owner];
+        if (modulo(floor_divide(c - phase, 8) - offset, 31) == 0)
+          quiet = 0;
+      end
+      if (!quiet)
+        continue;
+      if (port0_position >= 0) begin
+        if (modulo(floor_divide(strobe_cycle + 16 - new_phase, 8) - offsets[0], 31) != port0_position)
+          continue;
+        if (!(rx_in_frame[0] && expected_frames[0].size() > 0 && expected_frames[0][0].llid == rx_llid[0]
+              && rx_bytes[0].size() + 48 < expected_frames[0][0].data.size()))
+          continue;
+      end
+      strobe_phase = new_phase;
+      for (int p = 0; p < 8; p++)
+        cw_offset[p] = offsets[p];
+      return;
+    end
+    fail($sformatf("bench found no cycle to move the strobe onto port %0d's count", port));
+  endtask
+
+  // After the old count's words the bench's position of each port must be
+  // the PCS's, or the bench itself is wrong.
+  function automatic void positions_agree();
+    for (int p = 0; p < 8; p++) begin
+      longint slot;
+      int     position;
+      if (port_state[p] != ALIGNED)
+        continue;
+      slot = core_cycle + 1;
+      while (pcs_port(slot) != p)
+        slot++;
+      position = int'(modulo(pcs_row(slot) - cw_offset[p], 31));
+      if (position != port_position[p])
+        fail($sformatf("bench keeps port %0d at codeword position %0d after the strobe moved, the PCS at %0d",
+                       p, port_position[p], position));
+    end
+  endfunction
+
+  task automatic realign_counts(input string when);
+    if (!cw_known)
+      fail($sformatf("bench lost count of codeword realignments %s", when));
+    else
+      reg_expect(REG_CW_REALIGN_COUNT, 32'(cw_realign_expected[15:0]), {"CW_REALIGN_COUNT ", when});
+    reg_expect(REG_STROBE_REALIGN_COUNT, 32'(strobe_realign_expected[15:0]), {"STROBE_REALIGN_COUNT ", when});
+  endtask
+
+  // Frames arrive into empty queues on every port, or on port k alone, when
+  // the strobe moves onto port k's count delay_ns after port k's frame began
+  // to arrive, and the PCS then flags each port's next slot as a codeword
+  // start. Queued frames must leave whole and no port may return more
+  // credits than its entries.
+  task automatic move_while_arriving(input int k, input real delay_ns, input int length, input bit alone);
+    frame_item arriving[8];
+    real       first_beat_ns;
+    wait_drained(5000.0);
+    for (int p = 0; p < 8; p++) begin
+      if (alone && p != k)
+        continue;
+      arriving[p] = plain_frame(p, $urandom_range(length / 2, length));
+      tm_frames[p].push_back(arriving[p]);
+      tm_frames[p].push_back(plain_frame(p, $urandom_range(60, 300)));
+    end
+    while (arriving[k].beats_sent == 0)
+      @(negedge fab_clk);
+    first_beat_ns = now_ns();
+    #(delay_ns);
+    move_strobe_kept(k, -1);
+    $display("NOTE strobe moved onto port %0d's count %0.1f ns after its frame's first beat, with %0d of %0d beats sent",
+             k, now_ns() - first_beat_ns, arriving[k].beats_sent, arriving[k].beats);
+    repeat (8)
+      at_core_offset();
+    positions_agree();
+    for (int p = 0; p < 8; p++)
+      force_flag[p] = 1;
+    wait_drained(5000.0);
+    realign_counts($sformatf("after the strobe moved onto port %0d's count", k));
+  endtask
+
+  // Every port's count three times, then port 1's, which the reader serves
+  // again one cycle after the move, at 24 points of its frame's arrival,
+  // with every port sending and with port 1 alone
+  task automatic strobe_moves_on_arriving_frames();
+    int unsigned failures_at_start;
+    failures_at_start = failures();
+    for (int round = 0; round < 3; round++)
+      for (int k = 1; k < 8; k++)
+        if (failures() == failures_at_start) begin
+          set_step($sformatf("repair_slots strobe moved onto port %0d's count while frames arrive, round %0d", k, round));
+          move_while_arriving(k, real'($urandom_range(0, 1500)) / 10.0, 700, 0);
+        end
+    for (int i = 0; i < 48; i++)
+      if (failures() == failures_at_start) begin
+        string sending;
+        sending = i % 2 == 1 ? " alone" : "";
+        set_step($sformatf("repair_slots strobe moved onto port 1's count %0d ns after its frame began to arrive%s", i / 2 * 2, sending));
+        move_while_arriving(1, real'(i / 2 * 2), i % 2 == 1 ? 1000 : 400, i % 2 == 1);
+      end
+  endtask
+
+  // Short frames keep every port busy while the strobe moves onto each
+  // port's count in turn. First port 7's, with port 0 in a frame and at
+  // position 27 in the round after the old count's words, where the PCS
+  // then flags each port's next slot as a codeword start. Parity slots must stay idle, each cut frame must
+  // end with /E/ in its port's next data slot, and the codeword
+  // realignments must be exactly those of the flags that disagree.
+  task automatic strobe_moves_in_busy_slots();
+    int unsigned failures_at_start;
+    for (int p = 0; p < 8; p++)
+      auto_mode[p] = 2;
+    auto_length_min = 60;
+    auto_length_max = 200;
+    #1000;
+
+    set_step("repair_slots strobe moved onto port 7's count with port 0 in a frame, flags at its position 27");
+    failures_at_start = failures();
+    for (int p = 0; p < 8; p++)
+      force_flag[p] = 1;
+    repeat (300)
+      @(negedge core_clk);
+    move_strobe_kept(7, 27);
+    repeat (8)
+      at_core_offset();
+    positions_agree();
+    repeat (8)
+      at_core_offset();
+    for (int p = 0; p < 8; p++)
+      force_flag[p] = 1;
+    repeat (300)
+      @(negedge core_clk);
+    realign_counts("after the strobe moved onto port 7's count and every port was flagged");
+
+    for (int round = 0; round < 2 && failures() == failures_at_start; round++)
+      for (int k = 1; k < 8; k++) begin
+        string flagged;
+        flagged = round == 1 ? ", then every port flagged" : "";
+        set_step($sformatf("repair_slots strobe moved onto port %0d's count among short frames%s", k, flagged));
+        failures_at_start = failures();
+        move_strobe_kept(k, -1);
+        repeat (8)
+          at_core_offset();
+        positions_agree();
+        if (round == 1)
+          for (int p = 0; p < 8; p++)
+            force_flag[p] = 1;
+        repeat (300)
+          @(negedge core_clk);
+        realign_counts($sformatf("after the strobe moved onto port %0d's count", k));
+        if (failures() > failures_at_start)
+          break;
+      end
+    stop_sources();
+    wait_drained(10000.0);
+  endtask
+
+  task automatic test_repair_slots();
+    configure(8'hFF, 0);
+    slot_positions_kept = 1;
+    strobe_moves_on_arriving_frames();
+    strobe_moves_in_busy_slots();
+    set_step("");
+  endtask
+
+  // FABRIC RESETS
+  // Port 6 has sent beats 0 to 19 of a 63-beat frame when rst_fab_n, alone
+  // or with rst_core_n, is low for 60 ns. The source then starts afresh, and
+  // its new frame and the one behind must leave whole.
+  task automatic fabric_reset_then_new_frame(input bit joint);
+    frame_item cut;
+    frame_item fresh;
+    frame_item behind;
+    real       deadline;
+    string     kind;
+    kind = joint ? "a joint reset" : "rst_fab_n alone";
+    set_step($sformatf("repair_resets %s at beat 20 of 63", kind));
+    wait_drained(5000.0);
+    cut = plain_frame(6, 1000);
+    cut.pause_after = 20;
+    cut.pause_ns = 1.0e6;
+    fresh = plain_frame(6, $urandom_range(60, 1514));
+    fresh.must_leave = 1;
+    behind = plain_frame(6, $urandom_range(60, 600));
+    behind.must_leave = 1;
+    tm_frames[6].push_back(cut);
+    tm_frames[6].push_back(fresh);
+    tm_frames[6].push_back(behind);
+    deadline = now_ns() + 2000.0;
+    while (cut.beats_sent < 20 && now_ns() < deadline)
+      @(negedge fab_clk);
+    repeat (8)
+      @(negedge fab_clk);
+    if (joint) begin
+      fork
+        joint_reset(60.0);
+        fab_ready_watch();
+      join
+      wait_all_aligned();
+      reg_write(REG_PORT_ENABLE, 32'hFF);
+    end else
+      fork
+        pulse_fab_reset(48);
+        fab_ready_watch();
+      join
+
+    deadline = now_ns() + 8000.0;
+    while (!(fresh.left_whole && behind.left_whole) && now_ns() < deadline)
+      @(negedge core_clk);
+    if (!fresh.left_whole || !behind.left_whole)
+      fail($sformatf("port 6 frames %0d and %0d, sent after %s cut frame %0d at beat 20: left whole %b and %b",
+                     fresh.id, behind.id, kind, cut.id, fresh.left_whole, behind.left_whole));
+    wait_drained(5000.0);
+    expect_drops({kind, " at beat 20 of 63"});
+  endtask
+
+  // Fabric resets alone and joint resets at random points of traffic on
+  // every port. The frame that each source starts after a reset must leave
+  // whole.
+  task automatic resets_among_traffic();
+    for (int p = 0; p < 8; p++)
+      auto_mode[p] = 2;
+    auto_length_min = 60;
+    auto_length_max = 1514;
+    for (int i = 0; i < 12; i++) begin
+      bit    joint;
+      string kind;
+      joint = i % 4 == 3;
+      kind = joint ? "joint reset" : "rst_fab_n alone";
+      set_step($sformatf("repair_resets %s %0d among traffic", kind, i));
+      #(real'($urandom_range(300, 1500)));
+      if (joint)
+        fork
+          joint_reset(50.0);
+          fab_ready_watch();
+        join
+      else
+        fork
+          pulse_fab_reset($urandom_range(8, 30));
+          fab_ready_watch();
+        join
+      for (int p = 0; p < 8; p++)
+        if (tm_frames[p].size() > 0)
+          tm_frames[p][0].must_leave = 1;
+      if (joint) begin
+        wait_all_aligned();
+        reg_write(REG_PORT_ENABLE, 32'hFF);
+      end
+    end
+    set_step("repair_resets end of the resets among traffic");
+    stop_sources();
+    wait_drained(20000.0);
+    expect_drops("the resets among traffic");
+  endtask
+
+  // RESET OVERLAPS
+  // Every port is disabled with two frames queued when one reset falls, the
+  // other falls 15 ns later, and the first rises overlap_ns after that. Both
+  // sides must then agree: a joint reset leaves every queue empty with 64
+  // credits a port, and without one the queues are kept, less at most the
+  // first frame of a port, which then counts as dropped.
+  task automatic reset_overlap(input bit fabric_first, input real overlap_ns);
+    frame_item frames[8][2];
+    int        entries[8][2];
+    frame_item closing[8];
+    int        joint_ports;
+    int        kept_ports;
+    int        last_credits[8];
+    int        steady;
+    real       deadline;
+    bit        done;
+    string     name;
+    string     first;
+    first = fabric_first ? "rst_fab_n" : "rst_core_n";
+    name = $sformatf("a reset overlap of %0.2f ns, %s first", overlap_ns, first);
+    set_step({"repair_resets ", name});
+    wait_drained(5000.0);
+    reg_write(REG_PORT_ENABLE, 32'h00);
+    for (int p = 0; p < 8; p++)
+      for (int i = 0; i < 2; i++) begin
+        frames[p][i] = plain_frame(p, i == 0 ? $urandom_range(60, 200) : $urandom_range(60, 300));
+        entries[p][i] = frames[p][i].beats + 1;
+        tm_frames[p].push_back(frames[p][i]);
+      end
+    deadline = now_ns() + 2000.0;
+    do begin
+      @(negedge fab_clk);
+      done = !tm_holding;
+      for (int p = 0; p < 8; p++)
+        if (tm_frames[p].size() > 0)
+          done = 0;
+    end while (!done && now_ns() < deadline);
+    #200;
+
+    flags_on = 0;
+    fork
+      fab_ready_watch();
+      if (fabric_first) begin
+        @(negedge fab_clk);
+        #(real'($urandom_range(100, 1100)) / 1000.0);
+        lower_fab_pin();
+        #15;
+        lower_core_pin();
+        #(overlap_ns);
+        release_fab_pin();
+        #15;
+        release_core_pin();
+      end else begin
+        at_core_offset();
+        #(real'($urandom_range(0, 700)) / 1000.0);
+        lower_core_pin();
+        #15;
+        lower_fab_pin();
+        #(overlap_ns);
+        release_core_pin();
+        #15;
+        release_fab_pin();
+      end
+    join
+    #300;
+    flags_on = 1;
+
+    // Credits come back one a cycle, and the core side may drop a frame
+    steady = 0;
+    deadline = now_ns() + 2000.0;
+    for (int p = 0; p < 8; p++)
+      last_credits[p] = -1;
+    while (steady < 100 && now_ns() < deadline) begin
+      bit same;
+      @(negedge fab_clk);
+      same = 1;
+      for (int p = 0; p < 8; p++) begin
+        if (credits[p] != last_credits[p])
+          same = 0;
+        last_credits[p] = credits[p];
+      end
+      steady = same ? steady + 1 : 0;
+    end
+
+    joint_ports = 0;
+    kept_ports = 0;
+    for (int p = 0; p < 8; p++)
+      if (credits[p] == CREDITS_PER_PORT)
+        joint_ports++;
+      else if (credits[p] >= CREDITS_PER_PORT - entries[p][0] - entries[p][1]
+               && credits[p] <= CREDITS_PER_PORT - entries[p][1] + (entries[p][1] < 5 ? entries[p][1] : 5))
+        kept_ports++;
+      else
+        fail($sformatf("port %0d holds %0d credits after %s, neither %0d (joint reset) nor from %0d to %0d (queue kept, with the head frame read ahead)",
+                       p, credits[p], name, CREDITS_PER_PORT, CREDITS_PER_PORT - entries[p][0] - entries[p][1],
+                       CREDITS_PER_PORT - entries[p][1] + (entries[p][1] < 5 ? entries[p][1] : 5)));
+    if (joint_ports > 0 && kept_ports > 0)
+      fail($sformatf("after %s %0d ports were reset jointly and %0d kept their queues", name, joint_ports, kept_ports));
+    if (overlap_ns >= 40.0 && joint_ports != 8)
+      fail($sformatf("%s is not taken as a joint reset", name));
+    $display("NOTE %s: %s", name, joint_ports == 8 ? "joint reset" : "queues kept");
+
+    for (int p = 0; p < 8; p++)
+      if (joint_ports == 8 || credits[p] == CREDITS_PER_PORT) begin
+        for (int i = expected_frames[p].size() - 1; i >= 0; i--)
+          if (expected_frames[p][i] == frames[p][0] || expected_frames[p][i] == frames[p][1])
+            expected_frames[p].delete(i);
+      end else begin
+        frames[p][0].absent_ok = 1;
+        frames[p][0].counts_as_drop = 1;
+        frames[p][0].must_not_complete = credits[p] > CREDITS_PER_PORT - entries[p][1];
+        frames[p][1].absent_ok = 0;
+        frames[p][1].counts_as_drop = 0;
+        frames[p][1].must_leave = 1;
+      end
+
+    wait_all_aligned();
+    reg_write(REG_PORT_ENABLE, 32'hFF);
+    for (int p = 0; p < 8; p++) begin
+      closing[p] = plain_frame(p, $urandom_range(60, 120));
+      closing[p].must_leave = 1;
+      tm_frames[p].push_back(closing[p]);
+    end
+    deadline = now_ns() + 4000.0;
+    do begin
+      @(negedge core_clk);
+      done = 1;
+      for (int p = 0; p < 8; p++)
+        if (!closing[p].left_whole)
+          done = 0;
+    end while (!done && now_ns() < deadline);
+    for (int p = 0; p < 8; p++)
+      if (!closing[p].left_whole)
+        fail($sformatf("port %0d frame %0d, sent after %s, never leaves", p, closing[p].id, name));
+    wait_drained(5000.0);
+    expect_drops(name);
+  endtask
+
+  task automatic reset_overlap_sweep();
+    real         overlaps[$];
+    int unsigned failures_at_start;
+    overlaps = '{0.05, 0.4, 0.75, 1.1, 1.45, 1.8, 2.15, 2.5, 2.85, 3.2, 3.55, 3.9, 4.25, 5.0, 6.5, 9.0, 14.0, 25.0, 41.0};
+    failures_at_start = failures();
+    for (int order = 0; order < 2 && failures() == failures_at_start; order++)
+      foreach (overlaps[i])
+        if (failures() == failures_at_start)
+          reset_overlap(order == 1, overlaps[i]);
+  endtask
+
+  task automatic test_repair_resets();
+    configure(8'hFF, 0);
+    fabric_reset_then_new_frame(0);
+    fabric_reset_then_new_frame(1);
+    resets_among_traffic();
+    reset_overlap_sweep();
+    set_step("");
+  endtask
+
+  // APB READS ACROSS A CORE RESET
+  // rst_core_n falls 0 to 50 ns after the first access-phase edge of a
+  // SYNC_TIME read and stays low for 20 ns. Each read must return the value
+  // written just before, or fail with apb_pslverr. Codeword flags stop
+  // meanwhile, so that no flag meets a reset edge.
+  task automatic test_repair_apb();
+    int good;
+    int failed;
+    flags_on = 0;
+    good = 0;
+    failed = 0;
+    for (int step = 0; step <= 250; step++) begin
+      real       offset_ns;
+      bit [31:0] value;
+      offset_ns = 0.2 * step + 0.013;
+      set_step($sformatf("repair_apb rst_core_n falling %0.3f ns after the read's first access-phase edge", offset_ns));
+      value = step == 0 ? 32'h0000_ABCD : {16'd0, 16'($urandom()) | 16'h8001};
+      reg_write(REG_SYNC_TIME, value);
+      fork
+        apb_access(0, REG_SYNC_TIME, 0, 0);
+        begin
+          @(posedge apb_penable);
+          @(posedge apb_clk);
+          #(offset_ns);
+          lower_core_pin();
+          #20;
+          release_core_pin();
+        end
+      join
+      if (!apb_completed)
+        fail("SYNC_TIME read across a core reset never completes");
+      else if (apb_error)
+        failed++;
+      else if (apb_data != value)
+        fail($sformatf("SYNC_TIME read across a core reset completes without apb_pslverr and with data %h, expected %h or apb_pslverr",
+                       apb_data, value));
+      else
+        good++;
+      #100;
+    end
+    set_step("");
+    $display("NOTE SYNC_TIME reads across a core reset: %0d returned the value, %0d failed with apb_pslverr", good, failed);
+    if (good == 0 || failed == 0)
+      fail($sformatf("the core resets across SYNC_TIME reads gave %0d good reads and %0d errors, so the sweep missed a case",
+                     good, failed));
+    repeat (40)
+      @(negedge core_clk);
+    flags_on = 1;
+    wait_all_aligned();
+  endtask
+
   // MAIN
+  task automatic run_test();
+    case (test_name)
+      "workload":      test_workload();
+      "small":         test_small();
+      "lengths":       test_lengths();
+      "ptp":           test_ptp();
+      "tod_sweep":     test_tod_sweep();
+      "reset_fab":     test_reset_fab();
+      "reset_core":    test_reset_core();
+      "reset_tod_apb": test_reset_tod_apb();
+      "grants":        test_grants();
+      "errors":        test_errors();
+      "contexts":      test_contexts();
+      "registers":     test_registers();
+      "repair_queues": test_repair_queues();
+      "repair_slots":  test_repair_slots();
+      "repair_resets": test_repair_resets();
+      "repair_apb":    test_repair_apb();
+      default:         fail($sformatf("no test named %s", test_name));
+    endcase
+  endtask
+
   initial begin
     running = 0;
     core_clk = 0;
@@ -3648,6 +4613,7 @@
     fab_period_ps = 1250;
     fab_first_edge_ps = $urandom_range(100, 1200);
     fab_clock_held = 0;
+    tod_clock_held = 0;
     apb_period_ps = 10000;
     apb_first_edge_ps = $urandom_range(1000, 9000);
     tod_period_ps = test_name == "tod_sweep" ? 8004 : 8000;
@@ -3678,6 +4644,7 @@
     fab_reset_assert = 0;
     fab_reset_release = NEVER / 2;
     fab_pin_last = 0;
+    joint_reset_due = 0;
     fab_checking = 0;
     apb_reset_assert = 0;
     apb_reset_release = NEVER / 2;
@@ -3761,6 +4728,9 @@
     rx_frames = 0;
     rx_mpcpdus = 0;
     rx_errors_seen = 0;
+    realign_settle_end = -1;
+    underrun_age_limit_ns = 0.0;
+    slot_positions_kept = 0;
     measure_start = NEVER;
     measure_end = NEVER;
     measured_bytes = 0;
@@ -3816,6 +4786,8 @@
       begin
         #(real'(tod_first_edge_ps - clock_start_ps) / 1000.0);
         forever begin
+          while (tod_clock_held)
+            #(real'(tod_period_ps) / 1000.0);
           tod_clk = 1;
           #(real'(tod_period_ps / 2) / 1000.0) tod_clk = 0;
           #(real'(tod_period_ps - tod_period_ps / 2) / 1000.0);
@@ -3840,22 +4812,16 @@
     power_up();
     if ($test$plusargs("apb_phase"))
       test_apb_phase();
-    case (test_name)
-      "workload":      test_workload();
-      "small":         test_small();
-      "lengths":       test_lengths();
-      "ptp":           test_ptp();
-      "tod_sweep":     test_tod_sweep();
-      "reset_fab":     test_reset_fab();
-      "reset_core":    test_reset_core();
-      "reset_tod_apb": test_reset_tod_apb();
-      "grants":        test_grants();
-      "errors":        test_errors();
-      "contexts":      test_contexts();
-      "registers":     test_registers();
-      default:         fail($sformatf("no test named %s", test_name));
-    endcase
+    run_test();
     finish_checks();
+
+    // A repair test can follow on the same block, after the end checks of
+    // the first.
+    if ($value$plusargs("then=%s", test_name)) begin
+      set_step("");
+      run_test();
+      finish_checks();
+    end
     report();
   end
 
--- a/tb/mpcp_model.sv
+++ b/tb/mpcp_model.sv
@@ -54,11 +54,13 @@
     static int unsigned failures;
     static int unsigned shown;
     static int unsigned by_kind[string];
+    static string       step;                 // step of the run under way, named after each message
 
     static function void clear();
       failures = 0;
       shown = 0;
       by_kind.delete();
+      step = "";
     endfunction
 
     // The kind of a failure is its message without the words that hold
@@ -97,7 +99,10 @@
         by_kind[kind] = 1;
       if (show && by_kind[kind] <= 4 && shown < 60) begin
         shown++;
-        $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
+        if (step.len() > 0)
+          $display("BENCH FAIL %0.3f ns: %s [%s]", $realtime, message, step);
+        else
+          $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
       end
     endfunction
 
@@ -116,6 +121,10 @@
     bench_report::fail(message, show);
   endfunction
 
+  function automatic void set_step(string name);
+    bench_report::step = name;
+  endfunction
+
   function automatic int unsigned failures();
     return bench_report::failures;
   endfunction
@@ -329,6 +338,8 @@
     bit        must_leave;                    // must leave whole, as when right behind a cut frame
     bit        left_whole;
     bit        filler;                        // made by a source that keeps each queue topped up
+    real       beat_ns[$];                    // time at which each beat transferred
+    int        error_bytes;                   // bytes before its /E/ word, -1 until it ends so
 
     function new(int id, int port, bit [15:0] llid, octets_t data);
       this.id = id;
@@ -356,6 +367,7 @@
       must_leave = 0;
       left_whole = 0;
       filler = 0;
+      error_bytes = -1;
     endfunction
   endclass
 
@@ -405,6 +417,7 @@
     longint    previous_end;
     bit [15:0] llid;
     bit        crossed_parity;
+    longint    end_ps;
   endclass
 
   class apb_request;
