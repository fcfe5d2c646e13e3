// Record queue with the group table, the record builder and the two record SRAMs.
module gcr_record_queue
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4,
  localparam int BUFFERS = STREAMS + 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 request_fire,
  input  logic [BUFFERS-1:0]                   request_select,
  input  logic [BUFFERS-1:0][31:0]             page_addr,
  input  logic [BUFFERS-1:0][STREAM_BITS-1:0]  page_stream,
  input  logic [BUFFERS-1:0][SEQ_BITS-1:0]     page_seq,
  input  logic [BUFFERS-1:0]                   page_split,
  input  logic [BUFFERS-1:0][COUNT_BITS-1:0]   page_count,
  input  logic [BUFFERS-1:0][OFFSET_BITS-1:0]  page_offset,
  output logic                                 group_available,

  input  logic                                 grant_fire,
  input  logic [BUFFERS-1:0]                   grant_select,
  input  logic [3:0]                           grant_die,
  input  logic                                 done_fire,
  input  logic [3:0]                           done_die,
  input  logic                                 done_fail,

  output logic                                 descriptor_read,
  output logic [5:0]                           descriptor_rindex,
  input  logic                                 descriptor_taken,
  input  logic                                 descriptor_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                          descriptor_rdata,     // the stamp half is not recorded
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BUFFERS-1:0]                   slot_built,

  output logic                                 rec_valid,
  output logic [63:0]                          rec_data,
  input  logic                                 rec_ready,

  output logic                                 event_record_out,
  output logic                                 event_program_fail,
  output logic [31:0]                          program_fail_addr,
  output logic                                 idle
);

  localparam int ENTRY_BITS = 5;                          // 32 group entries
  localparam int PAGE_BITS = 23;                          // physical address above the word offset
  localparam logic [8:0] UNIT_STEP = 9'(UNIT_WORDS);

  // GROUP TABLE
  logic [GROUPS-1:0]                       used;
  logic [GROUPS-1:0]                       known;          // own outcome reported
  logic [GROUPS-1:0]                       failed;
  logic [GROUPS-1:0]                       split;
  logic [GROUPS-1:0]                       tail;           // page starts with the rest of a split unit
  logic [GROUPS-1:0]                       head_linked;    // the head page's entry is linked
  logic [GROUPS-1:0]                       succ_known;
  logic [GROUPS-1:0]                       succ_failed;
  logic [GROUPS-1:0]                       built;
  logic [GROUPS-1:0]                       retired;
  logic [GROUPS-1:0]                       pred_valid;
  logic [GROUPS-1:0][ENTRY_BITS-1:0]       pred;

  // Each entry's and each die's slice is written from its own gated block.
  // The lint waiver is needed because the driver check looks at whole
  // signals, not bits.
  /* verilator lint_off MULTIDRIVEN */
  logic [GROUPS-1:0][STREAM_BITS-1:0]      stream;
  logic [GROUPS-1:0][SEQ_BITS-1:0]         seq;
  logic [GROUPS-1:0][COUNT_BITS-1:0]       count;

  logic [DIES-1:0][ENTRY_BITS-1:0]         die_entry;
  logic [DIES-1:0][PAGE_BITS-1:0]          die_page;
  /* verilator lint_on MULTIDRIVEN */

  logic [ENTRY_BITS:0]                     free_count;

  logic                    req_valid;
  logic [BUFFERS-1:0]      req_select;
  logic [ENTRY_BITS-1:0]   req_entry;

  // ALLOCATION
  // The entry for the next request is kept in registers, one-hot and encoded,
  // so that request_fire, which ends the arbiter's claim loop, only sets one
  // used bit and chooses between two searches made from registers. The
  // searches count the entries freed on this edge, because group_available
  // counts them too. The rest
  // of the entry follows two cycles later, which is still ahead of the
  // earliest grant for it.
  logic [ENTRY_BITS-1:0]   alloc_entry;
  logic [GROUPS-1:0]       alloc_hit;
  logic [GROUPS-1:0]       free_now;       // entries freed on this edge
  logic [ENTRY_BITS-1:0]   first_entry;
  logic [GROUPS-1:0]       first_hit;
  logic [ENTRY_BITS-1:0]   second_entry;
  logic [GROUPS-1:0]       second_hit;

  always_comb begin
    first_entry = '0;
    first_hit = '0;
    second_entry = '0;
    second_hit = '0;
    for (int entry = GROUPS - 1; entry >= 0; entry--) begin
      if (!used[entry] || free_now[entry]) begin
        first_entry = ENTRY_BITS'(entry);
        first_hit = '0;
        first_hit[entry] = 1'b1;
      end
      if ((!used[entry] || free_now[entry]) && !alloc_hit[entry]) begin
        second_entry = ENTRY_BITS'(entry);
        second_hit = '0;
        second_hit[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_entry <= '0;
      alloc_hit <= GROUPS'(1);
    end else if (request_fire) begin
      alloc_entry <= second_entry;
      alloc_hit <= second_hit;
    end else begin
      alloc_entry <= first_entry;
      alloc_hit <= first_hit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_select <= '0;
      req_entry <= '0;
    end else begin
      req_valid <= request_fire;
      req_select <= request_select;
      req_entry <= alloc_entry;
    end
  end

  // The request's page fields are copied from the pool one cycle after the
  // request and written to the table one cycle after that, so neither the
  // pool's multiplexer nor the table's decoders sit behind the claim loop.
  logic                    page_valid;
  logic [ENTRY_BITS-1:0]   page_entry;
  logic [3:0]              page_die;
  logic [STREAM_BITS-1:0]  page_stream_q;
  logic [SEQ_BITS-1:0]     page_seq_q;
  logic [COUNT_BITS-1:0]   page_count_q;
  logic                    page_split_q;
  logic                    page_tail;
  logic [PAGE_BITS-1:0]    page_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_valid <= 1'b0;
      page_entry <= '0;
    end else begin
      page_valid <= req_valid;
      page_entry <= req_entry;
    end
  end

  logic [31:0]             req_addr;
  logic [STREAM_BITS-1:0]  req_stream;
  logic [SEQ_BITS-1:0]     req_seq;
  logic [COUNT_BITS-1:0]   req_count;
  logic                    req_split;
  logic [OFFSET_BITS-1:0]  req_offset;

  always_comb begin
    req_addr = '0;
    req_stream = '0;
    req_seq = '0;
    req_count = '0;
    req_split = 1'b0;
    req_offset = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      req_addr = req_addr | (page_addr[buffer] & {32{req_select[buffer]}});
      req_stream = req_stream | (page_stream[buffer] & {STREAM_BITS{req_select[buffer]}});
      req_seq = req_seq | (page_seq[buffer] & {SEQ_BITS{req_select[buffer]}});
      req_count = req_count | (page_count[buffer] & {COUNT_BITS{req_select[buffer]}});
      req_split = req_split | (page_split[buffer] & req_select[buffer]);
      req_offset = req_offset | (page_offset[buffer] & {OFFSET_BITS{req_select[buffer]}});
    end
  end

  // These load every cycle and count only with page_valid.
  always_ff @(posedge clk) begin
    page_die <= req_addr[31:28];
    page_stream_q <= req_stream;
    page_seq_q <= req_seq;
    page_count_q <= req_count;
    page_split_q <= req_split;
    page_tail <= (req_offset != '0);
    page_number <= req_addr[31:9];
  end

  // SUCCESSOR LINK
  // The pages of a stream can be requested in any order, so the link between
  // a split page and the page that holds the rest of its last unit is made by
  // whichever of the two is requested second. Its search runs one cycle after
  // its own entry is written, and the entry of the other page is written by
  // then. The link is first used at a die_done, which is far later.
  logic                    link_valid;
  logic [ENTRY_BITS-1:0]   link_owner;
  logic [STREAM_BITS-1:0]  link_stream;
  logic [SEQ_BITS-1:0]     link_previous;
  logic [SEQ_BITS-1:0]     link_next;
  logic                    link_tail;
  logic                    link_split;
  logic [GROUPS-1:0]       head_match;     // the owner's head page, requested earlier
  logic [GROUPS-1:0]       tail_match;     // the owner's tail page, requested earlier

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_owner <= '0;
      link_stream <= '0;
      link_previous <= '0;
      link_next <= '0;
      link_tail <= 1'b0;
      link_split <= 1'b0;
    end else begin
      link_valid <= page_valid && (page_tail || page_split_q);
      link_owner <= page_entry;
      link_stream <= page_stream_q;
      link_previous <= page_seq_q - SEQ_BITS'(1);
      link_next <= page_seq_q + SEQ_BITS'(1);
      link_tail <= page_tail;
      link_split <= page_split_q;
    end
  end

  // The matches are registered before they are encoded and written.
  logic                    match_valid;
  logic [ENTRY_BITS-1:0]   match_owner;
  logic [GROUPS-1:0]       match_head;
  logic [GROUPS-1:0]       match_tail;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic                    head_found;
  logic                    tail_found;
  logic                    tail_known;
  logic                    tail_failed;

  always_comb begin
    for (int entry = 0; entry < GROUPS; entry++) begin
      head_match[entry] = link_tail && used[entry] && split[entry] && !succ_known[entry]
                        && stream[entry] == link_stream && seq[entry] == link_previous;
      tail_match[entry] = link_split && used[entry] && tail[entry] && !head_linked[entry]
                        && stream[entry] == link_stream && seq[entry] == link_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_owner <= '0;
      match_head <= '0;
      match_tail <= '0;
    end else begin
      match_valid <= link_valid;
      match_owner <= link_owner;
      match_head <= head_match;
      match_tail <= tail_match;
    end
  end

  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < GROUPS; entry++) begin
      if (match_head[entry]) begin
        head_entry = head_entry | ENTRY_BITS'(entry);
      end
    end
  end

  assign head_found = match_valid && (match_head != '0);
  assign tail_found = match_valid && (match_tail != '0);

  // BUILDER
  // A grant waits in the hold register while the builder finishes the previous
  // page. The channel grants at most one page per transfer time, so a second
  // grant never meets a full hold register.
  logic                    hold_valid;
  logic [ENTRY_BITS-1:0]   hold_entry;
  logic [BUFFER_BITS-1:0]  hold_buffer;
  logic [COUNT_BITS-1:0]   hold_count;
  logic [OFFSET_BITS-1:0]  hold_offset;
  logic [PAGE_BITS-1:0]    hold_page;

  logic                    build_active;
  logic                    build_start;
  logic [ENTRY_BITS-1:0]   build_entry;
  logic [BUFFER_BITS-1:0]  build_buffer;
  logic [COUNT_BITS-1:0]   build_count;
  logic [PAGE_BITS-1:0]    build_page;
  logic [COUNT_BITS-1:0]   issue_slot;
  logic [COUNT_BITS-1:0]   return_slot;
  logic [8:0]              position;
  logic                    build_finish;

  logic                    lba_valid;
  logic [31:0]             lba_q;

  logic                    write_valid;
  logic [7:0]              write_addr;
  logic [31:0]             write_lba;
  logic [31:0]             write_paddr;

  // The grant is registered here first, because the hold register's fields
  // come through the pool's and the die table's multiplexers.
  logic                    granted;
  logic [BUFFERS-1:0]      granted_select;
  logic [3:0]              granted_die;
  logic [BUFFER_BITS-1:0]  granted_buffer;
  logic [COUNT_BITS-1:0]   granted_count;
  logic [OFFSET_BITS-1:0]  granted_offset;
  logic [PAGE_BITS-1:0]    granted_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      granted_select <= '0;
      granted_die <= '0;
    end else begin
      granted <= grant_fire;
      granted_select <= grant_select;
      granted_die <= grant_die;
    end
  end

  always_comb begin
    granted_buffer = '0;
    granted_count = '0;
    granted_offset = '0;
    granted_page = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      granted_buffer = granted_buffer | (BUFFER_BITS'(buffer) & {BUFFER_BITS{granted_select[buffer]}});
      granted_count = granted_count | (page_count[buffer] & {COUNT_BITS{granted_select[buffer]}});
      granted_offset = granted_offset | (page_offset[buffer] & {OFFSET_BITS{granted_select[buffer]}});
      granted_page = granted_page | (page_addr[buffer][31:9] & {PAGE_BITS{granted_select[buffer]}});
    end
  end

  assign build_start = hold_valid && !build_active;
  assign build_finish = lba_valid && (return_slot + COUNT_BITS'(1) == build_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (granted) begin
      hold_valid <= 1'b1;
    end else if (build_start) begin
      hold_valid <= 1'b0;
    end
  end

  // A one-cycle scan_en in functional operation opens every gate. Banks whose
  // value is still needed after that cycle therefore repeat their load
  // condition in front of the data, so that they hold while the gate is open.
  logic hold_enable;
  logic hold_clk;

  assign hold_enable = granted || !rst_n;

  gcr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_entry <= '0;
      hold_buffer <= '0;
      hold_count <= '0;
      hold_offset <= '0;
      hold_page <= '0;
    end else if (granted) begin
      hold_entry <= die_entry[granted_die];
      hold_buffer <= granted_buffer;
      hold_count <= granted_count;
      hold_offset <= granted_offset;
      hold_page <= granted_page;
    end
  end

  assign descriptor_read = build_active && (issue_slot != build_count);
  assign descriptor_rindex = {build_buffer, issue_slot[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      issue_slot <= '0;
    end else begin
      if (build_start) begin
        build_active <= (hold_count != '0);
        issue_slot <= '0;
      end else begin
        if (descriptor_read && descriptor_taken) begin
          issue_slot <= issue_slot + COUNT_BITS'(1);
        end
        if (build_finish) begin
          build_active <= 1'b0;
        end
      end
    end
  end

  logic build_enable;
  logic build_clk;

  assign build_enable = build_start || !rst_n;

  gcr_clock_gate u_build_gate (
    .clk         (clk),
    .enable      (build_enable),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      build_entry <= '0;
      build_buffer <= '0;
      build_count <= '0;
      build_page <= '0;
    end else if (build_start) begin
      build_entry <= hold_entry;
      build_buffer <= hold_buffer;
      build_count <= hold_count;
      build_page <= hold_page;
    end
  end

  // Unit position
  logic position_enable;
  logic position_clk;

  assign position_enable = build_start || lba_valid || !rst_n;

  gcr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_slot <= '0;
      position <= '0;
    end else if (build_start) begin
      return_slot <= '0;
      position <= 9'(hold_offset);
    end else if (lba_valid) begin
      return_slot <= return_slot + COUNT_BITS'(1);
      position <= position + UNIT_STEP;
    end
  end

  // A slot's descriptor rows are free for the next page once the builder has
  // read them. The flag falls at the grant and rises at the end of the build,
  // at its start for a page without a unit start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_built <= '1;
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (grant_fire && grant_select[buffer]) begin
          slot_built[buffer] <= 1'b0;
        end
        if (build_start && hold_count == '0 && hold_buffer == BUFFER_BITS'(buffer)) begin
          slot_built[buffer] <= 1'b1;
        end
        if (build_finish && build_buffer == BUFFER_BITS'(buffer)) begin
          slot_built[buffer] <= 1'b1;
        end
      end
    end
  end

  // descriptor_rdata is the descriptor macro's output, so it is registered
  // before any logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lba_valid <= 1'b0;
    end else begin
      lba_valid <= descriptor_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    lba_q <= descriptor_rdata[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lba_valid;
    end
  end

  // The write registers have no reset, so their enable leaves out the reset
  // term and they never load while the reset is held. They are read only in
  // the cycle after a load, so a scan_en cycle cannot disturb them.
  logic write_enable;
  logic write_clk;

  assign write_enable = lba_valid;

  gcr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= {build_entry, return_slot[2:0]};
    write_lba <= lba_q;
    write_paddr <= {build_page, position};
  end

  // RETIREMENT
  // The ready vector is registered, so it still shows a picked entry in the
  // next cycle. The pick waits for retire_valid and count_valid to clear,
  // which covers that. The record count of the picked entry is registered
  // before it is used, to keep the 32-way multiplexer apart from the decoders
  // that free the entry.
  logic [GROUPS-1:0]       ready_q;
  logic                    pick_fire;
  logic [ENTRY_BITS-1:0]   pick_entry;
  logic                    retire_valid;
  logic [ENTRY_BITS-1:0]   retire_entry;
  logic [COUNT_BITS-1:0]   retire_records;
  logic                    count_valid;
  logic [ENTRY_BITS-1:0]   count_entry;
  logic [COUNT_BITS-1:0]   count_records;
  logic                    retire_drop;
  logic                    send_busy;

  always_comb begin
    pick_entry = '0;
    for (int entry = GROUPS - 1; entry >= 0; entry--) begin
      if (ready_q[entry]) begin
        pick_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign pick_fire = (ready_q != '0) && !retire_valid && !count_valid && !send_busy;

  always_comb begin
    if (failed[retire_entry]) begin
      retire_records = '0;
    end else if (split[retire_entry] && succ_failed[retire_entry]) begin
      retire_records = count[retire_entry] - COUNT_BITS'(1);
    end else begin
      retire_records = count[retire_entry];
    end
  end

  assign retire_drop = count_valid && (count_records == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      retire_valid <= 1'b0;
      retire_entry <= '0;
      count_valid <= 1'b0;
    end else begin
      for (int entry = 0; entry < GROUPS; entry++) begin
        ready_q[entry] <= used[entry] && built[entry] && known[entry] && !retired[entry]
                        && (!split[entry] || succ_known[entry]) && (!tail[entry] || head_linked[entry]);
      end
      retire_valid <= pick_fire;
      if (pick_fire) begin
        retire_entry <= pick_entry;
      end
      count_valid <= retire_valid;
    end
  end

  // Read only while count_valid, which follows each load, so these need no
  // hold in a scan_en cycle.
  logic count_stage_enable;
  logic count_stage_clk;

  assign count_stage_enable = retire_valid || !rst_n;

  gcr_clock_gate u_count_stage_gate (
    .clk         (clk),
    .enable      (count_stage_enable),
    .test_enable (scan_en),
    .gated_clk   (count_stage_clk)
  );

  always_ff @(posedge count_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_entry <= '0;
      count_records <= '0;
    end else begin
      count_entry <= retire_entry;
      count_records <= retire_records;
    end
  end

  // RECORD READ
  // At most two records are in the read pipeline and the output registers
  // together, because the SRAM read cannot be stalled and the skid buffer
  // holds two.
  logic                    send_credit;
  logic [ENTRY_BITS-1:0]   send_entry;
  logic [COUNT_BITS-1:0]   send_slot;
  logic [COUNT_BITS-1:0]   send_last;
  logic                    send_issue;
  logic                    send_final;

  logic                    read_valid;
  logic [7:0]              read_addr;
  logic                    read_last;
  logic [ENTRY_BITS-1:0]   read_entry;
  logic                    sram_valid;
  logic                    sram_last;
  logic [ENTRY_BITS-1:0]   sram_entry;
  logic                    capture_valid;
  logic                    capture_last;
  logic [ENTRY_BITS-1:0]   capture_entry;
  logic [63:0]             capture_data;

  logic                    out_last;
  logic [ENTRY_BITS-1:0]   out_entry;
  logic                    skid_valid;
  logic [63:0]             skid_data;
  logic                    skid_last;
  logic [ENTRY_BITS-1:0]   skid_entry;

  logic [2:0]              pipe_load;

  assign pipe_load = 3'(read_valid) + 3'(sram_valid) + 3'(capture_valid) + 3'(rec_valid) + 3'(skid_valid);
  assign send_credit = (pipe_load < 3'd2);
  assign send_issue = send_busy && send_credit;
  assign send_final = (send_slot + COUNT_BITS'(1) == send_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_slot <= '0;
    end else begin
      if (count_valid && !retire_drop) begin
        send_busy <= 1'b1;
        send_slot <= '0;
      end else if (send_issue) begin
        send_slot <= send_slot + COUNT_BITS'(1);
        if (send_final) begin
          send_busy <= 1'b0;
        end
      end
    end
  end

  // No pick is made while send_busy, so count_entry and count_records match
  // these for the whole send and a scan_en cycle reloads the same values.
  logic send_enable;
  logic send_clk;

  assign send_enable = (count_valid && !retire_drop) || !rst_n;

  gcr_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send_enable),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_entry <= '0;
      send_last <= '0;
    end else begin
      send_entry <= count_entry;
      send_last <= count_records;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      sram_valid <= 1'b0;
      sram_last <= 1'b0;
      sram_entry <= '0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      capture_entry <= '0;
    end else begin
      read_valid <= send_issue;
      sram_valid <= read_valid;
      sram_last <= read_last;
      sram_entry <= read_entry;
      capture_valid <= sram_valid;
      capture_last <= sram_last;
      capture_entry <= sram_entry;
    end
  end

  // Read only in the cycle after a load.
  logic read_enable;
  logic read_clk;

  assign read_enable = send_issue || !rst_n;

  gcr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_last <= 1'b0;
      read_entry <= '0;
    end else begin
      read_addr <= {send_entry, send_slot[2:0]};
      read_last <= send_final;
      read_entry <= send_entry;
    end
  end

  // RECORD SRAMS
  logic [31:0] lba_rdata;
  logic [31:0] paddr_rdata;

  gcr_sram_2p_256x32 u_sram_lba (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (write_valid),
    .waddr   (write_addr),
    .wdata   (write_lba),
    .read    (read_valid),
    .raddr   (read_addr),
    .rdata   (lba_rdata)
  );

  gcr_sram_2p_256x32 u_sram_addr (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (write_valid),
    .waddr   (write_addr),
    .wdata   (write_paddr),
    .read    (read_valid),
    .raddr   (read_addr),
    .rdata   (paddr_rdata)
  );

  // The macros read in about 5.25 ns, so their outputs go straight to a
  // register.
  always_ff @(posedge clk) begin
    capture_data <= {lba_rdata, paddr_rdata};
  end

  // OUTPUT SKID BUFFER
  // rec_ready only chooses between holding the output register and loading
  // the next record, which is prepared from registers. This keeps the pin a
  // gate away from the output register. The skid entry is loaded from every
  // valid capture and counts only when the output stalls or is already
  // backed up. The read credit never lets a capture meet a full skid entry.
  logic         pop;
  logic         stall;
  logic         move_last;
  logic [ENTRY_BITS-1:0] move_entry;
  logic [63:0]  move_data;

  assign pop = rec_valid && rec_ready;
  assign stall = rec_valid && !rec_ready;
  assign move_last = skid_valid ? skid_last : capture_last;
  assign move_entry = skid_valid ? skid_entry : capture_entry;
  assign move_data = skid_valid ? skid_data : capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_last <= 1'b0;
      out_entry <= '0;
    end else begin
      rec_valid <= stall || skid_valid || capture_valid;
      if (rec_ready) begin
        skid_valid <= rec_valid && capture_valid && skid_valid;
      end else begin
        skid_valid <= rec_valid && (capture_valid || skid_valid);
      end
      if (!stall) begin
        out_last <= move_last;
        out_entry <= move_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      rec_data <= move_data;
    end
  end

  logic skid_enable;
  logic skid_clk;

  assign skid_enable = capture_valid || !rst_n;

  gcr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_entry <= '0;
    end else if (capture_valid) begin
      skid_last <= capture_last;
      skid_entry <= capture_entry;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (capture_valid) begin
      skid_data <= capture_data;
    end
  end

  // An entry is freed in the cycle after its last record is taken.
  logic                    leave_valid;
  logic [ENTRY_BITS-1:0]   leave_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_valid <= 1'b0;
      leave_entry <= '0;
      event_record_out <= 1'b0;
    end else begin
      leave_valid <= pop && out_last;
      leave_entry <= out_entry;
      event_record_out <= pop;
    end
  end

  // OUTCOMES
  // The report registers load every cycle and count with report_valid. The
  // failed page's address is looked up from the registered die a cycle
  // later, which is still before a new request for that die can rewrite
  // die_page.
  logic                    report_valid;
  logic [ENTRY_BITS-1:0]   report_entry;
  logic [3:0]              report_die;
  logic                    report_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_entry <= '0;
      report_die <= '0;
      report_fail <= 1'b0;
      event_program_fail <= 1'b0;
    end else begin
      report_valid <= done_fire;
      report_entry <= die_entry[done_die];
      report_die <= done_die;
      report_fail <= done_fail;
      event_program_fail <= report_valid && report_fail;
    end
  end

  // Taken by the register block with event_program_fail, in the cycle after
  // a load only.
  logic program_fail_enable;
  logic program_fail_clk;

  assign program_fail_enable = (report_valid && report_fail) || !rst_n;

  gcr_clock_gate u_program_fail_gate (
    .clk         (clk),
    .enable      (program_fail_enable),
    .test_enable (scan_en),
    .gated_clk   (program_fail_clk)
  );

  always_ff @(posedge program_fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_fail_addr <= '0;
    end else begin
      program_fail_addr <= {die_page[report_die], 9'd0};
    end
  end

  // A tail page that went first may be reported in the cycle of its link, so
  // its outcome is taken from the report as well as from the table.
  assign tail_known = (|(match_tail & known)) || (report_valid && match_tail[report_entry]);
  assign tail_failed = (|(match_tail & failed)) || (report_valid && match_tail[report_entry] && report_fail);

  // The outcome reaches a linked predecessor one cycle after the entry's own,
  // so that the predecessor lookup is registered before it is decoded.
  logic                    succ_valid;
  logic [ENTRY_BITS-1:0]   succ_entry;
  logic                    succ_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      succ_valid <= 1'b0;
      succ_entry <= '0;
      succ_fail <= 1'b0;
    end else begin
      succ_valid <= report_valid && pred_valid[report_entry];
      succ_entry <= pred[report_entry];
      succ_fail <= report_fail;
    end
  end

  // TABLE UPDATE

  always_comb begin
    for (int entry = 0; entry < GROUPS; entry++) begin
      free_now[entry] = (retire_drop && count_entry == ENTRY_BITS'(entry))
                      || (leave_valid && leave_entry == ENTRY_BITS'(entry));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      known <= '0;
      failed <= '0;
      split <= '0;
      tail <= '0;
      head_linked <= '0;
      succ_known <= '0;
      succ_failed <= '0;
      built <= '0;
      retired <= '0;
      pred_valid <= '0;
      pred <= '0;
    end else begin
      for (int entry = 0; entry < GROUPS; entry++) begin
        if (request_fire && alloc_hit[entry]) begin
          used[entry] <= 1'b1;
        end

        if (page_valid && page_entry == ENTRY_BITS'(entry)) begin
          split[entry] <= page_split_q;
          tail[entry] <= page_tail;
        end
        if (head_found && match_owner == ENTRY_BITS'(entry)) begin
          pred_valid[entry] <= 1'b1;
          pred[entry] <= head_entry;
          head_linked[entry] <= 1'b1;
        end
        if (tail_found && tail_known && match_owner == ENTRY_BITS'(entry)) begin
          succ_known[entry] <= 1'b1;
          succ_failed[entry] <= tail_failed;
        end
        if (match_valid && match_tail[entry]) begin
          pred_valid[entry] <= 1'b1;
          pred[entry] <= match_owner;
          head_linked[entry] <= 1'b1;
        end

        if (build_start && hold_count == '0 && hold_entry == ENTRY_BITS'(entry)) begin
          built[entry] <= 1'b1;
        end
        if (build_finish && build_entry == ENTRY_BITS'(entry)) begin
          built[entry] <= 1'b1;
        end

        if (report_valid && report_entry == ENTRY_BITS'(entry)) begin
          known[entry] <= 1'b1;
          failed[entry] <= report_fail;
        end
        if (succ_valid && succ_entry == ENTRY_BITS'(entry)) begin
          succ_known[entry] <= 1'b1;
          succ_failed[entry] <= succ_fail;
        end

        if (pick_fire && pick_entry == ENTRY_BITS'(entry)) begin
          retired[entry] <= 1'b1;
        end

        if (free_now[entry]) begin
          used[entry] <= 1'b0;
          known[entry] <= 1'b0;
          failed[entry] <= 1'b0;
          split[entry] <= 1'b0;
          tail[entry] <= 1'b0;
          head_linked[entry] <= 1'b0;
          succ_known[entry] <= 1'b0;
          succ_failed[entry] <= 1'b0;
          built[entry] <= 1'b0;
          retired[entry] <= 1'b0;
          pred_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Page fields of each entry
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  for (genvar entry = 0; entry < GROUPS; entry++) begin : gen_group
    assign group_enable[entry] = (page_valid && page_entry == ENTRY_BITS'(entry)) || !rst_n;

    gcr_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[entry])
    );

    always_ff @(posedge group_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        stream[entry] <= '0;
        seq[entry] <= '0;
        count[entry] <= '0;
      end else if (page_valid && page_entry == ENTRY_BITS'(entry)) begin
        stream[entry] <= page_stream_q;
        seq[entry] <= page_seq_q;
        count[entry] <= page_count_q;
      end
    end
  end

  // Latest entry and page of each die
  logic [DIES-1:0] die_enable;
  logic [DIES-1:0] die_clk;

  for (genvar die = 0; die < DIES; die++) begin : gen_die
    assign die_enable[die] = (page_valid && page_die == 4'(die)) || !rst_n;

    gcr_clock_gate u_die_gate (
      .clk         (clk),
      .enable      (die_enable[die]),
      .test_enable (scan_en),
      .gated_clk   (die_clk[die])
    );

    always_ff @(posedge die_clk[die] or negedge rst_n) begin
      if (!rst_n) begin
        die_entry[die] <= '0;
        die_page[die] <= '0;
      end else if (page_valid && page_die == 4'(die)) begin
        die_entry[die] <= page_entry;
        die_page[die] <= page_number;
      end
    end
  end

  // FREE ENTRIES
  // group_available already counts the allocation of this edge, so the next
  // decision sees it. request_fire only chooses between results made from
  // registers.
  logic [ENTRY_BITS:0] free_after;
  logic [ENTRY_BITS:0] free_taken;

  assign free_after = free_count + (ENTRY_BITS+1)'(retire_drop) + (ENTRY_BITS+1)'(leave_valid);
  assign free_taken = free_after - (ENTRY_BITS+1)'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= (ENTRY_BITS+1)'(GROUPS);
      group_available <= 1'b1;
      idle <= 1'b1;
    end else begin
      if (request_fire) begin
        free_count <= free_taken;
        group_available <= (free_after > (ENTRY_BITS+1)'(1));
      end else begin
        free_count <= free_after;
        group_available <= (free_after != '0);
      end
      idle <= (free_count == (ENTRY_BITS+1)'(GROUPS));
    end
  end

endmodule
