--- a/design.json
+++ b/design.json
@@ -67,7 +67,9 @@
       "+test=reset_core",
       "+test=reset_fabric",
       "+test=reset_both +seed=1",
-      "+test=reset_both +seed=5"
+      "+test=reset_both +seed=5",
+      "+test=stalls +seed=2",
+      "+test=stalls +seed=3"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/vamos_mud_tb.sv
+++ b/tb/vamos_mud_tb.sv
@@ -405,6 +405,9 @@
     bit intake_clean = 1'b0;
     item_t intake_item;
     longint intake_first_cycle = 0;
+    int bursts_started = 0;
+    int bursts_begun = 0;
+    int bursts_counted = 0;
     int model_drops = 0;
     int model_valid = 0;
     expect_t expect_queue[$];
@@ -437,6 +440,7 @@
             intake_item = item;
             intake_clean = beat == 0;
             intake_first_cycle = clk_cycle;
+            bursts_started++;
         end
         intake_count++;
         if (last) begin
@@ -590,6 +594,7 @@
             void'(expect_queue.pop_front());
             tlast_cycles.push_back(clk_cycle);
             received_bursts++;
+            bursts_counted++;
             bursts_since_reset++;
             sink_beat = 0;
             sink_first_waited = 0;
@@ -621,6 +626,7 @@
                                entry.burst, entry.tag, clk_cycle - entry.tlast_cycle, expected - entry.tlast_cycle));
         end
         previous_first_valid = clk_cycle;
+        bursts_begun++;
     endfunction
 
     function automatic void sink_sample();
@@ -630,6 +636,9 @@
             sink_first_seen = 1'b0;
             previous_first_valid = -1;
             ready_steady = 1'b1;
+            bursts_counted = 0;
+            bursts_started = 0;
+            bursts_begun = 0;
             sink_stall_done = 1'b0;
             sink_stalling = 1'b0;
             sink_hold_left = 0;
@@ -728,10 +737,18 @@
         end
     endfunction
 
+    // The intake holds a burst back only in front of its beat 0
+    function automatic void intake_ready_check();
+        if (source_offer && s_axis_tready === 1'b0 && source_sent != 0 && rst_n === 1'b1 && release_samples < 0
+            && judge_stream)
+            fail($sformatf("s_axis_tready low in front of beat %0d of burst tag %h", source_sent, source_item.tag));
+    endfunction
+
     initial begin : stream_process
         forever begin
             @(clk_sample);
             reset_monitor();
+            intake_ready_check();
             source_sample();
             sink_sample();
             @(clk_drive);
@@ -1023,6 +1040,7 @@
 
     task automatic write_ok(logic [13:0] addr, logic [31:0] data);
         ahb_xfer(1'b1, addr, data, 3'd2, CHECK_OKAY, '0, "register write");
+        if (addr == ADDR_BURSTS) bursts_counted = 0;
     endtask
 
     task automatic read_ok(logic [13:0] addr, output logic [31:0] data);
@@ -1265,12 +1283,114 @@
         end
         wait_quiet(6000);
 
+        test_output_hold(next);
+
         if (truncated_bursts != 0)
             fail($sformatf("%0d bursts cut short without an overflowing stall", truncated_bursts));
         check_counters(0, 0, received_bursts, 32'h0, "after the stalls");
     endtask
 
-    // Output buffer overflow
+    // Output hold of the ECO revision
+    task automatic wait_stalled(int cycles);
+        while (!sink_stalling) @(clk_drive);
+        wait_clk(cycles);
+    endtask
+
+    function automatic item_t stall_item(int burst, int stall_at, int stall_len);
+        item_t item;
+        item = make_item(burst);
+        item.stall_at = stall_at;
+        item.stall_len = stall_len;
+        return item;
+    endfunction
+
+    task automatic test_output_hold(inout int next);
+        int positions[6] = '{1, 29, 46, 50, 56, 57};
+        int short_stalls[7] = '{3, 8, 20, 23, 24, 26, 31};
+        int duties[3] = '{10, 50, 90};
+        item_t item;
+        longint start;
+        logic [31:0] status;
+        int pending;
+        int most_pending;
+
+        note("TREADY low for 100 cycles at the first beat and at beats 1, 29, 46, 50, 56 and 57");
+        item = make_item(next++);
+        item.first_wait = 100;
+        send(item);
+        send_normal(1, next++);
+        foreach (positions[i]) begin
+            send(stall_item(next++, positions[i], 100));
+            send_normal(1, next++);
+        end
+        wait_quiet(12000);
+
+        note("stalls of 3 to 31 cycles at beat 10");
+        foreach (short_stalls[i]) begin
+            send(stall_item(next++, 10, short_stalls[i]));
+            send_normal(1, next++);
+        end
+        wait_quiet(12000);
+
+        note("TREADY low for 800 cycles from beats 44 and 57, across the burst's end and the next intake");
+        send(stall_item(next++, 44, 800));
+        send_normal(5, next);
+        next += 5;
+        wait_quiet(12000);
+        send(stall_item(next++, 57, 800));
+        send_normal(5, next);
+        next += 5;
+        wait_quiet(12000);
+
+        // The held trellis keeps its bank and the other bank takes one more
+        // burst, so no third burst waits behind the one on the stream
+        note("TREADY low for 3000 cycles from beat 20, eight bursts queued");
+        send(stall_item(next++, 20, 3000));
+        send_normal(7, next);
+        next += 7;
+        wait_stalled(0);
+        most_pending = 0;
+        for (int cycle = 0; sink_stalling; cycle++) begin
+            pending = bursts_started - bursts_begun;
+            if (pending > most_pending) most_pending = pending;
+            if (cycle == 1500) begin
+                read_ok(ADDR_STATUS, status);
+                if (status !== STATUS_BUSY)
+                    fail($sformatf("STATUS during an output hold: expected BUSY only, read %h", status));
+            end
+            @(clk_drive);
+        end
+        if (most_pending > 2)
+            fail($sformatf("%0d bursts were taken in behind a held output, the two banks allow 2", most_pending));
+        wait_quiet(12000);
+
+        // The step of the next trellis moves by a cycle with the next burst's
+        // arrival, and the release by a cycle with the stall's length
+        note("occupancy crossings on both cycles of a trellis step");
+        for (int offset = 0; offset < 2; offset++) begin
+            for (int length = 20; length <= 41; length++) begin
+                start = clk_cycle + 20;
+                item = stall_item(next++, 10, length);
+                item.not_before = start;
+                send(item);
+                item = make_item(next++);
+                item.not_before = start + FIRST_BEAT_SPACING + offset;
+                send(item);
+                wait_quiet(4000);
+            end
+        end
+
+        foreach (duties[i]) begin
+            note($sformatf("random TREADY, high in %0d%% of cycles", duties[i]));
+            sink_gap_percent = 100 - duties[i];
+            send_normal(6, next);
+            next += 6;
+            wait_quiet(30000);
+        end
+        sink_gap_percent = 0;
+    endtask
+
+    // Long output stalls, which the ECO revision holds without a loss
     task automatic test_overflow();
         item_t item;
 
@@ -1278,53 +1398,25 @@
 
         note("stall after the first beat");
         send_burst(0);
-        item = make_item(1);
-        item.stall_at = 1;
-        item.stall_len = 400;
-        item.may_truncate = 1'b1;
-        item.must_truncate = 1'b1;
-        send(item);
+        send(stall_item(1, 1, 400));
         send_burst(2);
         wait_quiet(6000);
-        if (truncated_bursts != 1)
-            fail($sformatf("expected one burst cut short, saw %0d", truncated_bursts));
-        expect_read(ADDR_STATUS, STATUS_OVERFLOW, "STATUS after an overflow");
-        expect_read(ADDR_OVERFLOWS, 32'h1, "OVERFLOWS after an overflow");
-        expect_read(ADDR_OVERFLOWS, 32'h1, "OVERFLOWS read again");
-        write_ok(ADDR_STATUS, STATUS_FRAME_ERROR);
-        expect_read(ADDR_STATUS, STATUS_OVERFLOW, "STATUS after writing 1 to FRAME_ERROR only");
-        write_ok(ADDR_STATUS, STATUS_OVERFLOW);
-        expect_read(ADDR_STATUS, 32'h0, "STATUS after clearing OVERFLOW");
-        expect_read(ADDR_OVERFLOWS, 32'h1, "OVERFLOWS after clearing the flag");
-        write_ok(ADDR_OVERFLOWS, 32'h0000_1234);
-        expect_read(ADDR_OVERFLOWS, 32'h0, "OVERFLOWS after a write");
+        expect_read(ADDR_STATUS, 32'h0, "STATUS after a long stall");
+        expect_read(ADDR_OVERFLOWS, 32'h0, "OVERFLOWS after a long stall");
 
         note("stall in mid-burst, stalls that fit, a long first-beat hold");
-        item = make_item(3);
-        item.stall_at = 20;
-        item.stall_len = 300;
-        item.may_truncate = 1'b1;
-        item.must_truncate = 1'b1;
-        send(item);
-        item = make_item(4);
-        item.stall_at = SOFT_BEATS - 13;
-        item.stall_len = 200;
-        send(item);
+        send(stall_item(3, 20, 300));
+        send(stall_item(4, SOFT_BEATS - 13, 200));
         item = make_item(5);
         item.first_wait = 500;
         send(item);
         send_normal(2, 6);
-        item = make_item(8);
-        item.stall_at = 33;
-        item.stall_len = 1000;
-        item.may_truncate = 1'b1;
-        item.must_truncate = 1'b1;
-        send(item);
+        send(stall_item(8, 33, 1000));
         send_normal(2, 9);
         wait_quiet(12000);
-        if (truncated_bursts != 3)
-            fail($sformatf("expected three bursts cut short in all, saw %0d", truncated_bursts));
-        check_counters(0, 2, received_bursts, STATUS_OVERFLOW, "after the overflows");
+        if (truncated_bursts != 0)
+            fail($sformatf("%0d bursts cut short", truncated_bursts));
+        check_counters(0, 0, received_bursts, 32'h0, "after the long stalls");
     endtask
 
     // Input framing errors and a source pause
@@ -1788,6 +1880,17 @@
         expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after the last core reset");
         check_recovery(next, "after the register reads");
         next += 2;
+
+        note("rst_n while the trellis is held");
+        send(stall_item(next++, 20, 2000));
+        send_normal(3, next);
+        next += 3;
+        wait_stalled(300);
+        @(clk_drive);
+        start_core_reset(150_000);
+        wait_quiet(8000);
+        check_recovery(next, "rst_n while the trellis is held");
+        next += 2;
     endtask
 
     // Fabric reset alone
@@ -1912,6 +2015,20 @@
         end
         check_weights(0, WEIGHT_WORDS, "full read-back after hresetn");
         check_counters(0, 0, sent, 32'h0, "after the fabric resets");
+
+        note("hresetn while the trellis is held");
+        send(stall_item(0, 20, 1500));
+        send_normal(3, 1);
+        sent += 4;
+        wait_stalled(300);
+        @(hclk_drive);
+        fabric_reset_min();
+        ahb_start_now = 1'b1;
+        read_ok(ADDR_STATUS, data);
+        if (data !== STATUS_BUSY)
+            fail($sformatf("STATUS right after hresetn in an output hold: expected BUSY only, read %h", data));
+        wait_quiet(8000);
+        check_counters(0, 0, sent, 32'h0, "after hresetn in an output hold");
     endtask
 
     // Both resets together at seeded points of traffic
@@ -2033,6 +2150,7 @@
     // Run selection
     initial begin : main
         int seed;
+        logic [31:0] status;
         $timeformat(-9, 3, " ns", 12);
         if (!$value$plusargs("test=%s", test_name)) test_name = "";
         void'($value$plusargs("case_dir=%s", case_dir));
@@ -2054,6 +2172,10 @@
         wait_clk(300);
         if (!stream_quiet())
             fail($sformatf("stream still busy at the end: %0d bursts outstanding", expect_queue.size()));
+        expect_read(ADDR_OVERFLOWS, 32'h0, "OVERFLOWS at the end of the run");
+        read_ok(ADDR_STATUS, status);
+        if (status[0] !== 1'b0) fail("OVERFLOW set at the end of the run");
+        expect_read(ADDR_BURSTS, 32'(bursts_counted % 65536), "BURSTS at the end of the run");
         note($sformatf("%0d bursts received, %0d cut short, %0d beats, %0d first beats timed", received_bursts,
                        truncated_bursts, received_beats, timed_bursts));
         finish_run();
