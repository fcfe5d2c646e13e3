// Page packer of one stream with its footer CRC engine and superblock binding.
module gcr_packer
  import gcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   word_valid,    // a word of this stream
  input  logic [63:0]            word_data,
  input  logic [6:0]             word_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            unit_lba,      // descriptor data is joined in gcr_top
  input  logic [31:0]            unit_stamp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   verdict_valid, // a verdict of this stream
  input  logic                   verdict_good,
  output logic                   ready,

  input  logic [6:0]             last_page,
  input  logic                   open_block_write,
  input  logic                   next_block_write,
  input  logic [15:0]            block_wdata,
  input  logic                   flush_request,
  output logic [16:0]            current_block,
  output logic [16:0]            queued_block,
  output logic                   flush_pending,

  output logic                   alloc_request,
  input  logic                   alloc_grant,
  input  logic [BUFFER_BITS-1:0] alloc_buffer,
  output logic                   release_fire,
  output logic [BUFFER_BITS-1:0] release_buffer,
  output logic                   close_fire,
  output logic [BUFFER_BITS-1:0] close_buffer,
  output logic [FILL_BITS-1:0]   close_fill,
  output logic [31:0]            close_footer,
  output logic                   close_split,
  output logic [COUNT_BITS-1:0]  close_count,
  output logic [OFFSET_BITS-1:0] close_offset,
  output logic [SEQ_BITS-1:0]    close_seq,
  output logic                   bind_fire,
  output logic [BUFFER_BITS-1:0] bind_buffer,
  output logic [31:0]            bind_addr,

  output logic                   write_valid,
  output logic [BUFFER_BITS-1:0] write_buffer,
  output logic [8:0]             write_addr,
  output logic [63:0]            write_data,
  output logic                   descriptor_write,
  output logic [5:0]             descriptor_windex
);

  localparam logic [FILL_BITS-1:0] FULL_FILL = FILL_BITS'(PAGE_WORDS);
  localparam logic [FILL_BITS-1:0] LAST_FIT = FILL_BITS'(PAGE_WORDS - UNIT_WORDS);
  localparam int QUEUE_DEPTH = 1 << BUFFER_BITS;

  // PAGE STATE
  logic                    cur_valid;
  logic [BUFFER_BITS-1:0]  cur_buffer;
  logic                    next_valid;
  logic [BUFFER_BITS-1:0]  next_buffer;
  logic [FILL_BITS-1:0]    pointer;           // 512 once the page is full
  logic [COUNT_BITS-1:0]   slot;
  logic [OFFSET_BITS-1:0]  offset;
  logic                    in_unit;
  logic                    crossed;           // unit continues in next_buffer
  logic                    pad_active;
  logic                    pad_flush;
  logic [SEQ_BITS-1:0]     page_seq;
  logic [SUPERBLOCK_BITS-1:0] fill_position;
  logic                    superblock_last;   // fill_position is the last page
  logic                    page_fills;        // pointer is 511, a word now fills the page
  logic                    open_fill;         // OPEN_BLOCK write, one cycle late
  logic                    flush_q;
  logic                    ready_q;
  logic                    alloc_request_q;
  logic                    start_spare;       // a unit that starts now crosses within two words

  // CRC ENGINE, GATED
  logic [31:0]             crc;
  logic [31:0]             held_crc;          // footer of the page that filled last
  logic [31:0]             checkpoint_crc;
  logic [FILL_BITS-1:0]    checkpoint_pointer;
  logic [COUNT_BITS-1:0]   checkpoint_slot;
  logic [31:0]             footer_q;

  // SUPERBLOCK
  logic                    current_valid;
  logic [3:0]              current_die;
  logic [11:0]             current_number;
  logic                    queued_valid;
  logic [3:0]              queued_die;
  logic [11:0]             queued_number;
  logic [SUPERBLOCK_BITS-1:0] bind_position;

  // BIND QUEUE
  logic [QUEUE_DEPTH-1:0][BUFFER_BITS-1:0] queue_buffer;
  logic [BUFFER_BITS-1:0]  queue_head;
  logic [BUFFER_BITS-1:0]  queue_tail;
  logic [BUFFER_BITS:0]    queue_count;

  // OUTPUT REGISTERS
  logic                    close_fire_q;
  logic [BUFFER_BITS-1:0]  close_buffer_q;
  logic [FILL_BITS-1:0]    close_fill_q;
  logic                    close_split_q;
  logic [COUNT_BITS-1:0]   close_count_q;
  logic [OFFSET_BITS-1:0]  close_offset_q;
  logic                    release_fire_q;
  logic [BUFFER_BITS-1:0]  release_buffer_q;

  // HANDSHAKE
  logic                    page_full;
  logic                    page_empty;
  logic                    flush_due;
  logic                    wrap_due;
  logic                    word_mine;
  logic                    take;
  logic                    verdict_mine;
  logic                    unit_good;
  logic                    unit_bad;

  assign page_full = pointer[9];
  assign page_empty = (pointer == '0);
  assign flush_due = ~in_unit & flush_q & cur_valid & ~page_empty;
  assign wrap_due = ~in_unit & superblock_last & cur_valid & (pointer > LAST_FIT);

  assign ready = ready_q;

  assign word_mine = word_valid;
  assign take = word_mine & ready;
  assign verdict_mine = verdict_valid & (~word_valid | ready);
  assign unit_good = verdict_mine & verdict_good;
  assign unit_bad = verdict_mine & ~verdict_good;

  // WORD AND PAD CRC
  logic [FILL_BITS-1:0]    pointer_step;
  logic                    crc_data_live;
  logic [63:0]             crc_data;
  logic [31:0]             crc_word;
  logic [31:0]             crc_pad;
  logic                    pad_last;

  assign pointer_step = (page_full ? '0 : pointer) + FILL_BITS'(1);

  // The word bus is shared by the four packers. The step sees it only with a
  // word or verdict of this stream, which covers every use of crc_word, so
  // that its XOR tree stays still while other streams are served.
  assign crc_data_live = word_valid | verdict_valid;
  assign crc_data = crc_data_live ? word_data : '0;
  assign crc_word = crc32_step64(crc, crc_data);
  assign crc_pad = crc32_step64(crc, PAD_WORD);
  assign pad_last = pad_active & page_fills;

  assign alloc_request = alloc_request_q | (take & (word_index == 7'd0) & start_spare);

  // NEXT STATE
  // The block is evaluated in order: allocation, then the word or pad step,
  // then the verdict, then the page that closes on it. A unit that crosses
  // the page end keeps cur_buffer until its verdict and writes its tail to
  // next_buffer, so a bad verdict only has to give next_buffer back.
  logic                    cur_valid_next;
  logic [BUFFER_BITS-1:0]  cur_buffer_next;
  logic                    next_valid_next;
  logic [BUFFER_BITS-1:0]  next_buffer_next;
  logic [FILL_BITS-1:0]    pointer_next;
  logic [COUNT_BITS-1:0]   slot_next;
  logic [OFFSET_BITS-1:0]  offset_next;
  logic                    in_unit_next;
  logic                    crossed_next;
  logic                    pad_active_next;
  logic                    pad_flush_next;
  logic                    flush_next;
  logic [31:0]             crc_next;
  logic [31:0]             held_crc_next;
  logic [31:0]             checkpoint_crc_next;
  logic [FILL_BITS-1:0]    checkpoint_pointer_next;
  logic [COUNT_BITS-1:0]   checkpoint_slot_next;
  logic [31:0]             footer_next;
  logic                    close_now;
  logic                    close_split_next;
  logic [BUFFER_BITS-1:0]  close_buffer_next;
  logic [FILL_BITS-1:0]    close_fill_next;
  logic [COUNT_BITS-1:0]   close_count_next;
  logic [OFFSET_BITS-1:0]  close_offset_next;
  logic                    release_now;
  logic                    page_done;
  logic                    unit_at_end_next;  // unit in flight reaches the page end

  always_comb begin
    cur_valid_next = cur_valid;
    cur_buffer_next = cur_buffer;
    next_valid_next = next_valid;
    next_buffer_next = next_buffer;
    pointer_next = pointer;
    slot_next = slot;
    offset_next = offset;
    in_unit_next = in_unit;
    crossed_next = crossed;
    pad_active_next = pad_active;
    pad_flush_next = pad_flush;
    flush_next = flush_q;
    crc_next = crc;
    held_crc_next = held_crc;
    checkpoint_crc_next = checkpoint_crc;
    checkpoint_pointer_next = checkpoint_pointer;
    checkpoint_slot_next = checkpoint_slot;
    footer_next = footer_q;
    close_now = 1'b0;
    close_split_next = 1'b0;
    close_buffer_next = cur_buffer;
    close_fill_next = close_fill_q;
    close_count_next = slot;
    close_offset_next = offset;
    release_now = 1'b0;
    page_done = 1'b0;
    unit_at_end_next = 1'b0;

    // allocation
    if (alloc_grant) begin
      if (!cur_valid) begin
        cur_valid_next = 1'b1;
        cur_buffer_next = alloc_buffer;
      end else begin
        next_valid_next = 1'b1;
        next_buffer_next = alloc_buffer;
      end
    end

    // word
    // The word that fills a page leaves its footer in held_crc and restarts
    // the CRC, so the word step never has to choose its seed.
    if (take) begin
      pointer_next = pointer_step;
      crc_next = crc_word;
      if (page_fills) begin
        crc_next = CRC_INIT;
        held_crc_next = crc_word;
      end
      if (page_full) begin
        crossed_next = 1'b1;
      end
      if (word_index == 7'd0) begin
        checkpoint_pointer_next = pointer;
        checkpoint_slot_next = slot;
        checkpoint_crc_next = crc;
        slot_next = slot + COUNT_BITS'(1);
        in_unit_next = 1'b1;
      end
    end

    // pad step
    if (pad_active) begin
      pointer_next = pointer + FILL_BITS'(1);
      crc_next = crc_pad;
      if (pad_last) begin
        page_done = 1'b1;
        close_now = 1'b1;
        footer_next = crc_pad;
        pad_active_next = 1'b0;
        if (pad_flush) begin
          flush_next = 1'b0;
        end
      end
    end

    // verdict
    if (unit_bad) begin
      pointer_next = checkpoint_pointer;
      slot_next = checkpoint_slot;
      crc_next = checkpoint_crc;
      in_unit_next = 1'b0;
      crossed_next = 1'b0;
    end else if (unit_good) begin
      // page_fills excludes page_full and crossed, because a crossed unit
      // has at most 66 words in the next page. The exact fill is tested first
      // so that page_done does not wait for page_full.
      in_unit_next = 1'b0;
      if (page_fills) begin
        page_done = 1'b1;
        close_now = 1'b1;
        close_fill_next = FULL_FILL;
        footer_next = crc_word;
      end else if (crossed || page_full) begin
        close_now = 1'b1;
        close_split_next = 1'b1;
        close_fill_next = FULL_FILL;
        footer_next = held_crc;
        cur_buffer_next = next_buffer;
        next_valid_next = 1'b0;
        crossed_next = 1'b0;
        slot_next = '0;
        offset_next = OFFSET_BITS'(pointer_step);
      end
    end

    // page closed without a unit running into the next one
    if (page_done) begin
      pointer_next = '0;
      slot_next = '0;
      offset_next = '0;
      crc_next = CRC_INIT;
      cur_valid_next = next_valid_next;
      cur_buffer_next = next_buffer_next;
      next_valid_next = 1'b0;
    end

    // pad start at a unit boundary
    if (flush_due && !pad_active) begin
      pad_active_next = 1'b1;
      pad_flush_next = 1'b1;
      close_fill_next = pointer;
    end else if (wrap_due && word_mine && !pad_active) begin
      pad_active_next = 1'b1;
      pad_flush_next = 1'b0;
      close_fill_next = pointer;
    end

    // flush with nothing to close
    if (flush_q && !in_unit && !pad_active && (!cur_valid || page_empty)) begin
      flush_next = 1'b0;
    end
    if (flush_request) begin
      flush_next = 1'b1;
    end

    // spare buffer that nothing needs
    // A discarded unit leaves next_buffer unused, also when the grant comes
    // after the verdict. It goes back at once, so that an idle stream never
    // holds a spare that a crossing unit of another stream waits for.
    unit_at_end_next = in_unit_next & (checkpoint_pointer_next >= LAST_FIT);
    if (next_valid_next && !pad_active_next && !unit_at_end_next) begin
      release_now = 1'b1;
      next_valid_next = 1'b0;
    end
  end

  // READY AND ALLOCATION REQUEST
  // Both are registers, computed from the next state, so that ingress and the
  // pool see them without the packer's own logic in front. The pool grants a
  // cycle after the request, so the request goes up one word earlier. A unit
  // that starts at word 510 or 511 has no word to spare, so its word 0 raises
  // the request at once, through a gate on registers.
  logic                    superblock_at_end;
  logic                    superblock_step_at_end;
  logic                    superblock_last_next;
  logic                    flush_due_next;
  logic                    wrap_due_next;
  logic                    ready_next;
  logic                    alloc_request_next;
  logic                    start_spare_next;

  assign superblock_at_end = (fill_position >= {last_page, 4'hF});
  assign superblock_step_at_end = (fill_position + SUPERBLOCK_BITS'(1) >= {last_page, 4'hF});

  always_comb begin
    if (open_fill) begin
      superblock_last_next = 1'b0;
    end else if (close_fire_q) begin
      superblock_last_next = ~superblock_last & superblock_step_at_end;
    end else begin
      superblock_last_next = superblock_at_end;
    end
  end

  // The pointer's next value is compared per source, from registers, and the
  // results are selected like pointer_next itself.
  logic next_nonzero;
  logic next_beyond_fit;
  logic next_full;
  logic next_near_full;
  logic next_fills;

  always_comb begin
    if (page_done) begin
      next_nonzero = 1'b0;
      next_beyond_fit = 1'b0;
      next_full = 1'b0;
      next_near_full = 1'b0;
      next_fills = 1'b0;
    end else if (unit_bad) begin
      next_nonzero = (checkpoint_pointer != '0);
      next_beyond_fit = (checkpoint_pointer > LAST_FIT);
      next_full = checkpoint_pointer[9];
      next_near_full = (checkpoint_pointer >= FULL_FILL - FILL_BITS'(2));
      next_fills = (checkpoint_pointer == FULL_FILL - FILL_BITS'(1));
    end else if (pad_active) begin
      next_nonzero = 1'b1;
      next_beyond_fit = (pointer >= LAST_FIT);
      next_full = page_fills;
      next_near_full = (pointer >= FULL_FILL - FILL_BITS'(3));
      next_fills = (pointer == FULL_FILL - FILL_BITS'(2));
    end else if (take) begin
      next_nonzero = 1'b1;
      next_beyond_fit = ~page_full & (pointer >= LAST_FIT);
      next_full = page_fills;
      next_near_full = ~page_full & (pointer >= FULL_FILL - FILL_BITS'(3));
      next_fills = (pointer == FULL_FILL - FILL_BITS'(2));
    end else begin
      next_nonzero = ~page_empty;
      next_beyond_fit = (pointer > LAST_FIT);
      next_full = page_full;
      next_near_full = (pointer >= FULL_FILL - FILL_BITS'(2));
      next_fills = page_fills;
    end
  end

  assign flush_due_next = ~in_unit_next & flush_next & cur_valid_next & next_nonzero;
  assign wrap_due_next = ~in_unit_next & superblock_last_next & cur_valid_next & next_beyond_fit;
  assign ready_next = cur_valid_next & ~pad_active_next & ~(next_full & ~next_valid_next)
                    & ~flush_due_next & ~wrap_due_next;
  assign alloc_request_next = ~cur_valid_next
                            | (~next_valid_next & (pad_active_next | (unit_at_end_next & next_near_full)));
  assign start_spare_next = ~in_unit_next & ~next_valid_next & next_near_full;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_buffer <= '0;
      next_valid <= 1'b0;
      next_buffer <= '0;
      slot <= '0;
      offset <= '0;
      in_unit <= 1'b0;
      crossed <= 1'b0;
      pad_active <= 1'b0;
      pad_flush <= 1'b0;
      flush_q <= 1'b0;
      superblock_last <= 1'b0;
      page_fills <= 1'b0;
      ready_q <= 1'b0;
      alloc_request_q <= 1'b0;
      start_spare <= 1'b0;
    end else begin
      cur_valid <= cur_valid_next;
      cur_buffer <= cur_buffer_next;
      next_valid <= next_valid_next;
      next_buffer <= next_buffer_next;
      slot <= slot_next;
      offset <= offset_next;
      in_unit <= in_unit_next;
      crossed <= crossed_next;
      pad_active <= pad_active_next;
      pad_flush <= pad_flush_next;
      flush_q <= flush_next;
      superblock_last <= superblock_last_next;
      page_fills <= next_fills;
      ready_q <= ready_next;
      alloc_request_q <= alloc_request_next;
      start_spare <= start_spare_next;
    end
  end

  // CRC ENGINE AND POINTER, GATED
  // Every gate is also open during reset, because a simulator that starts
  // with the reset already low gives no reset edge, and the reset branch then
  // runs only on a clock edge. Each gated register still takes its whole next
  // value, hold included, because scan_en opens every gate in the bench's
  // functional scan step and the state must come through that cycle intact.
  logic crc_enable;
  logic crc_clk;

  assign crc_enable = take | pad_active | verdict_mine | ~rst_n;

  gcr_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_enable),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= CRC_INIT;
      pointer <= '0;
    end else begin
      crc <= crc_next;
      pointer <= pointer_next;
    end
  end

  // FULL PAGE FOOTER, GATED
  logic held_crc_enable;
  logic held_crc_clk;

  assign held_crc_enable = (take & page_fills) | ~rst_n;

  gcr_clock_gate u_held_crc_gate (
    .clk         (clk),
    .enable      (held_crc_enable),
    .test_enable (scan_en),
    .gated_clk   (held_crc_clk)
  );

  always_ff @(posedge held_crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_crc <= '0;
    end else begin
      held_crc <= held_crc_next;
    end
  end

  // UNIT CHECKPOINT, GATED
  logic checkpoint_enable;
  logic checkpoint_clk;

  assign checkpoint_enable = (take & (word_index == 7'd0)) | ~rst_n;

  gcr_clock_gate u_checkpoint_gate (
    .clk         (clk),
    .enable      (checkpoint_enable),
    .test_enable (scan_en),
    .gated_clk   (checkpoint_clk)
  );

  always_ff @(posedge checkpoint_clk or negedge rst_n) begin
    if (!rst_n) begin
      checkpoint_crc <= CRC_INIT;
      checkpoint_pointer <= '0;
      checkpoint_slot <= '0;
    end else begin
      checkpoint_crc <= checkpoint_crc_next;
      checkpoint_pointer <= checkpoint_pointer_next;
      checkpoint_slot <= checkpoint_slot_next;
    end
  end

  // CLOSE FIELDS, GATED
  logic close_enable;
  logic close_clk;

  assign close_enable = close_now | ~rst_n;

  gcr_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_enable),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      footer_q <= '0;
      close_buffer_q <= '0;
      close_split_q <= 1'b0;
      close_count_q <= '0;
      close_offset_q <= '0;
    end else begin
      footer_q <= footer_next;
      if (close_now) begin
        close_buffer_q <= close_buffer_next;
        close_split_q <= close_split_next;
        close_count_q <= close_count_next;
        close_offset_q <= close_offset_next;
      end
    end
  end

  // CLOSE FILL, GATED
  // It takes the pointer when a pad starts and FULL_FILL when a good verdict
  // closes a full or split page.
  logic                    pad_start;
  logic                    unit_closes;

  assign pad_start = ~pad_active & (flush_due | (wrap_due & word_mine));
  assign unit_closes = unit_good & (page_fills | crossed | page_full);

  logic close_fill_enable;
  logic close_fill_clk;

  assign close_fill_enable = pad_start | unit_closes | ~rst_n;

  gcr_clock_gate u_close_fill_gate (
    .clk         (clk),
    .enable      (close_fill_enable),
    .test_enable (scan_en),
    .gated_clk   (close_fill_clk)
  );

  always_ff @(posedge close_fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_fill_q <= '0;
    end else begin
      close_fill_q <= close_fill_next;
    end
  end

  // CLOSE AND RELEASE STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_fire_q <= 1'b0;
      release_fire_q <= 1'b0;
      release_buffer_q <= '0;
    end else begin
      close_fire_q <= close_now;
      release_fire_q <= release_now;
      if (release_now) begin
        release_buffer_q <= next_buffer_next;
      end
    end
  end

  assign close_fire = close_fire_q;
  assign close_buffer = close_buffer_q;
  assign close_fill = close_fill_q;
  assign close_footer = ~footer_q;                 // final inversion
  assign close_split = close_split_q;
  assign close_count = close_count_q;
  assign close_offset = close_offset_q;
  assign close_seq = page_seq;
  assign release_fire = release_fire_q;
  assign release_buffer = release_buffer_q;

  // PAGE SEQUENCE AND FILL POSITION
  // Both advance in the cycle of close_fire, from registers. An OPEN_BLOCK
  // write is delayed by the same cycle here, so that it keeps its order with
  // a close. The pointer of a page that has just closed is below LAST_FIT, so
  // the late superblock_last cannot start a pad.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_fill <= 1'b0;
    end else begin
      open_fill <= open_block_write;
    end
  end

  // page sequence and bind queue entry
  logic sequence_enable;
  logic sequence_clk;

  assign sequence_enable = close_fire_q | ~rst_n;

  gcr_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_seq <= '0;
      queue_tail <= '0;
    end else if (close_fire_q) begin
      page_seq <= page_seq + SEQ_BITS'(1);
      queue_tail <= queue_tail + BUFFER_BITS'(1);
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (close_fire_q) begin
      queue_buffer[queue_tail] <= close_buffer_q;
    end
  end

  // fill position
  logic fill_position_enable;
  logic fill_position_clk;

  assign fill_position_enable = open_fill | close_fire_q | ~rst_n;

  gcr_clock_gate u_fill_position_gate (
    .clk         (clk),
    .enable      (fill_position_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_position_clk)
  );

  always_ff @(posedge fill_position_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_position <= '0;
    end else if (open_fill) begin
      fill_position <= SUPERBLOCK_BITS'(queue_count) + SUPERBLOCK_BITS'(close_fire_q);
    end else if (close_fire_q) begin
      if (superblock_last) begin
        fill_position <= '0;
      end else begin
        fill_position <= fill_position + SUPERBLOCK_BITS'(1);
      end
    end
  end

  // BINDING
  logic                    bind_now;
  logic                    bind_wrap;

  assign bind_now = (queue_count != '0) & current_valid;
  assign bind_wrap = (bind_position >= {last_page, 4'hF});

  assign bind_fire = bind_now;
  assign bind_buffer = queue_buffer[queue_head];
  assign bind_addr = {current_die + bind_position[3:0], current_number, bind_position[10:4], 9'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (bind_now) begin
        queue_head <= queue_head + BUFFER_BITS'(1);
      end
      queue_count <= queue_count + (BUFFER_BITS + 1)'(close_fire_q) - (BUFFER_BITS + 1)'(bind_now);
    end
  end

  // A register write is applied after a bind in the same cycle, so a
  // NEXT_BLOCK written while the last page binds lands on the block that
  // the bind leaves behind.
  logic                    current_valid_next;
  logic [3:0]              current_die_next;
  logic [11:0]             current_number_next;
  logic                    queued_valid_next;
  logic [3:0]              queued_die_next;
  logic [11:0]             queued_number_next;
  logic [SUPERBLOCK_BITS-1:0] bind_position_next;

  always_comb begin
    current_valid_next = current_valid;
    current_die_next = current_die;
    current_number_next = current_number;
    queued_valid_next = queued_valid;
    queued_die_next = queued_die;
    queued_number_next = queued_number;
    bind_position_next = bind_position;

    if (bind_now) begin
      if (bind_wrap) begin
        bind_position_next = '0;
        current_valid_next = queued_valid;
        current_die_next = queued_die;
        current_number_next = queued_number;
        queued_valid_next = 1'b0;
      end else begin
        bind_position_next = bind_position + SUPERBLOCK_BITS'(1);
      end
    end

    if (open_block_write) begin
      current_valid_next = 1'b1;
      current_die_next = block_wdata[15:12];
      current_number_next = block_wdata[11:0];
      bind_position_next = '0;
    end else if (next_block_write) begin
      if (current_valid_next) begin
        queued_valid_next = 1'b1;
        queued_die_next = block_wdata[15:12];
        queued_number_next = block_wdata[11:0];
      end else begin
        current_valid_next = 1'b1;
        current_die_next = block_wdata[15:12];
        current_number_next = block_wdata[11:0];
      end
    end
  end

  // SUPERBLOCK REGISTERS, GATED
  // The current block loads on a bind of the superblock's last page, on
  // OPEN_BLOCK, and on NEXT_BLOCK with no valid block left after the bind.
  // The queued block loads on NEXT_BLOCK otherwise.
  logic                    block_wrap;
  logic                    valid_after_bind;

  assign block_wrap = bind_now & bind_wrap;
  assign valid_after_bind = block_wrap ? queued_valid : current_valid;

  logic current_enable;
  logic current_clk;

  assign current_enable = block_wrap | open_block_write | (next_block_write & ~valid_after_bind) | ~rst_n;

  gcr_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_enable),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_die <= '0;
      current_number <= '0;
    end else begin
      current_valid <= current_valid_next;
      current_die <= current_die_next;
      current_number <= current_number_next;
    end
  end

  logic queued_enable;
  logic queued_clk;

  assign queued_enable = (~open_block_write & next_block_write & valid_after_bind) | ~rst_n;

  gcr_clock_gate u_queued_gate (
    .clk         (clk),
    .enable      (queued_enable),
    .test_enable (scan_en),
    .gated_clk   (queued_clk)
  );

  always_ff @(posedge queued_clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_die <= '0;
      queued_number <= '0;
    end else begin
      queued_die <= queued_die_next;
      queued_number <= queued_number_next;
    end
  end

  logic bind_position_enable;
  logic bind_position_clk;

  assign bind_position_enable = bind_now | open_block_write | ~rst_n;

  gcr_clock_gate u_bind_position_gate (
    .clk         (clk),
    .enable      (bind_position_enable),
    .test_enable (scan_en),
    .gated_clk   (bind_position_clk)
  );

  always_ff @(posedge bind_position_clk or negedge rst_n) begin
    if (!rst_n) begin
      bind_position <= '0;
    end else begin
      bind_position <= bind_position_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else begin
      queued_valid <= queued_valid_next;
    end
  end

  assign current_block = {current_valid, current_die, current_number};
  assign queued_block = {queued_valid, queued_die, queued_number};
  assign flush_pending = flush_q;

  // BUFFER WRITE AND DESCRIPTOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_buffer <= '0;
      write_addr <= '0;
      descriptor_write <= 1'b0;
      descriptor_windex <= '0;
    end else begin
      write_valid <= take;
      write_buffer <= (crossed | page_full) ? next_buffer : cur_buffer;
      write_addr <= page_full ? 9'd0 : pointer[8:0];
      descriptor_write <= take & (word_index == 7'd1);
      descriptor_windex <= {cur_buffer, checkpoint_slot[2:0]};
    end
  end

  // The write fields load every cycle and count only with write_valid, which
  // keeps take off their enables.
  always_ff @(posedge clk) begin
    write_data <= word_data;
  end

endmodule
