// Transfer engine that reads a granted page slot one word a cycle toward the program-data port.
module gcr_transfer
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4,
  localparam int BUFFERS = STREAMS + 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 grant_fire,
  input  logic [BUFFER_BITS-1:0]               grant_buffer,
  input  logic [BUFFERS-1:0]                   grant_select,
  input  logic [BUFFERS-1:0][FILL_BITS-1:0]    page_fill,
  input  logic [BUFFERS-1:0][31:0]             page_footer,
  output logic                                 send_start,
  output logic [BUFFER_BITS-1:0]               send_start_buffer,
  output logic                                 send_done,
  output logic [BUFFER_BITS-1:0]               send_done_buffer,
  output logic [BUFFERS-1:0]                   buffer_read,
  output logic [8:0]                           buffer_raddr,
  output logic [BUFFERS-1:0]                   capture_enable,
  output logic [BUFFERS-1:0]                   mux_select,
  output logic                                 mux_valid,
  output logic                                 mux_pad,
  output logic                                 mux_last,
  output logic [31:0]                          mux_footer,
  output logic                                 event_page_sent
);

  // READ STATE
  logic                     active;                 // reads 1 to 511 of a page
  logic [8:0]               read_index;
  logic [BUFFER_BITS-1:0]   read_buffer;
  logic [BUFFERS-1:0]       read_select;
  logic [BUFFERS-1:0]       read_first;             // SRAMs of the slot's pair
  logic [BUFFERS-1:0]       read_second;
  logic                     read_half;
  logic [FILL_BITS-1:0]     read_fill;
  logic [31:0]              read_footer;

  logic                     held;
  logic [BUFFER_BITS-1:0]   held_buffer;
  logic [BUFFERS-1:0]       held_select;

  // START DECISION
  // A held grant always arrived while the previous page was still reading, so
  // starting it in the first cycle without a read keeps word 0 right behind
  // word 511 and never ahead of its own grant plus five.
  logic                     start;
  logic [BUFFER_BITS-1:0]   start_buffer;
  logic [BUFFERS-1:0]       start_select;
  logic                     start_empty;
  logic                     last_read;
  logic                     last_next;          // read 511 comes next

  assign start = !active && (held || grant_fire);
  assign start_buffer = held ? held_buffer : grant_buffer;
  assign start_select = held ? held_select : grant_select;
  assign last_read = last_next;

  // Only the empty page matters at the start. The fill itself is taken in the
  // next cycle from the registered select.
  logic [BUFFERS-1:0]       page_empty;
  logic [FILL_BITS-1:0]     fill_select;
  logic [FILL_BITS-1:0]     fill_now;

  always_comb begin
    fill_select = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      page_empty[buffer] = (page_fill[buffer] == '0);
      fill_select = fill_select | (page_fill[buffer] & {FILL_BITS{read_select[buffer]}});
    end
  end

  assign start_empty = |(start_select & page_empty);
  assign fill_now = send_start ? fill_select : read_fill;

  // SLOT TO SRAM
  // Even words of a slot lie in the first SRAM of its pair, odd words in the
  // second, and the slot's parity picks the half of each SRAM.
  logic [BUFFERS-1:0]       start_first;
  logic [BUFFERS-1:0]       start_second;
  logic                     start_half;

  always_comb begin
    start_first = '0;
    start_second = '0;
    start_half = 1'b0;
    for (int slot = 0; slot < BUFFERS; slot++) begin
      start_first[slot_sram(slot, 0)] = start_first[slot_sram(slot, 0)] | start_select[slot];
      start_second[slot_sram(slot, 1)] = start_second[slot_sram(slot, 1)] | start_select[slot];
      if (slot % 2 == 1) begin
        start_half = start_half | start_select[slot];
      end
    end
  end

  // BUFFER READ COMMAND
  // Word 0 is read combinationally in the start cycle so that the command
  // register of the buffer loads it on the next edge. read_index and the read
  // SRAMs are zero whenever the engine is not active, and grant_select is
  // zero without grant_fire, so the start only has to add its own SRAM.
  logic        issue_valid;
  logic        issue_pad;
  logic        issue_last;

  assign buffer_read = (read_index[0] ? read_second : read_first) | (start_first & {BUFFERS{!active}});
  assign buffer_raddr = {read_half | (start_half & !active), read_index[8:1]};

  assign issue_valid = start || active;
  assign issue_last = last_read;
  assign issue_pad = start ? start_empty : ({1'b0, read_index} >= fill_now);

  // The pool only needs the sending state long before send_done, so the
  // start is reported a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_start <= 1'b0;
      send_start_buffer <= '0;
    end else begin
      send_start <= start;
      if (start) begin
        send_start_buffer <= start_buffer;
      end
    end
  end

  assign send_done = last_read;
  assign send_done_buffer = read_buffer;

  // READ SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_index <= '0;
      read_buffer <= '0;
      read_select <= '0;
      read_first <= '0;
      read_second <= '0;
      read_half <= 1'b0;
      last_next <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      read_index <= 9'd1;
      read_buffer <= start_buffer;
      read_select <= start_select;
      read_first <= start_first;
      read_second <= start_second;
      read_half <= start_half;
      last_next <= 1'b0;
    end else if (last_read) begin
      active <= 1'b0;
      read_index <= '0;
      read_select <= '0;
      read_first <= '0;
      read_second <= '0;
      read_half <= 1'b0;
      last_next <= 1'b0;
    end else if (active) begin
      read_index <= read_index + 9'd1;
      last_next <= (read_index == 9'd510);
    end
  end

  // READ FILL GATE
  logic read_fill_enable;
  logic read_fill_clk;

  assign read_fill_enable = send_start | ~rst_n;

  gcr_clock_gate u_read_fill_gate (
    .clk         (clk),
    .enable      (read_fill_enable),
    .test_enable (scan_en),
    .gated_clk   (read_fill_clk)
  );

  always_ff @(posedge read_fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fill <= '0;
    end else begin
      read_fill <= fill_select;
    end
  end

  // READ FOOTER GATE
  // The footer is needed only at the last read, so it is loaded in the cycle
  // after the start from the registered select. It loads with read_fill but
  // has a gate without the reset term, because it has no reset and must hold
  // its value through one.
  logic [31:0] footer_select;
  logic        read_footer_enable;
  logic        read_footer_clk;

  always_comb begin
    footer_select = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      footer_select = footer_select | (page_footer[buffer] & {32{read_select[buffer]}});
    end
  end

  assign read_footer_enable = send_start;

  gcr_clock_gate u_read_footer_gate (
    .clk         (clk),
    .enable      (read_footer_enable),
    .test_enable (scan_en),
    .gated_clk   (read_footer_clk)
  );

  always_ff @(posedge read_footer_clk) begin
    read_footer <= footer_select;
  end

  // HELD GRANT
  // A grant that arrives while one is already held breaks the channel rule and
  // is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_buffer <= '0;
      held_select <= '0;
    end else if (start) begin
      held <= 1'b0;
    end else if (grant_fire && active && !held) begin
      held <= 1'b1;
      held_buffer <= grant_buffer;
      held_select <= grant_select;
    end
  end

  // WORD PIPELINE
  // Stage one follows the command register and stage two the SRAM read, so the
  // mux controls line up with the capture registers.
  logic                     stage1_valid;
  logic                     stage1_pad;
  logic                     stage1_last;
  logic [BUFFERS-1:0]       stage1_select;
  logic                     stage2_valid;
  logic                     stage2_pad;
  logic                     stage2_last;
  logic [BUFFERS-1:0]       stage2_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_pad <= 1'b0;
      stage1_last <= 1'b0;
      stage1_select <= '0;
      stage2_valid <= 1'b0;
      stage2_pad <= 1'b0;
      stage2_last <= 1'b0;
      stage2_select <= '0;
      mux_valid <= 1'b0;
      mux_pad <= 1'b0;
      mux_last <= 1'b0;
      mux_select <= '0;
    end else begin
      stage1_valid <= issue_valid;
      stage1_pad <= issue_valid && issue_pad;
      stage1_last <= issue_last;
      stage1_select <= buffer_read;
      stage2_valid <= stage1_valid;
      stage2_pad <= stage1_pad;
      stage2_last <= stage1_last;
      stage2_select <= stage1_select;
      mux_valid <= stage2_valid;
      mux_pad <= stage2_pad;
      mux_last <= stage2_last;
      mux_select <= stage2_select;
    end
  end

  // MUX FOOTER GATE
  // The next page may load read_footer before word 511 reaches the mux, so the
  // footer is copied out when the last read is issued.
  logic mux_footer_enable;
  logic mux_footer_clk;

  assign mux_footer_enable = last_read;

  gcr_clock_gate u_mux_footer_gate (
    .clk         (clk),
    .enable      (mux_footer_enable),
    .test_enable (scan_en),
    .gated_clk   (mux_footer_clk)
  );

  always_ff @(posedge mux_footer_clk) begin
    mux_footer <= read_footer;
  end

  // A capture register loads only after a read of its own SRAM.
  assign capture_enable = stage2_select;

  // PAGE SENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_page_sent <= 1'b0;
    end else begin
      event_page_sent <= mux_valid && mux_last;
    end
  end

endmodule
