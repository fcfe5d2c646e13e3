--- a/rtl/gcr_regs.sv
+++ b/rtl/gcr_regs.sv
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
@@ -209,14 +213,31 @@
     event_unit
   };
 
+  // Once the clear joins the counters, synthesis folds the event into the
+  // carry chain of the incremented count, and that path missed setup at the
+  // slow corner by 0.39 ns. The sums are kept as wires, so an event only selects.
+  (* keep *) logic [COUNTERS-1:0][31:0] counter_plus_one;
+  (* keep *) logic [31:0]               stray_plus_two;
+
+  always_comb begin
+    for (int i = 0; i < COUNTERS; i++) begin
+      counter_plus_one[i] = counter[i] + 32'd1;
+    end
+  end
+
+  assign stray_plus_two = counter[STRAY_COUNTER] + 32'd2;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       counter <= '0;
       program_fail_address <= '0;
     end else begin
+      // An event in the cycle of a clear is counted after it.
       for (int i = 0; i < COUNTERS; i++) begin
-        if (count_event[i]) begin
-          counter[i] <= counter[i] + ((i == STRAY_COUNTER && event_stray_pair) ? 32'd2 : 32'd1);
+        if (clear_errors && ERROR_COUNTERS[i]) begin
+          counter[i] <= count_event[i] ? ((i == STRAY_COUNTER && event_stray_pair) ? 32'd2 : 32'd1) : 32'd0;
+        end else if (count_event[i]) begin
+          counter[i] <= (i == STRAY_COUNTER && event_stray_pair) ? stray_plus_two : counter_plus_one[i];
         end
       end
       if (event_program_fail) begin
--- a/tb/gcr_tb_channel.sv
+++ b/tb/gcr_tb_channel.sv
@@ -100,6 +100,22 @@
     stray_cycle.push_back(at);
   endtask
 
+  // Moves the die_done of a page in programming to cycle at, and returns 0
+  // when the page is not in programming.
+  function automatic bit report_at(input logic [31:0] addr, input longint at);
+    foreach (programs[index]) begin
+      if (programs[index].addr != addr) continue;
+      programs[index].due = at;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit in_program(input logic [31:0] addr);
+    foreach (programs[index]) if (programs[index].addr == addr) return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic bit active();
     return requests.size() > 0 || outstanding() > 0 || running || waiting || programs.size() > 0 ||
            slot_req_valid || prog_valid;
@@ -261,6 +277,26 @@
         last_report = now + 1;
       end
 
+      // STRAY PAIRS
+      // A second stray offered for the cycle of the first goes out beside it,
+      // so a stray grant and a stray die_done can meet in one cycle.
+      if (stray_cycle.size() > 1 && stray_cycle[0] == now + 1 && stray_cycle[1] == now + 1) begin
+        if (stray_grant[1] == stray_grant[0]) begin
+          fail("two strays of one kind offered for one cycle");
+        end else if (stray_grant[1]) begin
+          slot_gnt_valid <= 1'b1;
+          slot_gnt_die <= stray_die[1][3:0];
+        end else begin
+          if (chosen >= 0) fail("a stray die_done offered for the cycle of a program's die_done");
+          die_done_valid <= 1'b1;
+          die_done_id <= stray_die[1][3:0];
+          die_done_fail <= 1'b0;
+        end
+        stray_cycle.delete(1);
+        stray_grant.delete(1);
+        stray_die.delete(1);
+      end
+
       // GRANTS
       if (stray_cycle.size() > 0 && stray_cycle[0] == now + 1) begin
         if (stray_grant[0]) begin
--- a/tb/gcr_tb.sv
+++ b/tb/gcr_tb.sv
@@ -1408,6 +1408,339 @@
     end
   endtask
 
+  // CLEAR_ERRORS
+  // A trial starts its clear at an hclk edge 1.0 to 2.6 ns after a clk rising
+  // edge, so the clear always takes effect the same number of clk cycles after
+  // that edge, and the error event is placed offset cycles after it.
+  localparam logic [9:0] CTRL_ADDRESS = 10'h004;
+  localparam int LONE_REQUEST_CYCLES = 2000;
+
+  longint lone_requested;                 // cycle of the latest lone page request
+
+  int clear_offset[string];               // offset of the event that meets the clear
+
+  initial begin
+    clear_offset["CRC_ERRORS"] = -63;
+    clear_offset["FRAME_ERRORS"] = -1;
+    clear_offset["STRAY_EVENTS"] = 4;
+    clear_offset["PROGRAM_FAILS"] = 3;
+  end
+
+  // Lone pages
+  // A page that holds one unit and is closed by a flush after the case. The
+  // bench adds it and its record to the expected lists when it is requested,
+  // and a failing one leaves no record.
+  typedef struct {
+    int          stream;
+    logic [31:0] lba;
+    logic [31:0] stamp;
+    logic [31:0] seed;
+  } lone_unit_t;
+
+  // The case programs SEQ_NOW to 0x100000 and the thresholds to 0x40, 0x400
+  // and 0x4000, so these ages give classes 0 to 3.
+  function automatic lone_unit_t lone_unit(input int stream, input int number);
+    lone_unit_t unit;
+    unit.stream = stream;
+    unit.lba = 32'h0720_0000 + number;
+    unit.stamp = 32'h0010_0000 - (32'h10 << (4 * stream));
+    unit.seed = 32'h5C00_0000 + 32'h0001_0001 * number;
+    return unit;
+  endfunction
+
+  function automatic logic [31:0] lone_footer(input lone_unit_t unit);
+    logic [31:0] state;
+    state = crc_word('1, {unit.seed ^ SEED_MIX, unit.lba});
+    state = crc_word(state, {unit_crc(unit.lba, unit.stamp, unit.seed), unit.stamp});
+    for (int index = 2; index < UNIT_WORDS; index++) state = crc_word(state, data_word(unit.seed, index));
+    for (int index = UNIT_WORDS; index < PAGE_WORDS; index++) state = crc_word(state, PAD_WORD);
+    return ~state;
+  endfunction
+
+  task automatic watch_lone_page(input lone_unit_t unit, input bit failing, output logic [31:0] page);
+    longint limit;
+
+    page = '0;
+    limit = longint'(cycle) + LONE_REQUEST_CYCLES;
+    do @(negedge clk); while (!slot_req_valid && longint'(cycle) < limit);
+    if (!slot_req_valid) begin
+      fail($sformatf("the page of unit %08x is not requested within %0d cycles", unit.lba, LONE_REQUEST_CYCLES));
+      return;
+    end
+    page = slot_req_addr;
+    lone_requested = longint'(cycle);
+    u_encoder.expect_page(page, unit.stream, UNIT_WORDS, lone_footer(unit));
+    if (failing) u_channel.add_fail(page);
+    else u_mapper.expect_record(unit.lba, page, page, 32'h0, 1'b0);
+  endtask
+
+  task automatic flush_lone_page(input int stream, input int number, input bit failing, output logic [31:0] page);
+    lone_unit_t unit;
+
+    unit = lone_unit(stream, number);
+    send_unit(unit.lba, unit.stamp, unit.seed, "good");
+    wait_drained(16);
+    fork
+      watch_lone_page(unit, failing, page);
+      begin
+        register_write(CTRL_ADDRESS, 32'h1);
+        wait_flush_done();
+      end
+    join
+  endtask
+
+  // Waits until every page has been programmed and every record has left.
+  task automatic wait_channel_quiet();
+    longint limit;
+
+    limit = longint'(cycle) + u_channel.program_cycles + 4000;
+    while ((u_channel.active() || rec_valid || u_mapper.records_missing() > 0) && longint'(cycle) < limit)
+      @(posedge clk);
+    if (longint'(cycle) >= limit) fail("the channel and the mapper did not go quiet");
+    repeat (20) @(posedge clk);
+  endtask
+
+  // A stray grant for die 3, with no request waiting.
+  task automatic stray_grant();
+    u_channel.offer_stray(1'b1, 3, longint'(cycle) + 8);
+    repeat (20) @(posedge clk);
+  endtask
+
+  task automatic error_event(input string name, input int trial);
+    case (name)
+      "CRC_ERRORS": send_unit(32'h0700_0000 + trial, 32'h1000 + trial, 32'h77 + trial, "crc");
+      "FRAME_ERRORS": send_unit(32'h0710_0000 + trial, 32'h2000 + trial, 32'h99 + trial, "short:5");
+      default: fail({"no error event for ", name});
+    endcase
+  endtask
+
+  // A program fail trial first sends a failing lone page, and the channel
+  // then moves its die_done to the trial's cycle. A stray trial with pair set
+  // offers a stray grant and a stray die_done for the same cycle.
+  task automatic clear_trial(input string name, input int offset, input int trial, input bit pair,
+                             output logic [31:0] value);
+    realtime rise;
+    realtime start_time;
+    realtime phase;
+    longint start;
+    logic [31:0] page;
+
+    // The watchdog is sized from the case alone, so each trial adds its own
+    // budget, and a sweep of a hundred program fails still fits.
+    watchdog_cycles += 2000;
+    if (name == "PROGRAM_FAILS") begin
+      flush_lone_page(trial % STREAMS, trial, 1'b1, page);
+      while (page !== '0 && !u_channel.in_program(page)) @(posedge clk);
+    end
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
+    case (name)
+      "STRAY_EVENTS": begin
+        u_channel.offer_stray(1'b1, 3, start + offset);
+        if (pair) u_channel.offer_stray(1'b0, 3, start + offset);
+      end
+      "PROGRAM_FAILS":
+        if (!u_channel.report_at(page, start + offset))
+          fail($sformatf("page %08x is not in programming for the clear trial", page));
+      default: ;
+    endcase
+    fork
+      begin
+        #(start_time - $realtime - 1.0);
+        u_ahb.write_register(CTRL_ADDRESS, 32'h2, 1'b0);
+      end
+      if (name == "CRC_ERRORS" || name == "FRAME_ERRORS") begin
+        while (longint'(cycle) < start + offset) @(posedge clk);
+        error_event(name, trial);
+      end
+    join
+    wait_drained(16);
+    repeat (200) @(posedge clk);
+    register_read(register_address(name), value);
+  endtask
+
+  // An event before the clear is cleared, one in its cycle or later reads 1,
+  // and a stray pair reads 2.
+  task automatic clear_meets_events();
+    string names[4] = '{"CRC_ERRORS", "FRAME_ERRORS", "STRAY_EVENTS", "PROGRAM_FAILS"};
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
+        clear_trial(names[index], offset, trial++, 1'b0, value);
+        $display("NOTE: cycle %0d %s reads %0d with the event %0d cycles after the clear start", cycle,
+                 names[index], value, offset);
+        if (from == clear_offset[names[index]] - 1 &&
+            value !== (offset >= clear_offset[names[index]] ? 32'd1 : 32'd0))
+          fail($sformatf("%s reads %08x after a clear with the event at offset %0d, the clear at %0d",
+                         names[index], value, offset, clear_offset[names[index]]));
+      end
+    end
+
+    // Stray pairs
+    // A stray grant and a stray die_done meet in one cycle, which counts 2,
+    // and the pair is placed as the single stray was. +sweep_name=STRAY_PAIRS
+    // sweeps it.
+    from = clear_offset["STRAY_EVENTS"] - 1;
+    to = clear_offset["STRAY_EVENTS"] + 1;
+    if ($value$plusargs("sweep_clear=%d", from)) begin
+      if ($test$plusargs("sweep_name=STRAY_PAIRS") == 0) return;
+      to = from + 100;
+    end
+    for (int offset = from; offset <= to; offset++) begin
+      clear_trial("STRAY_EVENTS", offset, trial++, 1'b1, value);
+      $display("NOTE: cycle %0d STRAY_EVENTS reads %0d with the stray pair %0d cycles after the clear start", cycle,
+               value, offset);
+      if (from == clear_offset["STRAY_EVENTS"] - 1 &&
+          value !== (offset >= clear_offset["STRAY_EVENTS"] ? 32'd2 : 32'd0))
+        fail($sformatf("STRAY_EVENTS reads %08x after a clear with the stray pair at offset %0d, the clear at %0d",
+                       value, offset, clear_offset["STRAY_EVENTS"]));
+    end
+  endtask
+
+  // UNITS_IN, PAGES_SENT and RECORDS_OUT are never cleared, and CLEAR_ERRORS
+  // reads 0. The counters in raised must be non-zero before the clear.
+  task automatic clear_while_idle(input string raised[$]);
+    string kept[3] = '{"UNITS_IN", "PAGES_SENT", "RECORDS_OUT"};
+    string cleared[4] = '{"CRC_ERRORS", "FRAME_ERRORS", "STRAY_EVENTS", "PROGRAM_FAILS"};
+    logic [31:0] earlier[3];
+    logic [31:0] value;
+
+    foreach (raised[index]) begin
+      register_read(register_address(raised[index]), value);
+      if (value === 32'h0) fail($sformatf("%s reads 0 before the clear, with events counted in the run",
+                                          raised[index]));
+      else $display("NOTE: cycle %0d %s reads %0d before the clear", cycle, raised[index], value);
+    end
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
+  // CTRL = 3 with one page open. The flush must close and send it while the
+  // four error counters clear from non-zero values, and the other counters go
+  // on from where they were.
+  task automatic flush_and_clear();
+    string kept[3] = '{"UNITS_IN", "PAGES_SENT", "RECORDS_OUT"};
+    string cleared[4] = '{"CRC_ERRORS", "FRAME_ERRORS", "STRAY_EVENTS", "PROGRAM_FAILS"};
+    logic [31:0] earlier[3];
+    logic [31:0] value;
+    logic [31:0] page;
+    longint flush_read;
+    lone_unit_t unit;
+
+    // Raise every error counter
+    send_unit(32'h0730_0000, 32'h1000, 32'h31, "crc");
+    send_unit(32'h0730_0001, 32'h2000, 32'h32, "short:5");
+    wait_drained(16);
+    stray_grant();
+    flush_lone_page(1, 300, 1'b1, page);
+    wait_channel_quiet();
+    foreach (cleared[index]) begin
+      register_read(register_address(cleared[index]), value);
+      if (value === 32'h0) fail($sformatf("%s reads 0 before the flush with a clear", cleared[index]));
+    end
+
+    // Flush and clear
+    unit = lone_unit(2, 301);
+    send_unit(unit.lba, unit.stamp, unit.seed, "good");
+    wait_drained(16);
+    foreach (kept[index]) begin
+      register_read(register_address(kept[index]), earlier[index]);
+      if (earlier[index] === 32'h0) fail($sformatf("%s reads 0 before the flush with a clear", kept[index]));
+    end
+    fork
+      watch_lone_page(unit, 1'b0, page);
+      begin
+        register_write(CTRL_ADDRESS, 32'h3);
+        register_read(CTRL_ADDRESS, value);
+        if (value[1] !== 1'b0)
+          fail($sformatf("CTRL reads %08x after a write of 3, CLEAR_ERRORS must read 0", value));
+        if (value[0] !== 1'b1)
+          fail($sformatf("CTRL reads %08x after a write of 3 with a page open, FLUSH must read busy", value));
+        foreach (cleared[index]) begin
+          register_read(register_address(cleared[index]), value);
+          if (value !== 32'h0) fail($sformatf("%s reads %08x after a flush with a clear", cleared[index], value));
+        end
+        wait_flush_done();
+        flush_read = longint'(cycle);
+      end
+    join
+    if (lone_requested > flush_read + FLUSH_REQUEST_CYCLES)
+      fail($sformatf("page %08x of the flush with a clear is requested %0d cycles after FLUSH read 0", page,
+                     lone_requested - flush_read));
+    $display("NOTE: cycle %0d page %08x requested in cycle %0d for the flush with a clear", cycle, page,
+             lone_requested);
+
+    // Counting on
+    send_unit(32'h0730_0002, 32'h1000, 32'h33, "crc");
+    flush_lone_page(0, 302, 1'b0, page);
+    wait_channel_quiet();
+    foreach (kept[index]) begin
+      register_read(register_address(kept[index]), value);
+      if (value !== earlier[index] + (index == 0 ? 1 : 2))
+        fail($sformatf("%s reads %08x after the flush with a clear and one more page, %08x before", kept[index],
+                       value, earlier[index]));
+    end
+    register_read(register_address("CRC_ERRORS"), value);
+    if (value !== 32'h1) fail($sformatf("CRC_ERRORS reads %08x for one unit after the flush with a clear", value));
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
@@ -1455,10 +1788,20 @@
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
+      stray_grant();
+      clear_while_idle('{"CRC_ERRORS", "FRAME_ERRORS", "STRAY_EVENTS"});
+      clear_meets_events();
+    end
+    if (test == "program_fail") clear_while_idle('{"PROGRAM_FAILS"});
+    if (test == "flush") flush_and_clear();
     u_encoder.report_missing();
     u_mapper.report_missing();
     print_figures();
