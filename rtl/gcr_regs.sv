// Control and status registers, event counters and interrupt of the core.
module gcr_regs
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        access_req,
  input  logic                        access_write,
  input  logic [7:0]                  access_index,
  input  logic [31:0]                 access_wdata,
  output logic                        access_ack,
  output logic [31:0]                 access_rdata,
  output logic                        access_error,
  output logic                        core_irq,

  output logic [31:0]                 seq_now,
  output logic [STREAMS-2:0][31:0]    threshold,
  output logic [6:0]                  last_page,
  output logic [STREAMS-1:0]          open_block_write,
  output logic [STREAMS-1:0]          next_block_write,
  output logic [15:0]                 block_wdata,
  output logic                        flush_request,

  input  logic [STREAMS-1:0][16:0]    current_block,
  input  logic [STREAMS-1:0][16:0]    queued_block,
  input  logic [STREAMS-1:0]          flush_pending,
  input  logic                        flush_waiting,
  input  logic                        pool_idle,
  input  logic                        records_idle,

  input  logic                        event_unit,
  input  logic                        event_crc_error,
  input  logic                        event_frame_error,
  input  logic                        event_page_sent,
  input  logic                        event_record_out,
  input  logic                        event_stray,
  input  logic                        event_stray_pair,       // a second stray in the same cycle
  input  logic                        event_program_fail,
  input  logic [31:0]                 program_fail_addr
);

  localparam int COUNTERS = 7;                     // UNITS_IN to PROGRAM_FAILS
  localparam int STRAY_COUNTER = 5;
  localparam logic [COUNTERS-1:0] ERROR_COUNTERS = 7'b110_0110;  // cleared by CTRL.CLEAR_ERRORS

  // ACCESS HANDSHAKE
  logic request_sync;
  logic request_seen;
  logic access_go;
  logic access_done;
  logic write_go;

  gcr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (request_sync)
  );

  // access_write, access_index and access_wdata are held by the front end from
  // before the toggle until the acknowledge, so they are decoded here directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_go <= 1'b0;
      access_done <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_go <= request_sync ^ request_seen;
      access_done <= access_go;
      if (access_done) begin
        access_ack <= ~access_ack;
      end
    end
  end

  assign write_go = access_go && access_write;

  // STATUS INPUTS
  logic [STREAMS-1:0] block_needed;
  logic [STREAMS-1:0] block_needed_now;
  logic               block_needed_rise;
  logic               flush_active;
  logic               flush_busy;
  logic               flush_done;
  logic               block_idle;
  logic [31:0]        status_word;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : gen_block_needed
    assign block_needed_now[stream] = ~queued_block[stream][16];
  end

  // block_needed resets to all ones, the state of every stream after reset, so
  // that the release of the core reset does not count as a rising flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_needed <= '1;
      flush_busy <= 1'b0;
      block_idle <= 1'b1;
    end else begin
      block_needed <= block_needed_now;
      flush_busy <= flush_active;
      block_idle <= pool_idle && records_idle;
    end
  end

  assign block_needed_rise = |(block_needed_now & ~block_needed);
  assign flush_active = flush_waiting || (|flush_pending);
  assign flush_done = flush_busy && !flush_active;

  always_comb begin
    status_word = '0;
    status_word[STREAMS-1:0] = block_needed;
    status_word[8] = flush_busy;
    status_word[9] = block_idle;
  end

  // CONFIGURATION REGISTERS
  logic             config_clk;
  logic             config_enable;
  logic [6:0]       pages_per_block;
  logic [IRQ_BITS-1:0] irq_enable;

  // The gate is open during reset so that these registers also reset in a
  // simulation that starts with the reset already low.
  assign config_enable = write_go || !rst_n;

  gcr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_now <= '0;
      threshold <= '0;
      pages_per_block <= 7'd127;
      irq_enable <= '0;
    end else begin
      if (access_index == REG_SEQ_NOW) begin
        seq_now <= access_wdata;
      end
      for (int k = 0; k < STREAMS - 1; k++) begin
        if (access_index == REG_THRESHOLD_BASE + 8'(k)) begin
          threshold[k] <= access_wdata;
        end
      end
      if (access_index == REG_PAGES_PER_BLOCK) begin
        pages_per_block <= access_wdata[6:0];
      end
      if (access_index == REG_IRQ_ENABLE) begin
        irq_enable <= access_wdata[IRQ_BITS-1:0];
      end
    end
  end

  assign last_page = pages_per_block;

  // COMMAND STROBES
  logic block_write;

  always_comb begin
    block_write = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (access_index == REG_BLOCK_BASE + 8'(2 * s) || access_index == REG_BLOCK_BASE + 8'(2 * s + 1)) begin
        block_write = write_go;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      open_block_write <= '0;
      next_block_write <= '0;
      block_wdata <= '0;
    end else begin
      flush_request <= write_go && access_index == REG_CTRL && access_wdata[0];
      for (int s = 0; s < STREAMS; s++) begin
        open_block_write[s] <= write_go && access_index == REG_BLOCK_BASE + 8'(2 * s);
        next_block_write[s] <= write_go && access_index == REG_BLOCK_BASE + 8'(2 * s + 1);
      end
      if (block_write) begin
        block_wdata <= {access_wdata[19:16], access_wdata[11:0]};
      end
    end
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0]        count_event;
  logic [COUNTERS-1:0][31:0]  counter;
  logic [31:0]                program_fail_address;
  logic                       clear_errors;

  assign clear_errors = write_go && access_index == REG_CTRL && access_wdata[1];

  assign count_event = {
    event_program_fail,
    event_stray,
    event_record_out,
    event_page_sent,
    event_frame_error,
    event_crc_error,
    event_unit
  };

  // Once the clear joins the counters, synthesis folds the event into the
  // carry chain of the incremented count, and that path missed setup at the
  // slow corner by 0.39 ns. The sums are kept as wires, so an event only selects.
  (* keep *) logic [COUNTERS-1:0][31:0] counter_plus_one;
  (* keep *) logic [31:0]               stray_plus_two;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_plus_one[i] = counter[i] + 32'd1;
    end
  end

  assign stray_plus_two = counter[STRAY_COUNTER] + 32'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
      program_fail_address <= '0;
    end else begin
      // An event in the cycle of a clear is counted after it.
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear_errors && ERROR_COUNTERS[i]) begin
          counter[i] <= count_event[i] ? ((i == STRAY_COUNTER && event_stray_pair) ? 32'd2 : 32'd1) : 32'd0;
        end else if (count_event[i]) begin
          counter[i] <= (i == STRAY_COUNTER && event_stray_pair) ? stray_plus_two : counter_plus_one[i];
        end
      end
      if (event_program_fail) begin
        program_fail_address <= program_fail_addr;
      end
    end
  end

  // INTERRUPT
  // A clear and a set of the same bit in one cycle leave it set.
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;

  always_comb begin
    irq_set = '0;
    irq_set[IRQ_PROGRAM_FAIL] = event_program_fail;
    irq_set[IRQ_BLOCK_NEEDED] = block_needed_rise;
    irq_set[IRQ_CRC_ERROR] = event_crc_error;
    irq_set[IRQ_FRAME_ERROR] = event_frame_error;
    irq_set[IRQ_STRAY] = event_stray;
    irq_set[IRQ_FLUSH_DONE] = flush_done;
  end

  assign irq_clear = (write_go && access_index == REG_IRQ_STATUS) ? access_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      core_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      core_irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] read_data;
  logic        read_mapped;

  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    case (access_index)
      REG_ID:                read_data = ID_VALUE + 32'(STREAMS);
      REG_CTRL:              read_data[0] = flush_busy;
      REG_STATUS:            read_data = status_word;
      REG_IRQ_STATUS:        read_data[IRQ_BITS-1:0] = irq_status;
      REG_IRQ_ENABLE:        read_data[IRQ_BITS-1:0] = irq_enable;
      REG_SEQ_NOW:           read_data = seq_now;
      REG_PAGES_PER_BLOCK:   read_data[6:0] = pages_per_block;
      REG_PROGRAM_FAIL_ADDR: read_data = program_fail_address;
      REG_UNITS_IN:          read_data = counter[0];
      REG_CRC_ERRORS:        read_data = counter[1];
      REG_FRAME_ERRORS:      read_data = counter[2];
      REG_PAGES_SENT:        read_data = counter[3];
      REG_RECORDS_OUT:       read_data = counter[4];
      REG_STRAY_EVENTS:      read_data = counter[5];
      REG_PROGRAM_FAILS:     read_data = counter[6];
      default:               read_mapped = 1'b0;
    endcase
    for (int k = 0; k < STREAMS - 1; k++) begin
      if (access_index == REG_THRESHOLD_BASE + 8'(k)) begin
        read_data = threshold[k];
        read_mapped = 1'b1;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (access_index == REG_BLOCK_BASE + 8'(2 * s)) begin
        read_data = {current_block[s][16], 11'b0, current_block[s][15:12], 4'b0, current_block[s][11:0]};
        read_mapped = 1'b1;
      end
      if (access_index == REG_BLOCK_BASE + 8'(2 * s + 1)) begin
        read_data = {queued_block[s][16], 11'b0, queued_block[s][15:12], 4'b0, queued_block[s][11:0]};
        read_mapped = 1'b1;
      end
    end
  end

  // The response is registered one cycle ahead of the acknowledge toggle, so it
  // is settled before the front end can see the toggle.
  always_ff @(posedge clk) begin
    if (access_go) begin
      access_rdata <= read_data;
      access_error <= !read_mapped;
    end
  end

endmodule
