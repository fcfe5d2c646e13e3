// AHB-Lite front end that carries register accesses into the core clock domain.
module gcr_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [9:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        core_irq,
  output logic        access_req,
  output logic        access_write,
  output logic [7:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    ISSUE,
    WAIT,
    CHECK_FIRST,
    CHECK_LAST,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  // CORE RESET ON HCLK
  logic core_reset_n;
  logic core_reset_caught;
  logic core_in_reset;
  logic core_reset_status;
  logic fabric_in_reset;

  gcr_reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // With test_mode high core_reset_n follows rst_n, so a core reset can begin
  // and end between two hclk edges. core_reset_caught holds it until the status
  // synchronizer shows it, so that the front end sees every core reset and
  // hands no access to the core in the cycles before it does. hresetn holds the
  // status at 0, so a core reset that ends before the first hclk edge after the
  // fabric reset is dropped there. No access can be in flight at that point.
  always_ff @(posedge hclk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_reset_caught <= 1'b1;
    end else if (core_reset_status || fabric_in_reset) begin
      core_reset_caught <= 1'b0;
    end
  end

  assign core_in_reset = test_mode ? core_reset_caught : ~core_reset_n;

  // The core reset asserts asynchronously to hclk, so the state machine sees it
  // only through this synchronizer, two edges late.
  gcr_sync #(
    .WIDTH (1)
  ) u_core_reset_status (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_in_reset),
    .q     (core_reset_status)
  );

  // ACKNOWLEDGE AND INTERRUPT SYNCHRONIZERS
  logic ack_sync;
  logic irq_sync;

  gcr_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({access_ack, core_irq}),
    .q     ({ack_sync, irq_sync})
  );

  // HANDSHAKE STATE
  // request_seen and ack_seen are valid three cycles after hresetn is released.
  logic       ack_seen;
  logic       request_seen;
  logic [2:0] settle_stages;
  logic       handshake_idle;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack_seen <= 1'b0;
      request_seen <= 1'b0;
      settle_stages <= '0;
      irq <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      request_seen <= access_req;
      settle_stages <= {settle_stages[1:0], 1'b1};
      irq <= irq_sync;
    end
  end

  assign handshake_idle = settle_stages[2] && (request_seen == ack_seen);
  assign fabric_in_reset = !settle_stages[0];

  // TRANSFER DECODE
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  logic address_phase;
  logic transfer_fault;

  assign address_phase = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign transfer_fault = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);

  // STATE MACHINE
  state_t      state;
  state_t      state_next;
  logic        ack_expected;
  logic        pending_write;
  logic [7:0]  pending_index;
  logic        accepting;
  logic        load;
  logic        issue;
  logic        ack_taken;
  logic        core_answered;
  logic [31:0] rdata_next;

  assign accepting = (state == IDLE) || (state == ERROR_LAST);
  assign load = (state == DATA) && !core_reset_status && handshake_idle;
  assign issue = (state == ISSUE) && !core_reset_status;
  assign ack_taken = (state == WAIT) && !core_reset_status && (ack_seen == ack_expected);
  assign core_answered = (state == CHECK_LAST) && !core_reset_status;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (address_phase) begin
          if (transfer_fault || core_reset_status) begin
            state_next = ERROR_FIRST;
          end else begin
            state_next = DATA;
          end
        end else begin
          state_next = IDLE;
        end
      end
      DATA: begin
        if (core_reset_status) begin
          state_next = ERROR_FIRST;
        end else if (handshake_idle) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        state_next = core_reset_status ? ERROR_FIRST : WAIT;
      end
      WAIT: begin
        if (core_reset_status) begin
          state_next = ERROR_FIRST;
        end else if (ack_taken) begin
          state_next = CHECK_FIRST;
        end
      end
      // A core reset clears the request and the acknowledge at once and can
      // fake an acknowledge. The answer waits until u_core_reset_status shows
      // the core reset as it stood at the edge that took the acknowledge, so
      // an access met by a reset up to that edge gets ERROR.
      CHECK_FIRST: begin
        state_next = core_reset_status ? ERROR_FIRST : CHECK_LAST;
      end
      CHECK_LAST: begin
        if (core_reset_status || access_error) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign rdata_next = (core_answered && !pending_write && !access_error) ? access_rdata : '0;

  // AHB outputs are decoded from the state being entered, so they leave from registers.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      ack_expected <= 1'b0;
      pending_write <= 1'b0;
      pending_index <= '0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_LAST);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
      ahb_hrdata <= rdata_next;
      if (issue) begin
        ack_expected <= ~ack_seen;
      end
      if (accepting && address_phase) begin
        pending_write <= ahb_hwrite;
        pending_index <= ahb_haddr[9:2];
      end
    end
  end

  // CORE SIDE OF THE HANDSHAKE
  // These registers are cleared by the core reset and never by hresetn, so an
  // access that has been handed over completes in the core exactly once.
  always_ff @(posedge hclk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_write <= 1'b0;
      access_index <= '0;
      access_wdata <= '0;
    end else if (load) begin
      access_write <= pending_write;
      access_index <= pending_index;
      if (pending_write) begin
        access_wdata <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge hclk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_req <= 1'b0;
    end else if (issue && !core_reset_caught) begin
      access_req <= ~access_req;
    end
  end

endmodule
