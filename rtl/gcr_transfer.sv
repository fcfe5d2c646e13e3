// Transfer engine that reads a granted page buffer one word a cycle toward the program-data port.
module gcr_transfer
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4,
  localparam int BUFFERS = STREAMS + 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 grant_fire,
  input  logic [BUFFER_BITS-1:0]               grant_buffer,
  input  logic [BUFFERS-1:0][FILL_BITS-1:0]    page_fill,
  input  logic [BUFFERS-1:0][31:0]             page_footer,
  output logic                                 send_start,
  output logic [BUFFER_BITS-1:0]               send_start_buffer,
  output logic                                 send_done,
  output logic [BUFFER_BITS-1:0]               send_done_buffer,
  output logic [BUFFERS-1:0]                   buffer_read,
  output logic [8:0]                           buffer_raddr,
  output logic                                 capture_enable,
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
  logic [FILL_BITS-1:0]     read_fill;
  logic [31:0]              read_footer;

  logic                     held;
  logic [BUFFER_BITS-1:0]   held_buffer;

  // START DECISION
  // A held grant always arrived while the previous page was still reading, so
  // starting it in the first cycle without a read keeps word 0 right behind
  // word 511 and never ahead of its own grant plus five.
  logic                     start;
  logic [BUFFER_BITS-1:0]   start_buffer;
  logic [BUFFERS-1:0]       start_select;
  logic [FILL_BITS-1:0]     start_fill;
  logic                     last_read;

  assign start = !active && (held || grant_fire);
  assign start_buffer = held ? held_buffer : grant_buffer;
  assign start_fill = page_fill[start_buffer];
  assign last_read = active && (read_index == 9'd511);

  always_comb begin
    start_select = '0;
    start_select[start_buffer] = 1'b1;
  end

  // BUFFER READ COMMAND
  // Word 0 is read combinationally in the start cycle so that the command
  // register of the buffer loads it on the next edge.
  logic        issue_valid;
  logic        issue_pad;
  logic        issue_last;

  assign buffer_read = start ? start_select : read_select;
  assign buffer_raddr = start ? 9'd0 : read_index;

  assign issue_valid = start || active;
  assign issue_last = last_read;
  assign issue_pad = start ? (start_fill == '0) : ({1'b0, read_index} >= read_fill);

  assign send_start = start;
  assign send_start_buffer = start_buffer;
  assign send_done = last_read;
  assign send_done_buffer = read_buffer;

  // READ SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_index <= '0;
      read_buffer <= '0;
      read_select <= '0;
      read_fill <= '0;
    end else if (start) begin
      active <= 1'b1;
      read_index <= 9'd1;
      read_buffer <= start_buffer;
      read_select <= start_select;
      read_fill <= start_fill;
    end else if (last_read) begin
      active <= 1'b0;
      read_index <= '0;
      read_select <= '0;
    end else if (active) begin
      read_index <= read_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_footer <= page_footer[start_buffer];
    end
  end

  // HELD GRANT
  // A grant that arrives while one is already held breaks the channel rule and
  // is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_buffer <= '0;
    end else if (start) begin
      held <= 1'b0;
    end else if (grant_fire && active && !held) begin
      held <= 1'b1;
      held_buffer <= grant_buffer;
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

  // The next page may load read_footer before word 511 reaches the mux, so the
  // footer is copied out when the last read is issued.
  always_ff @(posedge clk) begin
    if (last_read) begin
      mux_footer <= read_footer;
    end
  end

  assign capture_enable = stage1_valid || stage2_valid;

  // PAGE SENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_page_sent <= 1'b0;
    end else begin
      event_page_sent <= mux_valid && mux_last;
    end
  end

endmodule
