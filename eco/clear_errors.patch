--- a/rtl/gcr_regs.sv	2026-12-24 20:18:50.059937767 +0000
+++ b/rtl/gcr_regs.sv	2026-12-24 20:18:50.223294600 +0000
@@ -45,6 +45,7 @@
 
   localparam int COUNTERS = 7;                     // UNITS_IN to PROGRAM_FAILS
   localparam int STRAY_COUNTER = 5;
+  localparam logic [COUNTERS-1:0] ERROR_COUNTERS = 7'b110_0110;  // cleared by CTRL.CLEAR_ERRORS
 
   // ACCESS HANDSHAKE
   logic request_sync;
@@ -198,6 +199,9 @@
   logic [COUNTERS-1:0]        count_event;
   logic [COUNTERS-1:0][31:0]  counter;
   logic [31:0]                program_fail_address;
+  logic                       clear_errors;
+
+  assign clear_errors = write_go && access_index == REG_CTRL && access_wdata[1];
 
   assign count_event = {
     event_program_fail,
@@ -214,8 +218,11 @@
       counter <= '0;
       program_fail_address <= '0;
     end else begin
+      // An event in the cycle of a clear is counted after it.
       for (int i = 0; i < COUNTERS; i++) begin
-        if (count_event[i]) begin
+        if (clear_errors && ERROR_COUNTERS[i]) begin
+          counter[i] <= count_event[i] ? ((i == STRAY_COUNTER && event_stray_pair) ? 32'd2 : 32'd1) : 32'd0;
+        end else if (count_event[i]) begin
           counter[i] <= counter[i] + ((i == STRAY_COUNTER && event_stray_pair) ? 32'd2 : 32'd1);
         end
       end
--- a/tb/gcr_tb.sv	2026-12-24 20:18:50.060320494 +0000
+++ b/tb/gcr_tb.sv	2026-12-24 20:43:20.428992919 +0000
@@ -1408,6 +1408,137 @@
     end
   endtask
 
+  // CLEAR_ERRORS
+  // A trial starts its clear at an hclk edge 1.0 to 2.6 ns after a clk rising
+  // edge, so the clear always takes effect the same number of clk cycles after
+  // that edge, and the error event is placed offset cycles after it.
+  localparam logic [9:0] CTRL_ADDRESS = 10'h004;
+
+  int clear_offset[string];               // offset of the event that meets the clear
+
+  initial begin
+    clear_offset["CRC_ERRORS"] = -63;
+    clear_offset["FRAME_ERRORS"] = -1;
+    clear_offset["STRAY_EVENTS"] = 4;
+  end
+
+  task automatic error_event(input string name, input int trial);
+    case (name)
+      "CRC_ERRORS": send_unit(32'h0700_0000 + trial, 32'h1000 + trial, 32'h77 + trial, "crc");
+      "FRAME_ERRORS": send_unit(32'h0710_0000 + trial, 32'h2000 + trial, 32'h99 + trial, "short:5");
+      default: fail({"no error event for ", name});
+    endcase
+  endtask
+
+  task automatic clear_trial(input string name, input int offset, input int trial, output logic [31:0] value);
+    realtime rise;
+    realtime start_time;
+    realtime phase;
+    longint start;
+
+    wait_drained(16);
+    repeat (40) @(posedge clk);
+    @(posedge hclk);
+    rise = clk_high ? clk_toggled : clk_toggled - clk_period / 2.0;
+    start_time = $realtime + 200 * HCLK_PERIOD;
+    do begin
+      start_time += HCLK_PERIOD;
+      phase = start_time - rise - clk_period * $floor((start_time - rise) / clk_period);
+    end while (phase < 1.0 || phase > 2.6);
+    start = longint'(cycle) + longint'($floor((start_time - rise) / clk_period));
+
+    if (name == "STRAY_EVENTS") u_channel.offer_stray(1'b1, 3, start + offset);
+    fork
+      begin
+        #(start_time - $realtime - 1.0);
+        u_ahb.write_register(CTRL_ADDRESS, 32'h2, 1'b0);
+      end
+      if (name != "STRAY_EVENTS") begin
+        while (longint'(cycle) < start + offset) @(posedge clk);
+        error_event(name, trial);
+      end
+    join
+    wait_drained(16);
+    repeat (200) @(posedge clk);
+    register_read(register_address(name), value);
+  endtask
+
+  // An event before the clear is cleared, one in its cycle or later reads 1.
+  task automatic clear_meets_events();
+    string names[3] = '{"CRC_ERRORS", "FRAME_ERRORS", "STRAY_EVENTS"};
+    logic [31:0] value;
+    int from;
+    int to;
+    int trial;
+
+    trial = 0;
+    foreach (names[index]) begin
+      // +sweep_clear=OFFSET+sweep_name=NAME prints the counter over 100 offsets
+      // from OFFSET, to find the offset that meets the clear after an RTL change.
+      if ($value$plusargs("sweep_clear=%d", from)) begin
+        if ($test$plusargs({"sweep_name=", names[index]}) == 0) continue;
+        to = from + 100;
+      end else begin
+        from = clear_offset[names[index]] - 1;
+        to = clear_offset[names[index]] + 1;
+      end
+      for (int offset = from; offset <= to; offset++) begin
+        clear_trial(names[index], offset, trial++, value);
+        $display("NOTE: cycle %0d %s reads %0d with the event %0d cycles after the clear start", cycle,
+                 names[index], value, offset);
+        if (from == clear_offset[names[index]] - 1 &&
+            value !== (offset >= clear_offset[names[index]] ? 32'd1 : 32'd0))
+          fail($sformatf("%s reads %08x after a clear with the event at offset %0d, the clear at %0d",
+                         names[index], value, offset, clear_offset[names[index]]));
+      end
+    end
+  endtask
+
+  // UNITS_IN, PAGES_SENT and RECORDS_OUT are never cleared, and CLEAR_ERRORS
+  // reads 0.
+  task automatic clear_while_idle();
+    string kept[3] = '{"UNITS_IN", "PAGES_SENT", "RECORDS_OUT"};
+    string cleared[4] = '{"CRC_ERRORS", "FRAME_ERRORS", "STRAY_EVENTS", "PROGRAM_FAILS"};
+    logic [31:0] earlier[3];
+    logic [31:0] value;
+
+    foreach (kept[index]) register_read(register_address(kept[index]), earlier[index]);
+    register_write(CTRL_ADDRESS, 32'h2);
+    register_read(CTRL_ADDRESS, value);
+    if (value[1] !== 1'b0) fail($sformatf("CTRL reads %08x after a clear, CLEAR_ERRORS must read 0", value));
+    foreach (cleared[index]) begin
+      register_read(register_address(cleared[index]), value);
+      if (value !== 32'h0) fail($sformatf("%s reads %08x after a clear", cleared[index], value));
+    end
+    foreach (kept[index]) begin
+      register_read(register_address(kept[index]), value);
+      if (value !== earlier[index])
+        fail($sformatf("%s reads %08x after a clear, %08x before", kept[index], value, earlier[index]));
+    end
+  endtask
+
+  // Clear in mid-stream, with CTRL = 2. The kept counters must go on from
+  // where they were, and the final counts are those of the run without it.
+  task automatic clear_in_workload();
+    string kept[3] = '{"UNITS_IN", "PAGES_SENT", "RECORDS_OUT"};
+    logic [31:0] earlier[3];
+    logic [31:0] value;
+
+    while (u_ingress.units_taken < units_sent / 2 && u_ingress.pending() > 0) @(posedge clk);
+    if (u_ingress.pending() == 0) fail("the workload clear found the ingress idle");
+    foreach (kept[index]) register_read(register_address(kept[index]), earlier[index]);
+    register_write(CTRL_ADDRESS, 32'h2);
+    foreach (kept[index]) begin
+      register_read(register_address(kept[index]), value);
+      if (value < earlier[index] || earlier[index] == 0)
+        fail($sformatf("%s reads %08x after a clear in the workload, %08x before", kept[index], value,
+                       earlier[index]));
+    end
+    if (u_ingress.pending() == 0) fail("the workload clear ended with the ingress idle");
+    $display("NOTE: cycle %0d clear in the workload with UNITS_IN %0d, PAGES_SENT %0d and RECORDS_OUT %0d",
+             cycle, earlier[0], earlier[1], earlier[2]);
+  endtask
+
   // SEQUENCER
   initial begin : sequencer
     string folder;
@@ -1455,10 +1586,17 @@
       short_test_mode_resets();
     end
 
-    foreach (stimulus[index]) execute(stimulus[index], index);
+    foreach (stimulus[index]) begin
+      if (test == "workload" && index == stimulus.size() / 2) clear_in_workload();
+      execute(stimulus[index], index);
+    end
 
     wait_until_idle();
     compare_counts();
+    if (test == "errors") begin
+      clear_while_idle();
+      clear_meets_events();
+    end
     u_encoder.report_missing();
     u_mapper.report_missing();
     print_figures();
