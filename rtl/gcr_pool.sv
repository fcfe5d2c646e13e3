// Page buffer pool with its free list and the stored fields of every page.
module gcr_pool
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic [STREAMS-1:0]                         alloc_request,
  output logic [STREAMS-1:0]                         alloc_grant,
  output logic [BUFFER_BITS-1:0]                     alloc_buffer,
  input  logic [STREAMS-1:0]                         release_fire,
  input  logic [STREAMS-1:0][BUFFER_BITS-1:0]        release_buffer,
  input  logic [STREAMS-1:0]                         close_fire,
  input  logic [STREAMS-1:0][BUFFER_BITS-1:0]        close_buffer,
  input  logic [STREAMS-1:0][FILL_BITS-1:0]          close_fill,
  input  logic [STREAMS-1:0][31:0]                   close_footer,
  input  logic [STREAMS-1:0]                         close_split,
  input  logic [STREAMS-1:0][COUNT_BITS-1:0]         close_count,
  input  logic [STREAMS-1:0][OFFSET_BITS-1:0]        close_offset,
  input  logic [STREAMS-1:0][SEQ_BITS-1:0]           close_seq,
  input  logic [STREAMS-1:0]                         bind_fire,
  input  logic [STREAMS-1:0][BUFFER_BITS-1:0]        bind_buffer,
  input  logic [STREAMS-1:0][31:0]                   bind_addr,

  input  logic                                       request_fire,
  input  logic [STREAMS+1:0]                         request_select,
  input  logic                                       send_start,
  input  logic [BUFFER_BITS-1:0]                     send_start_buffer,
  input  logic                                       send_done,
  input  logic [BUFFER_BITS-1:0]                     send_done_buffer,
  input  logic [STREAMS+1:0]                         slot_built,

  output logic [STREAMS+1:0]                         page_ready,
  // Each slot writes its fields from its own gated clock, which the linter
  // reports as several drivers although every bit has only one.
  /* verilator lint_off MULTIDRIVEN */
  output logic [STREAMS+1:0][31:0]                   page_addr,
  output logic [STREAMS+1:0][STREAM_BITS-1:0]        page_stream,
  output logic [STREAMS+1:0][SEQ_BITS-1:0]           page_seq,
  output logic [STREAMS+1:0][FILL_BITS-1:0]          page_fill,
  output logic [STREAMS+1:0][31:0]                   page_footer,
  output logic [STREAMS+1:0]                         page_split,
  output logic [STREAMS+1:0][COUNT_BITS-1:0]         page_count,
  output logic [STREAMS+1:0][OFFSET_BITS-1:0]        page_offset,
  /* verilator lint_on MULTIDRIVEN */
  output logic                                       idle
);

  localparam int BUFFERS = STREAMS + 2;

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_CLAIMED,
    BUFFER_SENDING
  } buffer_state_t;

  buffer_state_t [BUFFERS-1:0]             state;
  logic [BUFFERS-1:0]                      bound;

  // ALLOCATION
  // The grant is a register. A stream whose grant is visible in this cycle
  // still shows its old request, so it is left out of the next decision.
  // Without a free slot, the slot whose page is being sent is given out once
  // the builder has read its descriptors. The transfer copied the page's fill
  // and footer on the edge that made the slot sending. At most one slot is
  // sending, because a page starts only after the send_done of the one before.
  logic [BUFFERS-1:0]      free;
  logic [BUFFERS-1:0]      trailing;
  logic [BUFFERS-1:0]      offered;
  logic                    any_offered;
  logic [BUFFER_BITS-1:0]  offered_buffer;
  logic [STREAMS-1:0]      request_open;
  logic [STREAMS-1:0]      grant_next;
  logic [STREAM_BITS-1:0]  grant_stream;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      free[buffer] = (state[buffer] == BUFFER_FREE);
      trailing[buffer] = (state[buffer] == BUFFER_SENDING) & slot_built[buffer];
    end
  end

  assign offered = (free != '0) ? free : trailing;
  assign any_offered = |offered;
  assign request_open = alloc_request & ~alloc_grant;

  always_comb begin
    offered_buffer = '0;
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      if (offered[buffer]) begin
        offered_buffer = BUFFER_BITS'(buffer);
      end
    end
  end

  always_comb begin
    grant_next = '0;
    grant_stream = '0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (request_open[stream]) begin
        grant_next = '0;
        grant_next[stream] = any_offered;
        grant_stream = STREAM_BITS'(stream);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_grant <= '0;
      alloc_buffer <= '0;
    end else begin
      alloc_grant <= grant_next;
      alloc_buffer <= offered_buffer;
    end
  end

  // CLOSE AND BIND STAGE
  // Closes, binds and requests are taken into registers here, with the buffer
  // decoded, because the packers and the arbiter lie far from the page
  // fields. A page therefore turns full, bound or claimed one cycle later. The
  // claimed die already keeps the arbiter off a page in that cycle.
  logic [STREAMS-1:0]                         closing;
  logic [STREAMS-1:0][BUFFERS-1:0]            closing_select;
  /* verilator lint_off MULTIDRIVEN */
  logic [STREAMS-1:0][FILL_BITS-1:0]          closing_fill;
  logic [STREAMS-1:0][31:0]                   closing_footer;
  logic [STREAMS-1:0]                         closing_split;
  logic [STREAMS-1:0][COUNT_BITS-1:0]         closing_count;
  logic [STREAMS-1:0][OFFSET_BITS-1:0]        closing_offset;
  logic [STREAMS-1:0][SEQ_BITS-1:0]           closing_seq;
  logic [STREAMS-1:0][BUFFERS-1:0]            binding_select;
  logic [STREAMS-1:0][31:0]                   binding_addr;
  /* verilator lint_on MULTIDRIVEN */
  logic [BUFFERS-1:0]                         claiming_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= '0;
      closing_select <= '0;
      binding_select <= '0;
      claiming_select <= '0;
    end else begin
      closing <= close_fire;
      for (int stream = 0; stream < STREAMS; stream++) begin
        for (int buffer = 0; buffer < BUFFERS; buffer++) begin
          closing_select[stream][buffer] <= close_fire[stream] && close_buffer[stream] == BUFFER_BITS'(buffer);
          binding_select[stream][buffer] <= bind_fire[stream] && bind_buffer[stream] == BUFFER_BITS'(buffer);
        end
      end
      claiming_select <= request_select & {BUFFERS{request_fire}};
    end
  end

  // STREAM FIELD GATES
  // The gates have no reset term, because these registers have no reset and
  // must hold their value through one.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : gen_stream_fields
    logic closing_enable;
    logic closing_clk;
    logic binding_enable;
    logic binding_clk;

    assign closing_enable = close_fire[stream];

    gcr_clock_gate u_closing_gate (
      .clk         (clk),
      .enable      (closing_enable),
      .test_enable (scan_en),
      .gated_clk   (closing_clk)
    );

    always_ff @(posedge closing_clk) begin
      closing_fill[stream] <= close_fill[stream];
      closing_footer[stream] <= close_footer[stream];
      closing_split[stream] <= close_split[stream];
      closing_count[stream] <= close_count[stream];
      closing_offset[stream] <= close_offset[stream];
      closing_seq[stream] <= close_seq[stream];
    end

    assign binding_enable = bind_fire[stream];

    gcr_clock_gate u_binding_gate (
      .clk         (clk),
      .enable      (binding_enable),
      .test_enable (scan_en),
      .gated_clk   (binding_clk)
    );

    always_ff @(posedge binding_clk) begin
      binding_addr[stream] <= bind_addr[stream];
    end
  end

  // CLOSE AND BIND SELECTION
  // At most one stream closes or binds a given buffer in a cycle.
  logic [BUFFERS-1:0]                  close_hit;
  logic [BUFFERS-1:0]                  bind_hit;
  logic [BUFFERS-1:0][SEQ_BITS-1:0]    close_seq_select;
  logic [BUFFERS-1:0][FILL_BITS-1:0]   close_fill_select;
  logic [BUFFERS-1:0]                  close_split_select;
  logic [BUFFERS-1:0][COUNT_BITS-1:0]  close_count_select;
  logic [BUFFERS-1:0][OFFSET_BITS-1:0] close_offset_select;
  logic [BUFFERS-1:0][31:0]            close_footer_select;
  logic [BUFFERS-1:0][31:0]            bind_addr_select;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      close_hit[buffer] = 1'b0;
      bind_hit[buffer] = 1'b0;
      close_seq_select[buffer] = '0;
      close_fill_select[buffer] = '0;
      close_split_select[buffer] = 1'b0;
      close_count_select[buffer] = '0;
      close_offset_select[buffer] = '0;
      close_footer_select[buffer] = '0;
      bind_addr_select[buffer] = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        close_hit[buffer] = close_hit[buffer] | closing_select[stream][buffer];
        bind_hit[buffer] = bind_hit[buffer] | binding_select[stream][buffer];
        close_seq_select[buffer] = close_seq_select[buffer] | (closing_seq[stream] & {SEQ_BITS{closing_select[stream][buffer]}});
        close_fill_select[buffer] = close_fill_select[buffer] | (closing_fill[stream] & {FILL_BITS{closing_select[stream][buffer]}});
        close_split_select[buffer] = close_split_select[buffer] | (closing_split[stream] & closing_select[stream][buffer]);
        close_count_select[buffer] = close_count_select[buffer] | (closing_count[stream] & {COUNT_BITS{closing_select[stream][buffer]}});
        close_offset_select[buffer] = close_offset_select[buffer] | (closing_offset[stream] & {OFFSET_BITS{closing_select[stream][buffer]}});
        close_footer_select[buffer] = close_footer_select[buffer] | (closing_footer[stream] & {32{closing_select[stream][buffer]}});
        bind_addr_select[buffer] = bind_addr_select[buffer] | (binding_addr[stream] & {32{binding_select[stream][buffer]}});
      end
    end
  end

  // BUFFER STATE
  logic [BUFFERS-1:0] release_hit;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      release_hit[buffer] = 1'b0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        release_hit[buffer] = release_hit[buffer] | (release_fire[stream] && release_buffer[stream] == BUFFER_BITS'(buffer));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {BUFFERS{BUFFER_FREE}};
      bound <= '0;
      page_stream <= '0;
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (claiming_select[buffer]) begin
          state[buffer] <= BUFFER_CLAIMED;
        end
        if (send_start && send_start_buffer == BUFFER_BITS'(buffer)) begin
          state[buffer] <= BUFFER_SENDING;
        end
        if (send_done && send_done_buffer == BUFFER_BITS'(buffer) && state[buffer] == BUFFER_SENDING) begin
          state[buffer] <= BUFFER_FREE;
        end

        if (grant_next != '0 && offered_buffer == BUFFER_BITS'(buffer)) begin
          state[buffer] <= BUFFER_FILLING;
          page_stream[buffer] <= grant_stream;
          bound[buffer] <= 1'b0;
        end

        if (release_hit[buffer]) begin
          state[buffer] <= BUFFER_FREE;
        end
        if (close_hit[buffer]) begin
          state[buffer] <= BUFFER_FULL;
        end
        if (bind_hit[buffer]) begin
          bound[buffer] <= 1'b1;
        end
      end
    end
  end

  // PAGE FIELD GATES
  // The footer loads with the other close fields but has a gate without the
  // reset term, because it has no reset and must hold its value through one.
  // The address gate has no reset term for the same reason. Every bank keeps
  // its close or bind in front of the data, because a scan_en cycle opens the
  // gates and a page's fields are read long after they load.
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : gen_page_fields
    logic page_close_enable;
    logic page_close_clk;
    logic page_footer_enable;
    logic page_footer_clk;
    logic page_address_enable;
    logic page_address_clk;

    assign page_close_enable = close_hit[buffer] | ~rst_n;

    gcr_clock_gate u_page_close_gate (
      .clk         (clk),
      .enable      (page_close_enable),
      .test_enable (scan_en),
      .gated_clk   (page_close_clk)
    );

    always_ff @(posedge page_close_clk or negedge rst_n) begin
      if (!rst_n) begin
        page_seq[buffer] <= '0;
        page_fill[buffer] <= '0;
        page_split[buffer] <= 1'b0;
        page_count[buffer] <= '0;
        page_offset[buffer] <= '0;
      end else if (close_hit[buffer]) begin
        page_seq[buffer] <= close_seq_select[buffer];
        page_fill[buffer] <= close_fill_select[buffer];
        page_split[buffer] <= close_split_select[buffer];
        page_count[buffer] <= close_count_select[buffer];
        page_offset[buffer] <= close_offset_select[buffer];
      end
    end

    assign page_footer_enable = close_hit[buffer];

    gcr_clock_gate u_page_footer_gate (
      .clk         (clk),
      .enable      (page_footer_enable),
      .test_enable (scan_en),
      .gated_clk   (page_footer_clk)
    );

    always_ff @(posedge page_footer_clk) begin
      if (close_hit[buffer]) begin
        page_footer[buffer] <= close_footer_select[buffer];
      end
    end

    assign page_address_enable = bind_hit[buffer];

    gcr_clock_gate u_page_address_gate (
      .clk         (clk),
      .enable      (page_address_enable),
      .test_enable (scan_en),
      .gated_clk   (page_address_clk)
    );

    always_ff @(posedge page_address_clk) begin
      if (bind_hit[buffer]) begin
        page_addr[buffer] <= bind_addr_select[buffer];
      end
    end
  end

  // STATUS
  always_comb begin
    idle = (closing == '0);
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      page_ready[buffer] = (state[buffer] == BUFFER_FULL) & bound[buffer];
      if (state[buffer] == BUFFER_FULL || state[buffer] == BUFFER_CLAIMED || state[buffer] == BUFFER_SENDING) begin
        idle = 1'b0;
      end
    end
  end

endmodule
