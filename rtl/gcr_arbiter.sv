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
  output logic [BUFFERS-1:0]                   request_select,
  output logic                                 grant_fire,
  output logic [BUFFER_BITS-1:0]               grant_buffer,
  output logic [BUFFERS-1:0]                   grant_select,
  output logic [3:0]                           grant_die,
  output logic                                 done_fire,
  output logic [3:0]                           done_die,
  output logic                                 done_fail,
  output logic                                 event_stray,
  output logic                                 event_stray_pair
);

  // EAST INPUT REGISTERS
  // The grant is also kept one-hot by die, decoded beside the pins, so that
  // the claim table is read without a 16-way multiplexer on the way to the
  // page buffers.
  logic             grant_valid_q;
  logic [3:0]       grant_die_q;
  logic [DIES-1:0]  grant_hit_q;
  logic             done_valid_q;
  logic [3:0]       done_die_q;
  logic [DIES-1:0]  done_hit;
  logic             done_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_die_q <= '0;
      grant_hit_q <= '0;
      done_valid_q <= 1'b0;
      done_die_q <= '0;
      done_fail_q <= 1'b0;
    end else begin
      grant_valid_q <= slot_gnt_valid;
      grant_die_q <= slot_gnt_die;
      done_valid_q <= die_done_valid;
      done_die_q <= die_done_id;
      done_fail_q <= die_done_fail;
      for (int die = 0; die < DIES; die++) begin
        grant_hit_q[die] <= slot_gnt_valid && slot_gnt_die == 4'(die);
      end
    end
  end

  // CLAIM TABLE
  logic [DIES-1:0]                    claimed;
  logic [DIES-1:0]                    granted;
  logic [BUFFERS-1:0]                 claim_wait;       // page requested, not yet granted
  logic [BUFFERS-1:0][DIES-1:0]       page_die_hit;     // copied one-hot die of each page
  logic [DIES-1:0]                    request_hit;      // die of slot_req_valid
  logic [DIES-1:0]                    last_request_hit; // die of the request before

  // GRANT AND DONE JUDGEMENT
  // The input registers hold pin events of the previous cycle. A claim made on
  // the edge that raised slot_req_valid, or one edge before the grant was
  // sampled, did not exist when the grant was on the pins, so that grant is
  // stray even though the table already shows the claim.
  logic [DIES-1:0]  grant_take;
  logic [DIES-1:0]  done_take;
  logic             grant_stray;
  logic             done_stray;

  assign grant_take = grant_hit_q & claimed & ~granted & ~request_hit & ~last_request_hit;
  assign grant_fire = |grant_take;
  assign grant_die = grant_die_q;
  assign grant_stray = grant_valid_q && !grant_fire;

  // The granted page is the waiting page on the grant's die. A claimed page
  // keeps its address until it has been sent, so the copied die stays valid.
  always_comb begin
    grant_buffer = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      grant_select[buffer] = claim_wait[buffer] && (|(page_die_hit[buffer] & grant_take));
      grant_buffer = grant_buffer | (BUFFER_BITS'(buffer) & {BUFFER_BITS{grant_select[buffer]}});
    end
  end

  always_comb begin
    for (int die = 0; die < DIES; die++) begin
      done_hit[die] = done_valid_q && done_die_q == 4'(die);
    end
  end

  assign done_take = done_hit & claimed & granted;
  assign done_fire = |done_take;
  assign done_die = done_die_q;
  assign done_fail = done_fail_q;
  assign done_stray = done_valid_q && !done_fire;

  // ELIGIBILITY
  // page_ready and the page's die are copied into registers here, a cycle
  // after the pool, so that the claim loop starts from local registers. A
  // page that was just claimed may still show ready in the copy for two
  // cycles, but its die is claimed from the edge of its request.
  logic [DIES-1:0]                    die_blocked;      // die_busy or claimed, registered
  logic [BUFFERS-1:0]                 ready_copy;
  logic [BUFFERS-1:0]                 eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_copy <= '0;
      page_die_hit <= '0;
    end else begin
      ready_copy <= page_ready;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int die = 0; die < DIES; die++) begin
          page_die_hit[buffer][die] <= (page_addr[buffer][31:28] == 4'(die));
        end
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      eligible[buffer] = ready_copy[buffer] && !(|(page_die_hit[buffer] & die_blocked));
    end
  end

  // PRIORITY BETWEEN PAGES
  // beats[i][j] is set when page i goes ahead of page j if both are eligible:
  // its stream comes first in the round-robin order from pointer, or both
  // are of one stream and page i is older. Sequence numbers of one stream's
  // pages lie within a window of BUFFERS, so the sign of the 8-bit difference
  // orders them across the wrap. The streams and the age order are copied
  // from the pool with page_ready, so the matrix comes from local registers
  // and leaves the claim loop with one AND-OR between eligibility and the
  // claim.
  logic [STREAM_BITS-1:0]                   pointer;
  logic [BUFFERS-1:0][STREAM_BITS-1:0]      stream_copy;
  logic [BUFFERS-1:0][BUFFERS-1:0]          older_copy;     // older_copy[i][j]: page i older, one stream
  logic [BUFFERS-1:0][BUFFERS-1:0]          older;
  logic [BUFFERS-1:0][BUFFERS-1:0]          beats;
  logic [SEQ_BITS-1:0]                      seq_difference;
  logic                                     first_upper;
  logic                                     second_upper;

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      for (int j = 0; j < BUFFERS; j++) begin
        seq_difference = page_seq[i] - page_seq[j];
        older[i][j] = (i != j) && (page_stream[i] == page_stream[j])
                    && (seq_difference[SEQ_BITS-1] || (seq_difference == '0 && i < j));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_copy <= '0;
      older_copy <= '0;
    end else begin
      stream_copy <= page_stream;
      older_copy <= older;
    end
  end

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      for (int j = 0; j < BUFFERS; j++) begin
        first_upper = (stream_copy[i] >= pointer);
        second_upper = (stream_copy[j] >= pointer);
        if (i == j) begin
          beats[i][j] = 1'b0;
        end else if (stream_copy[i] == stream_copy[j]) begin
          beats[i][j] = older_copy[i][j];
        end else if (first_upper != second_upper) begin
          beats[i][j] = first_upper;
        end else begin
          beats[i][j] = (stream_copy[i] < stream_copy[j]);
        end
      end
    end
  end

  // REQUEST
  logic [BUFFERS-1:0]       win;
  logic [DIES-1:0]          claim_set;
  logic [STREAM_BITS-1:0]   win_stream;
  logic [31:0]              win_addr;

  always_comb begin
    for (int j = 0; j < BUFFERS; j++) begin
      win[j] = eligible[j];
      for (int i = 0; i < BUFFERS; i++) begin
        if (eligible[i] && beats[i][j]) begin
          win[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    claim_set = '0;
    win_stream = '0;
    win_addr = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      claim_set = claim_set | (page_die_hit[buffer] & {DIES{win[buffer] && group_available}});
      win_stream = win_stream | (stream_copy[buffer] & {STREAM_BITS{win[buffer]}});
      win_addr = win_addr | (page_addr[buffer] & {32{win[buffer]}});
    end
  end

  assign request_fire = group_available && (|eligible);
  assign request_select = win;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (request_fire) begin
      if (win_stream == STREAM_BITS'(STREAMS - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= win_stream + STREAM_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_req_valid <= 1'b0;
      slot_req_addr <= '0;
      request_hit <= '0;
      last_request_hit <= '0;
    end else begin
      slot_req_valid <= request_fire;
      if (request_fire) begin
        slot_req_addr <= win_addr;
      end
      request_hit <= claim_set;
      last_request_hit <= request_hit;
    end
  end

  // CLAIM UPDATE
  // A request never names a claimed die, so a claim is never set and cleared
  // on one edge. die_blocked is the registered OR of die_busy and the next
  // claims, so that the claim loop starts from one local register per die.
  // die_busy still passes a single gate before its register.
  logic [DIES-1:0] claimed_next;

  assign claimed_next = claim_set | (claimed & ~done_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      granted <= '0;
      claim_wait <= '0;
      die_blocked <= '0;
    end else begin
      claimed <= claimed_next;
      die_blocked <= die_busy | claimed_next;
      claim_wait <= (claim_wait & ~grant_select) | (win & {BUFFERS{request_fire}});
      for (int die = 0; die < DIES; die++) begin
        if (done_take[die]) begin
          granted[die] <= 1'b0;
        end
        if (grant_take[die]) begin
          granted[die] <= 1'b1;
        end
        if (claim_set[die]) begin
          granted[die] <= 1'b0;
        end
      end
    end
  end

  // STRAY EVENTS
  // A stray grant and a stray die_done can meet in one cycle, and
  // event_stray_pair then makes STRAY_EVENTS count both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_stray <= 1'b0;
      event_stray_pair <= 1'b0;
    end else begin
      event_stray <= grant_stray || done_stray;
      event_stray_pair <= grant_stray && done_stray;
    end
  end

endmodule
