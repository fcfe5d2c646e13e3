// Ingress framing, unit CRC check and age classification.
module gcr_ingress
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         ingress_valid,
  input  logic                         ingress_last,
  input  logic [63:0]                  ingress_data,
  output logic                         ingress_ready,

  input  logic [31:0]                  seq_now,
  input  logic [STREAMS-2:0][31:0]     threshold,
  input  logic                         flush_request,
  output logic                         flush_waiting,
  output logic                         flush_release,

  output logic [STREAMS-1:0]           word_valid,
  output logic [63:0]                  word_data,
  output logic [6:0]                   word_index,
  output logic [31:0]                  unit_lba,
  output logic [31:0]                  unit_stamp,
  input  logic [STREAMS-1:0]           packer_ready,
  output logic [STREAMS-1:0]           verdict_valid,
  output logic                         verdict_good,

  output logic                         event_unit,
  output logic                         event_crc_error,
  output logic                         event_frame_error
);

  localparam logic [6:0] LAST_INDEX = 7'(UNIT_WORDS - 1);

  // SKID BUFFER
  // Each entry is written from its own gated block, which Verilator reports
  // as several drivers of one signal.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][63:0]  entry_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]        entry_last;
  logic [1:0]        entry_old;         // taken before the latest flush request
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        entry_count;
  logic              ready_q;
  logic              push;
  logic              pop;
  logic [1:0]        count_next;
  logic              head_valid;
  logic [63:0]       head_data;
  logic              head_last;

  assign push = ingress_valid & ready_q;
  assign head_valid = (entry_count != 2'd0);
  assign head_data = entry_data[read_slot];
  assign head_last = entry_last[read_slot];
  assign count_next = entry_count + 2'(push) - 2'(pop);
  assign ingress_ready = ready_q;

  // Each entry takes the clock only on its own pushes, at most half of the
  // cycles. The enable comes from the port, which has 4 ns left after its
  // input delay. Every gated bank of this unit keeps its load condition
  // inside, because scan_en opens the gates and a scan step in functional
  // operation must leave the units in flight intact.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = push && write_slot == 1'(slot);

    gcr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_enable) begin
        entry_data[slot] <= ingress_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_last <= '0;
      entry_old <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      entry_count <= '0;
      ready_q <= 1'b0;
    end else begin
      entry_old <= entry_old | {2{flush_request}};
      if (push) begin
        entry_last[write_slot] <= ingress_last;
        entry_old[write_slot] <= flush_request;
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      entry_count <= count_next;
      ready_q <= (count_next != 2'd2);
    end
  end

  // AGE REFERENCE
  // SEQ_NOW and THRESHOLD belong to the unit whose word 1 is taken at the
  // port, so they are copied there rather than when the word is used.
  logic [1:0]                  port_count;
  logic [31:0]                 seq_sample;
  logic [STREAMS-2:0][31:0]    threshold_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count <= '0;
    end else if (push) begin
      if (ingress_last) begin
        port_count <= '0;
      end else if (port_count != 2'd2) begin
        port_count <= port_count + 2'd1;
      end
    end
  end

  // The copy runs in every cycle that waits for word 1, so its last load is
  // the one on the edge that takes word 1, and the port stays off the enable.
  logic sample_enable;
  logic sample_clk;

  assign sample_enable = (port_count == 2'd1);

  gcr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (port_count == 2'd1) begin
      seq_sample <= seq_now;
      threshold_sample <= threshold;
    end
  end

  // FRAMING AND CRC
  logic [6:0]   index_q;
  logic         discard_q;
  logic [31:0]  crc_q;
  logic [31:0]  crc_field_q;
  logic [31:0]  crc_base;
  logic [63:0]  crc_data;
  logic [31:0]  crc_next;
  logic         crc_match;
  logic         front_word;
  logic         front_index0;
  logic         front_index1;
  logic         front_final;
  logic         front_early_end;
  logic         front_pass;
  logic         front_standalone;
  logic         front_good;
  logic         s1_free;

  assign front_word = head_valid & ~discard_q;
  assign front_index0 = (index_q == 7'd0);
  assign front_index1 = (index_q == 7'd1);
  assign front_final = (index_q == LAST_INDEX);
  assign front_early_end = head_last & ~front_final;

  // Word 0 or word 1 with last never reaches a packer. A later early end is
  // passed on as a verdict without its word.
  assign front_pass = front_word & ~(head_last & (front_index0 | front_index1));
  assign front_standalone = front_early_end;
  assign pop = head_valid & (s1_free | ~front_pass);

  assign crc_base = front_index0 ? CRC_INIT : crc_q;
  assign crc_data = front_index1 ? {32'd0, head_data[31:0]} : head_data;
  assign crc_next = crc32_step64(crc_base, crc_data);
  // The final CRC is compared in the cycle after the last word has left the
  // front, from crc_q, while that word waits in stage 1. front_good only
  // checks the length.
  assign front_good = head_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
      discard_q <= 1'b0;
    end else if (pop) begin
      if (discard_q) begin
        discard_q <= ~head_last;
      end else if (head_last | front_final) begin
        index_q <= '0;
        discard_q <= front_final & ~head_last;
      end else begin
        index_q <= index_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= CRC_INIT;
    end else if (pop & front_word) begin
      crc_q <= crc_next;
    end
  end

  // HEADER
  // header_q marks a class ready for the word 0 waiting in stage 2, and
  // drop_q a unit that ended at word 1, whose word 0 is then thrown away.
  logic [31:0]  age_q;
  logic         header_q;
  logic         drop_q;
  logic         header_set;
  logic         drop_set;
  logic         s2_word0;
  logic         s2_hold;
  logic         s2_drop;
  logic         s2_move;

  assign header_set = pop & front_pass & front_index1;
  assign drop_set = pop & front_word & front_index1 & head_last;

  // Word 1 is loaded while it waits at the front as well, which keeps the
  // stall logic off this enable. Nothing reads crc_field_q or age_q before
  // word 1 has left.
  logic unit_header_enable;
  logic unit_header_clk;

  assign unit_header_enable = front_word & front_index1;

  gcr_clock_gate u_unit_header_gate (
    .clk         (clk),
    .enable      (unit_header_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_header_clk)
  );

  always_ff @(posedge unit_header_clk) begin
    if (front_word & front_index1) begin
      crc_field_q <= head_data[63:32];
      age_q <= seq_sample - head_data[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      if (header_set) begin
        header_q <= 1'b1;
      end else if (s2_move & s2_word0) begin
        header_q <= 1'b0;
      end
      if (drop_set) begin
        drop_q <= 1'b1;
      end else if (s2_drop) begin
        drop_q <= 1'b0;
      end
    end
  end

  logic [STREAM_BITS-1:0] age_class;

  always_comb begin
    age_class = '0;
    for (int level = 0; level < STREAMS - 1; level++) begin
      age_class = age_class + STREAM_BITS'(age_q >= threshold_sample[level]);
    end
  end

  // STAGE 1
  logic         s1_valid;
  logic         s1_word;
  logic         s1_verdict;
  logic         s1_good;
  logic         s1_old;
  logic [6:0]   s1_index;
  logic [63:0]  s1_data;
  logic         s1_move;
  logic         s2_free;

  assign s1_move = s1_valid & s2_free;
  assign s1_free = ~s1_valid | s1_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_word <= 1'b0;
      s1_verdict <= 1'b0;
      s1_good <= 1'b0;
      s1_old <= 1'b0;
      s1_index <= '0;
    end else if (s1_free) begin
      s1_valid <= pop & front_pass;
      s1_word <= ~front_standalone;
      s1_verdict <= front_final | front_standalone;
      s1_good <= front_final & front_good;
      s1_old <= entry_old[read_slot] | flush_request;
      s1_index <= index_q;
    end else begin
      s1_good <= s1_good_now;
      s1_old <= s1_old | flush_request;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_data <= head_data;
    end
  end

  // CRC CHECK
  logic check_pending;                // last word in stage 1, crc_q is final
  logic s1_good_now;

  assign crc_match = (~crc_q == crc_field_q);
  assign s1_good_now = check_pending ? (s1_good & crc_match) : s1_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= pop & front_word & front_final;
    end
  end

  // EVENTS
  // Unit and CRC events come one cycle later than the frame event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_unit <= 1'b0;
      event_crc_error <= 1'b0;
      event_frame_error <= 1'b0;
    end else begin
      event_unit <= check_pending & s1_good & crc_match;
      event_crc_error <= check_pending & s1_good & ~crc_match;
      event_frame_error <= pop & front_word & (front_early_end | (front_final & ~head_last));
    end
  end

  // STAGE 2
  logic         s2_valid;
  logic         s2_word;
  logic         s2_verdict;
  logic         s2_good;
  logic         s2_old;
  logic [6:0]   s2_index;
  logic         s2_first;           // word 0 of a unit
  logic [63:0]  s2_data;
  logic         skid_valid;
  logic         skid_empty;         // copy of ~skid_valid for the stall logic

  assign s2_word0 = s2_valid & s2_first;
  assign s2_hold = s2_word0 & ~header_q;
  assign s2_drop = s2_hold & drop_q;
  assign s2_move = s2_valid & ~s2_hold & skid_empty;
  assign s2_free = ~s2_valid | s2_move | s2_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_word <= 1'b0;
      s2_verdict <= 1'b0;
      s2_good <= 1'b0;
      s2_old <= 1'b0;
      s2_index <= '0;
      s2_first <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= s1_valid;
      s2_word <= s1_word;
      s2_verdict <= s1_verdict;
      s2_good <= s1_good_now;
      s2_old <= s1_old | flush_request;
      s2_index <= s1_index;
      s2_first <= s1_word & (s1_index == 7'd0);
    end else begin
      s2_old <= s2_old | flush_request;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_data <= s1_data;
    end
  end

  // OUTPUT STAGE AND SKID ENTRY
  // Stage 2 moves on when the skid entry is empty, so the packers' ready
  // stops at the output stage and the skid entry. skid_empty is kept as a
  // register of its own, so that the 64 data selects of skid_valid stay off
  // the stall logic. A word that leaves stage 2
  // while the output stage stalls waits in the skid entry. The word and
  // verdict strobes are kept one per stream, so that a packer sees its own in
  // a register.
  logic                    out_valid;
  logic                    out_word;
  logic                    out_good;
  logic                    out_old;
  logic [6:0]              out_index;
  logic [63:0]             out_data;
  logic [STREAMS-1:0]      out_word_stream;
  logic [STREAMS-1:0]      out_verdict_stream;
  logic                    out_taken;
  logic                    out_free;

  logic                    skid_word;
  logic                    skid_good;
  logic                    skid_old;
  logic [6:0]              skid_index;
  logic [63:0]             skid_data;
  logic [STREAMS-1:0]      skid_word_stream;
  logic [STREAMS-1:0]      skid_verdict_stream;

  logic [STREAM_BITS-1:0]  unit_class;           // class of the unit leaving stage 2
  logic [STREAM_BITS-1:0]  move_class;
  logic [STREAMS-1:0]      move_word_stream;
  logic [STREAMS-1:0]      move_verdict_stream;

  assign out_taken = out_valid & (~out_word | |(out_word_stream & packer_ready));
  assign out_free = ~out_valid | out_taken;
  assign move_class = s2_word0 ? age_class : unit_class;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      move_word_stream[stream] = s2_move & s2_word & (move_class == STREAM_BITS'(stream));
      move_verdict_stream[stream] = s2_move & s2_verdict & (move_class == STREAM_BITS'(stream));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_class <= '0;
    end else if (s2_move & s2_word0) begin
      unit_class <= age_class;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word <= 1'b0;
      out_good <= 1'b0;
      out_old <= 1'b0;
      out_index <= '0;
      out_word_stream <= '0;
      out_verdict_stream <= '0;
    end else if (out_free & skid_valid) begin
      out_valid <= 1'b1;
      out_word <= skid_word;
      out_good <= skid_good;
      out_old <= skid_old | flush_request;
      out_index <= skid_index;
      out_word_stream <= skid_word_stream;
      out_verdict_stream <= skid_verdict_stream;
    end else if (out_free) begin
      out_valid <= s2_move;
      out_word <= s2_word;
      out_good <= s2_good;
      out_old <= s2_old | flush_request;
      out_index <= s2_index;
      out_word_stream <= move_word_stream;
      out_verdict_stream <= move_verdict_stream;
    end else begin
      out_old <= out_old | flush_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_empty <= 1'b1;
      skid_word <= 1'b0;
      skid_good <= 1'b0;
      skid_old <= 1'b0;
      skid_index <= '0;
      skid_word_stream <= '0;
      skid_verdict_stream <= '0;
    end else if (skid_valid) begin
      skid_valid <= ~out_free;
      skid_empty <= out_free;
      skid_old <= skid_old | flush_request;
    end else if (s2_move) begin
      skid_valid <= ~out_free;
      skid_empty <= out_free;
      skid_word <= s2_word;
      skid_good <= s2_good;
      skid_old <= s2_old | flush_request;
      skid_index <= s2_index;
      skid_word_stream <= move_word_stream;
      skid_verdict_stream <= move_verdict_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : s2_data;
    end
    if (s2_move) begin
      skid_data <= s2_data;
    end
  end

  // UNIT ADDRESS AND STAMP
  // Word 1 sits in stage 1 whenever word 0 leaves stage 2, because word 0
  // cannot pass before word 1 has set the header.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = s2_move & s2_word0;

  gcr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (s2_move & s2_word0) begin
      unit_lba <= s2_data[31:0];
      unit_stamp <= s1_data[31:0];
    end
  end

  // FLUSH ORDER
  // A flush belongs behind every word taken at the port before the request
  // reached the core. Those words carry an old mark, and the packers get the
  // flush once the last marked word has left the pipeline.
  logic any_old;
  logic flush_wait;

  assign any_old = (head_valid & entry_old[read_slot])
                 | ((entry_count == 2'd2) & entry_old[~read_slot])
                 | (s1_valid & s1_old)
                 | (s2_valid & s2_old)
                 | (skid_valid & skid_old)
                 | (out_valid & out_old);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_wait <= 1'b0;
    end else begin
      flush_wait <= flush_request | (flush_wait & any_old);
    end
  end

  assign flush_waiting = flush_wait;
  assign flush_release = flush_wait & ~any_old;

  assign word_valid = out_word_stream;
  assign word_data = out_data;
  assign word_index = out_index;
  assign verdict_valid = out_verdict_stream;
  assign verdict_good = out_good;

endmodule
