// Page buffer pool with its free list and the stored fields of every page.
module gcr_pool
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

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
  input  logic [BUFFER_BITS-1:0]                     request_buffer,
  input  logic                                       send_start,
  input  logic [BUFFER_BITS-1:0]                     send_start_buffer,
  input  logic                                       send_done,
  input  logic [BUFFER_BITS-1:0]                     send_done_buffer,

  output logic [STREAMS+1:0]                         page_ready,
  output logic [STREAMS+1:0][31:0]                   page_addr,
  output logic [STREAMS+1:0][STREAM_BITS-1:0]        page_stream,
  output logic [STREAMS+1:0][SEQ_BITS-1:0]           page_seq,
  output logic [STREAMS+1:0][FILL_BITS-1:0]          page_fill,
  output logic [STREAMS+1:0][31:0]                   page_footer,
  output logic [STREAMS+1:0]                         page_split,
  output logic [STREAMS+1:0][COUNT_BITS-1:0]         page_count,
  output logic [STREAMS+1:0][OFFSET_BITS-1:0]        page_offset,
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
  logic [BUFFERS-1:0]                      pred_pending;
  logic [BUFFERS-1:0][BUFFER_BITS-1:0]     pred_buffer;
  logic [STREAMS-1:0][BUFFER_BITS-1:0]     last_closed;

  // ALLOCATION
  logic [BUFFERS-1:0]      free;
  logic                    any_free;
  logic [STREAM_BITS-1:0]  grant_stream;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      free[buffer] = (state[buffer] == BUFFER_FREE);
    end
  end

  assign any_free = |free;

  always_comb begin
    alloc_buffer = '0;
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      if (free[buffer]) begin
        alloc_buffer = BUFFER_BITS'(buffer);
      end
    end
  end

  always_comb begin
    alloc_grant = '0;
    grant_stream = '0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (alloc_request[stream]) begin
        alloc_grant = '0;
        alloc_grant[stream] = any_free;
        grant_stream = STREAM_BITS'(stream);
      end
    end
  end

  // PREDECESSOR CHECK
  // The page before a split tail is the one its stream closed last. The
  // tail waits while that page is full and not requested in this cycle.
  logic [STREAMS-1:0] pred_open;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      pred_open[stream] = (close_offset[stream] != '0)
                        & (state[last_closed[stream]] == BUFFER_FULL)
                        & (page_stream[last_closed[stream]] == STREAM_BITS'(stream))
                        & ~(request_fire & (request_buffer == last_closed[stream]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_closed <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (close_fire[stream]) begin
          last_closed[stream] <= close_buffer[stream];
        end
      end
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {BUFFERS{BUFFER_FREE}};
      bound <= '0;
      pred_pending <= '0;
      pred_buffer <= '0;
      page_stream <= '0;
      page_seq <= '0;
      page_fill <= '0;
      page_split <= '0;
      page_count <= '0;
      page_offset <= '0;
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (request_fire && request_buffer == BUFFER_BITS'(buffer)) begin
          state[buffer] <= BUFFER_CLAIMED;
        end
        if (send_start && send_start_buffer == BUFFER_BITS'(buffer)) begin
          state[buffer] <= BUFFER_SENDING;
        end
        if (send_done && send_done_buffer == BUFFER_BITS'(buffer)) begin
          state[buffer] <= BUFFER_FREE;
        end
        if (request_fire && pred_buffer[buffer] == request_buffer) begin
          pred_pending[buffer] <= 1'b0;
        end

        if (any_free && alloc_buffer == BUFFER_BITS'(buffer) && alloc_request != '0) begin
          state[buffer] <= BUFFER_FILLING;
          page_stream[buffer] <= grant_stream;
          bound[buffer] <= 1'b0;
          pred_pending[buffer] <= 1'b0;
        end

        for (int stream = 0; stream < STREAMS; stream++) begin
          if (release_fire[stream] && release_buffer[stream] == BUFFER_BITS'(buffer)) begin
            state[buffer] <= BUFFER_FREE;
          end
          if (close_fire[stream] && close_buffer[stream] == BUFFER_BITS'(buffer)) begin
            state[buffer] <= BUFFER_FULL;
            page_seq[buffer] <= close_seq[stream];
            page_fill[buffer] <= close_fill[stream];
            page_split[buffer] <= close_split[stream];
            page_count[buffer] <= close_count[stream];
            page_offset[buffer] <= close_offset[stream];
            pred_pending[buffer] <= pred_open[stream];
            pred_buffer[buffer] <= last_closed[stream];
          end
          if (bind_fire[stream] && bind_buffer[stream] == BUFFER_BITS'(buffer)) begin
            bound[buffer] <= 1'b1;
          end
        end
      end
    end
  end

  // PAGE ADDRESS AND FOOTER
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (close_fire[stream] && close_buffer[stream] == BUFFER_BITS'(buffer)) begin
          page_footer[buffer] <= close_footer[stream];
        end
        if (bind_fire[stream] && bind_buffer[stream] == BUFFER_BITS'(buffer)) begin
          page_addr[buffer] <= bind_addr[stream];
        end
      end
    end
  end

  // STATUS
  always_comb begin
    idle = 1'b1;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      page_ready[buffer] = (state[buffer] == BUFFER_FULL) & bound[buffer] & ~pred_pending[buffer];
      if (state[buffer] == BUFFER_FULL || state[buffer] == BUFFER_CLAIMED || state[buffer] == BUFFER_SENDING) begin
        idle = 1'b0;
      end
    end
  end

endmodule
