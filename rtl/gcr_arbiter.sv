// Program-slot arbiter with the die claim table and the east interface registers.
module gcr_arbiter
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4,
  localparam int BUFFERS = STREAMS + 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [BUFFERS-1:0]                   page_ready,
  input  logic [BUFFERS-1:0][31:0]             page_addr,
  input  logic [BUFFERS-1:0][STREAM_BITS-1:0]  page_stream,
  input  logic [BUFFERS-1:0][SEQ_BITS-1:0]     page_seq,
  input  logic                                 group_available,

  input  logic [DIES-1:0]                      die_busy,
  output logic                                 slot_req_valid,
  output logic [31:0]                          slot_req_addr,
  input  logic                                 slot_gnt_valid,
  input  logic [3:0]                           slot_gnt_die,
  input  logic                                 die_done_valid,
  input  logic [3:0]                           die_done_id,
  input  logic                                 die_done_fail,

  output logic                                 request_fire,
  output logic [BUFFER_BITS-1:0]               request_buffer,
  output logic                                 grant_fire,
  output logic [BUFFER_BITS-1:0]               grant_buffer,
  output logic [3:0]                           grant_die,
  output logic                                 done_fire,
  output logic [3:0]                           done_die,
  output logic                                 done_fail,
  output logic                                 event_stray
);

  // EAST INPUT REGISTERS
  logic [DIES-1:0]  busy_q;
  logic             grant_valid_q;
  logic [3:0]       grant_die_q;
  logic             done_valid_q;
  logic [3:0]       done_die_q;
  logic             done_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
      grant_valid_q <= 1'b0;
      grant_die_q <= '0;
      done_valid_q <= 1'b0;
      done_die_q <= '0;
      done_fail_q <= 1'b0;
    end else begin
      busy_q <= die_busy;
      grant_valid_q <= slot_gnt_valid;
      grant_die_q <= slot_gnt_die;
      done_valid_q <= die_done_valid;
      done_die_q <= die_done_id;
      done_fail_q <= die_done_fail;
    end
  end

  // CLAIM TABLE
  logic [DIES-1:0]                    claimed;
  logic [DIES-1:0]                    granted;
  logic [DIES-1:0][BUFFER_BITS-1:0]   claim_buffer;
  logic                               last_req_valid;   // request of the previous cycle
  logic [3:0]                         last_req_die;

  // GRANT AND DONE JUDGEMENT
  // The input registers hold pin events of the previous cycle. A claim made on
  // the edge that raised slot_req_valid, or one edge before the grant was
  // sampled, did not exist when the grant was on the pins, so that grant is
  // stray even though the table already shows the claim.
  logic  grant_young;
  logic  grant_stray;
  logic  done_stray;

  assign grant_young = (slot_req_valid && slot_req_addr[31:28] == grant_die_q)
                     || (last_req_valid && last_req_die == grant_die_q);
  assign grant_fire = grant_valid_q && claimed[grant_die_q] && !granted[grant_die_q] && !grant_young;
  assign grant_buffer = claim_buffer[grant_die_q];
  assign grant_die = grant_die_q;
  assign grant_stray = grant_valid_q && !grant_fire;

  assign done_fire = done_valid_q && claimed[done_die_q] && granted[done_die_q];
  assign done_die = done_die_q;
  assign done_fail = done_fail_q;
  assign done_stray = done_valid_q && !done_fire;

  // ELIGIBILITY
  logic [DIES-1:0]              die_blocked;
  logic [BUFFERS-1:0][3:0]      page_die;
  logic [BUFFERS-1:0]           eligible;

  assign die_blocked = claimed | busy_q;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      page_die[buffer] = page_addr[buffer][31:28];
      eligible[buffer] = page_ready[buffer] && group_available && !die_blocked[page_die[buffer]];
    end
  end

  // OLDEST PAGE OF EACH STREAM
  // Sequence numbers of one stream's pages in the pool lie within a window of
  // BUFFERS, so the sign of the 8-bit difference orders them across the wrap.
  // The comparison uses pool registers only and stays off the claim loop.
  logic [BUFFERS-1:0][BUFFERS-1:0]  older;          // older[i][j]: page i is ahead of page j
  logic [BUFFERS-1:0]               first;
  logic [SEQ_BITS-1:0]              seq_difference;

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      for (int j = 0; j < BUFFERS; j++) begin
        seq_difference = page_seq[i] - page_seq[j];
        older[i][j] = (i != j) && (page_stream[i] == page_stream[j]) && seq_difference[SEQ_BITS-1];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < BUFFERS; j++) begin
      first[j] = eligible[j];
      for (int i = 0; i < BUFFERS; i++) begin
        if (eligible[i] && older[i][j]) begin
          first[j] = 1'b0;
        end
      end
    end
  end

  // ROUND ROBIN OVER STREAMS
  logic [STREAM_BITS-1:0]   pointer;
  logic [STREAMS-1:0]       stream_has;
  logic [STREAMS-1:0]       stream_upper;
  logic [STREAM_BITS-1:0]   pick_stream;

  always_comb begin
    stream_has = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (first[buffer] && page_stream[buffer] == STREAM_BITS'(stream)) begin
          stream_has[stream] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_upper[stream] = stream_has[stream] && (STREAM_BITS'(stream) >= pointer);
    end
  end

  always_comb begin
    pick_stream = '0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (stream_has[stream]) begin
        pick_stream = STREAM_BITS'(stream);
      end
    end
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (stream_upper[stream]) begin
        pick_stream = STREAM_BITS'(stream);
      end
    end
  end

  // REQUEST
  logic [BUFFERS-1:0]       selected;
  logic [BUFFERS-1:0]       chosen;
  logic [3:0]               request_die;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      selected[buffer] = first[buffer] && (page_stream[buffer] == pick_stream);
    end
  end

  always_comb begin
    chosen = '0;
    request_buffer = '0;
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      if (selected[buffer]) begin
        chosen = '0;
        chosen[buffer] = 1'b1;
        request_buffer = BUFFER_BITS'(buffer);
      end
    end
  end

  always_comb begin
    request_die = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      request_die = request_die | (page_die[buffer] & {4{chosen[buffer]}});
    end
  end

  assign request_fire = |stream_has;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (request_fire) begin
      if (pick_stream == STREAM_BITS'(STREAMS - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= pick_stream + STREAM_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_req_valid <= 1'b0;
      slot_req_addr <= '0;
      last_req_valid <= 1'b0;
      last_req_die <= '0;
    end else begin
      slot_req_valid <= request_fire;
      if (request_fire) begin
        slot_req_addr <= page_addr[request_buffer];
      end
      last_req_valid <= slot_req_valid;
      last_req_die <= slot_req_addr[31:28];
    end
  end

  // CLAIM UPDATE
  // A request never names a claimed die, so a claim is never set and cleared
  // on one edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      granted <= '0;
      claim_buffer <= '0;
    end else begin
      for (int die = 0; die < DIES; die++) begin
        if (done_fire && done_die_q == 4'(die)) begin
          claimed[die] <= 1'b0;
          granted[die] <= 1'b0;
        end
        if (grant_fire && grant_die_q == 4'(die)) begin
          granted[die] <= 1'b1;
        end
        if (request_fire && request_die == 4'(die)) begin
          claimed[die] <= 1'b1;
          granted[die] <= 1'b0;
          claim_buffer[die] <= request_buffer;
        end
      end
    end
  end

  // STRAY EVENTS
  // A stray grant and a stray die_done can meet in one cycle. The second is
  // kept in a small backlog so that STRAY_EVENTS counts both.
  logic [1:0] stray_backlog;
  logic [2:0] stray_total;

  assign stray_total = 3'(stray_backlog) + 3'(grant_stray) + 3'(done_stray);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_stray <= 1'b0;
      stray_backlog <= '0;
    end else begin
      event_stray <= (stray_total != 3'd0);
      if (stray_total == 3'd0) begin
        stray_backlog <= '0;
      end else if (stray_total > 3'd4) begin
        stray_backlog <= 2'd3;
      end else begin
        stray_backlog <= 2'(stray_total - 3'd1);
      end
    end
  end

endmodule
