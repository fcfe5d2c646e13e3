// Trailhead-GCR garbage-collection relocation sequencer.
module gcr_top
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  // INGRESS
  input  logic        ingress_valid,
  input  logic        ingress_last,
  input  logic [63:0] ingress_data,
  output logic        ingress_ready,

  // PROGRAM DATA
  output logic        prog_valid,
  output logic        prog_last,
  output logic [63:0] prog_data,
  output logic [31:0] prog_footer,

  // PROGRAM SLOTS
  output logic        slot_req_valid,
  output logic [31:0] slot_req_addr,
  input  logic        slot_gnt_valid,
  input  logic [3:0]  slot_gnt_die,
  input  logic [15:0] die_busy,
  input  logic        die_done_valid,
  input  logic [3:0]  die_done_id,
  input  logic        die_done_fail,

  // RECORDS
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  // AHB-LITE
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

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,                   // stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int BUFFERS = STREAMS + 2;

  // The page slots are laid out over three pairs of SRAMs.
  if (BUFFERS != PAGE_SLOTS) begin : gen_slot_check
    $error("STREAMS must be %0d, because the page slots pair the SRAMs", PAGE_SLOTS - 2);
  end

  // CORE RESET
  logic core_rst_n;

  gcr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // REGISTER INTERFACE
  logic                        access_req;
  logic                        access_write;
  logic [7:0]                  access_index;
  logic [31:0]                 access_wdata;
  logic                        access_ack;
  logic [31:0]                 access_rdata;
  logic                        access_error;
  logic                        core_irq;

  logic [31:0]                 seq_now;
  logic [STREAMS-2:0][31:0]    threshold;
  logic [6:0]                  last_page;
  logic [STREAMS-1:0]          open_block_write;
  logic [STREAMS-1:0]          next_block_write;
  logic [15:0]                 block_wdata;
  logic                        flush_request;
  logic                        flush_waiting;
  logic                        flush_release;

  logic [STREAMS-1:0][16:0]    current_block;
  logic [STREAMS-1:0][16:0]    queued_block;
  logic [STREAMS-1:0]          flush_pending;

  logic                        event_unit;
  logic                        event_crc_error;
  logic                        event_frame_error;
  logic                        event_page_sent;
  logic                        event_record_out;
  logic                        event_stray;
  logic                        event_stray_pair;
  logic                        event_program_fail;
  logic [31:0]                 program_fail_addr;
  logic                        pool_idle;
  logic                        records_idle;

  // INGRESS TO PACKERS
  logic [STREAMS-1:0]          word_valid;
  logic [63:0]                 word_data;
  logic [6:0]                  word_index;
  logic [STREAMS-1:0]          verdict_valid;
  logic                        verdict_good;
  logic [STREAMS-1:0]          packer_ready;
  logic [31:0]                 unit_lba;
  logic [31:0]                 unit_stamp;

  // PACKERS TO POOL
  logic [STREAMS-1:0]                         alloc_request;
  logic [STREAMS-1:0]                         alloc_grant;
  logic [BUFFER_BITS-1:0]                     alloc_buffer;
  logic [STREAMS-1:0]                         release_fire;
  logic [STREAMS-1:0][BUFFER_BITS-1:0]        release_buffer;
  logic [STREAMS-1:0]                         close_fire;
  logic [STREAMS-1:0][BUFFER_BITS-1:0]        close_buffer;
  logic [STREAMS-1:0][FILL_BITS-1:0]          close_fill;
  logic [STREAMS-1:0][31:0]                   close_footer;
  logic [STREAMS-1:0]                         close_split;
  logic [STREAMS-1:0][COUNT_BITS-1:0]         close_count;
  logic [STREAMS-1:0][OFFSET_BITS-1:0]        close_offset;
  logic [STREAMS-1:0][SEQ_BITS-1:0]           close_seq;
  logic [STREAMS-1:0]                         bind_fire;
  logic [STREAMS-1:0][BUFFER_BITS-1:0]        bind_buffer;
  logic [STREAMS-1:0][31:0]                   bind_addr;

  // PACKERS TO WRITE PATH AND DESCRIPTORS
  logic [STREAMS-1:0]                         write_valid;
  logic [STREAMS-1:0][BUFFER_BITS-1:0]        write_buffer;
  logic [STREAMS-1:0][8:0]                    write_addr;
  logic [STREAMS-1:0][63:0]                   write_data;
  logic [STREAMS-1:0]                         descriptor_write;
  logic [STREAMS-1:0][5:0]                    descriptor_windex;
  logic [63:0]                                descriptor_wdata;

  // WRITE PATH TO BUFFERS
  logic [BUFFERS-1:0]          buffer_write;
  logic [8:0]                  buffer_waddr_west;
  logic [63:0]                 buffer_wdata_west;
  logic [8:0]                  buffer_waddr_east;
  logic [63:0]                 buffer_wdata_east;

  // POOL STATE PER BUFFER
  logic [BUFFERS-1:0]                         page_ready;
  logic [BUFFERS-1:0][31:0]                   page_addr;
  logic [BUFFERS-1:0][STREAM_BITS-1:0]        page_stream;
  logic [BUFFERS-1:0][SEQ_BITS-1:0]           page_seq;
  logic [BUFFERS-1:0][FILL_BITS-1:0]          page_fill;
  logic [BUFFERS-1:0][31:0]                   page_footer;
  logic [BUFFERS-1:0]                         page_split;
  logic [BUFFERS-1:0][COUNT_BITS-1:0]         page_count;
  logic [BUFFERS-1:0][OFFSET_BITS-1:0]        page_offset;

  // ARBITER, TRANSFER AND RECORDS
  logic                        request_fire;
  logic [BUFFERS-1:0]          request_select;
  logic                        group_available;
  logic                        grant_fire;
  logic [BUFFER_BITS-1:0]      grant_buffer;
  logic [BUFFERS-1:0]          grant_select;
  logic [3:0]                  grant_die;
  logic                        done_fire;
  logic [3:0]                  done_die;
  logic                        done_fail;
  logic                        send_start;
  logic [BUFFER_BITS-1:0]      send_start_buffer;
  logic                        send_done;
  logic [BUFFER_BITS-1:0]      send_done_buffer;
  logic [BUFFERS-1:0]          slot_built;

  logic [BUFFERS-1:0]          buffer_read;
  logic [8:0]                  buffer_raddr;
  logic [BUFFERS-1:0]          capture_enable;
  logic [BUFFERS-1:0][63:0]    capture_data;
  logic [BUFFERS-1:0]          mux_select;
  logic                        mux_valid;
  logic                        mux_pad;
  logic                        mux_last;
  logic [31:0]                 mux_footer;

  logic                        descriptor_read;
  logic [5:0]                  descriptor_rindex;
  logic                        descriptor_read_taken;
  logic                        descriptor_rvalid;
  logic [63:0]                 descriptor_rdata;

  // AHB FRONT END
  gcr_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .core_irq      (core_irq),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .access_error  (access_error)
  );

  // REGISTERS
  gcr_regs #(
    .STREAMS (STREAMS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .core_irq           (core_irq),
    .seq_now            (seq_now),
    .threshold          (threshold),
    .last_page          (last_page),
    .open_block_write   (open_block_write),
    .next_block_write   (next_block_write),
    .block_wdata        (block_wdata),
    .flush_request      (flush_request),
    .current_block      (current_block),
    .queued_block       (queued_block),
    .flush_pending      (flush_pending),
    .flush_waiting      (flush_waiting),
    .pool_idle          (pool_idle),
    .records_idle       (records_idle),
    .event_unit         (event_unit),
    .event_crc_error    (event_crc_error),
    .event_frame_error  (event_frame_error),
    .event_page_sent    (event_page_sent),
    .event_record_out   (event_record_out),
    .event_stray        (event_stray),
    .event_stray_pair   (event_stray_pair),
    .event_program_fail (event_program_fail),
    .program_fail_addr  (program_fail_addr)
  );

  // INGRESS
  gcr_ingress #(
    .STREAMS (STREAMS)
  ) u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ingress_valid     (ingress_valid),
    .ingress_last      (ingress_last),
    .ingress_data      (ingress_data),
    .ingress_ready     (ingress_ready),
    .seq_now           (seq_now),
    .threshold         (threshold),
    .flush_request     (flush_request),
    .flush_waiting     (flush_waiting),
    .flush_release     (flush_release),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_index        (word_index),
    .unit_lba          (unit_lba),
    .unit_stamp        (unit_stamp),
    .packer_ready      (packer_ready),
    .verdict_valid     (verdict_valid),
    .verdict_good      (verdict_good),
    .event_unit        (event_unit),
    .event_crc_error   (event_crc_error),
    .event_frame_error (event_frame_error)
  );

  // PACKERS
  for (genvar stream = 0; stream < STREAMS; stream++) begin : gen_stream
    gcr_packer u_packer (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .word_valid        (word_valid[stream]),
      .word_data         (word_data),
      .word_index        (word_index),
      .unit_lba          (unit_lba),
      .unit_stamp        (unit_stamp),
      .verdict_valid     (verdict_valid[stream]),
      .verdict_good      (verdict_good),
      .ready             (packer_ready[stream]),
      .last_page         (last_page),
      .open_block_write  (open_block_write[stream]),
      .next_block_write  (next_block_write[stream]),
      .block_wdata       (block_wdata),
      .flush_request     (flush_release),
      .current_block     (current_block[stream]),
      .queued_block      (queued_block[stream]),
      .flush_pending     (flush_pending[stream]),
      .alloc_request     (alloc_request[stream]),
      .alloc_grant       (alloc_grant[stream]),
      .alloc_buffer      (alloc_buffer),
      .release_fire      (release_fire[stream]),
      .release_buffer    (release_buffer[stream]),
      .close_fire        (close_fire[stream]),
      .close_buffer      (close_buffer[stream]),
      .close_fill        (close_fill[stream]),
      .close_footer      (close_footer[stream]),
      .close_split       (close_split[stream]),
      .close_count       (close_count[stream]),
      .close_offset      (close_offset[stream]),
      .close_seq         (close_seq[stream]),
      .bind_fire         (bind_fire[stream]),
      .bind_buffer       (bind_buffer[stream]),
      .bind_addr         (bind_addr[stream]),
      .write_valid       (write_valid[stream]),
      .write_buffer      (write_buffer[stream]),
      .write_addr        (write_addr[stream]),
      .write_data        (write_data[stream]),
      .descriptor_write  (descriptor_write[stream]),
      .descriptor_windex (descriptor_windex[stream])
    );
  end

  assign descriptor_wdata = {unit_stamp, unit_lba};

  // POOL
  gcr_pool #(
    .STREAMS (STREAMS)
  ) u_pool (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .alloc_request     (alloc_request),
    .alloc_grant       (alloc_grant),
    .alloc_buffer      (alloc_buffer),
    .release_fire      (release_fire),
    .release_buffer    (release_buffer),
    .close_fire        (close_fire),
    .close_buffer      (close_buffer),
    .close_fill        (close_fill),
    .close_footer      (close_footer),
    .close_split       (close_split),
    .close_count       (close_count),
    .close_offset      (close_offset),
    .close_seq         (close_seq),
    .bind_fire         (bind_fire),
    .bind_buffer       (bind_buffer),
    .bind_addr         (bind_addr),
    .request_fire      (request_fire),
    .request_select    (request_select),
    .send_start        (send_start),
    .send_start_buffer (send_start_buffer),
    .send_done         (send_done),
    .send_done_buffer  (send_done_buffer),
    .slot_built        (slot_built),
    .page_ready        (page_ready),
    .page_addr         (page_addr),
    .page_stream       (page_stream),
    .page_seq          (page_seq),
    .page_fill         (page_fill),
    .page_footer       (page_footer),
    .page_split        (page_split),
    .page_count        (page_count),
    .page_offset       (page_offset),
    .idle              (pool_idle)
  );

  // WRITE PATH
  gcr_write_path #(
    .STREAMS (STREAMS)
  ) u_write_path (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .buffer_write (buffer_write),
    .waddr_west   (buffer_waddr_west),
    .wdata_west   (buffer_wdata_west),
    .waddr_east   (buffer_waddr_east),
    .wdata_east   (buffer_wdata_east)
  );

  // PAGE BUFFERS
  // Buffers 0, 1, 2 and 6 stand in the west column and 3 to 5 in the east
  // column, so each takes the write repeater of its own leg. Each holds half
  // of the words of two page slots (see gcr_pkg).
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : gen_buffer
    localparam bit WEST = (buffer < 3) || (buffer == 6);

    gcr_page_buffer u_page_buffer (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .write          (buffer_write[buffer]),
      .waddr          (WEST ? buffer_waddr_west : buffer_waddr_east),
      .wdata          (WEST ? buffer_wdata_west : buffer_wdata_east),
      .read           (buffer_read[buffer]),
      .raddr          (buffer_raddr),
      .capture_enable (capture_enable[buffer]),
      .capture_data   (capture_data[buffer])
    );
  end

  // DESCRIPTOR TABLE
  gcr_descriptor_table #(
    .STREAMS (STREAMS)
  ) u_descriptor_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write        (descriptor_write),
    .windex       (descriptor_windex),
    .wdata        (descriptor_wdata),
    .read         (descriptor_read),
    .rindex       (descriptor_rindex),
    .read_taken   (descriptor_read_taken),
    .rvalid       (descriptor_rvalid),
    .rdata        (descriptor_rdata)
  );

  // ARBITER AND EAST INTERFACE
  gcr_arbiter #(
    .STREAMS (STREAMS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .page_ready      (page_ready),
    .page_addr       (page_addr),
    .page_stream     (page_stream),
    .page_seq        (page_seq),
    .group_available (group_available),
    .die_busy        (die_busy),
    .slot_req_valid  (slot_req_valid),
    .slot_req_addr   (slot_req_addr),
    .slot_gnt_valid  (slot_gnt_valid),
    .slot_gnt_die    (slot_gnt_die),
    .die_done_valid  (die_done_valid),
    .die_done_id     (die_done_id),
    .die_done_fail   (die_done_fail),
    .request_fire    (request_fire),
    .request_select  (request_select),
    .grant_fire      (grant_fire),
    .grant_buffer    (grant_buffer),
    .grant_select    (grant_select),
    .grant_die       (grant_die),
    .done_fire       (done_fire),
    .done_die        (done_die),
    .done_fail       (done_fail),
    .event_stray     (event_stray),
    .event_stray_pair (event_stray_pair)
  );

  // TRANSFER ENGINE
  gcr_transfer #(
    .STREAMS (STREAMS)
  ) u_transfer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .grant_fire        (grant_fire),
    .grant_buffer      (grant_buffer),
    .grant_select      (grant_select),
    .page_fill         (page_fill),
    .page_footer       (page_footer),
    .send_start        (send_start),
    .send_start_buffer (send_start_buffer),
    .send_done         (send_done),
    .send_done_buffer  (send_done_buffer),
    .buffer_read       (buffer_read),
    .buffer_raddr      (buffer_raddr),
    .capture_enable    (capture_enable),
    .mux_select        (mux_select),
    .mux_valid         (mux_valid),
    .mux_pad           (mux_pad),
    .mux_last          (mux_last),
    .mux_footer        (mux_footer),
    .event_page_sent   (event_page_sent)
  );

  // READ MULTIPLEXER
  gcr_read_mux #(
    .STREAMS (STREAMS)
  ) u_read_mux (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .capture_data (capture_data),
    .select       (mux_select),
    .valid        (mux_valid),
    .pad          (mux_pad),
    .last         (mux_last),
    .footer       (mux_footer),
    .prog_valid   (prog_valid),
    .prog_last    (prog_last),
    .prog_data    (prog_data),
    .prog_footer  (prog_footer)
  );

  // RECORD QUEUE
  gcr_record_queue #(
    .STREAMS (STREAMS)
  ) u_record_queue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request_fire       (request_fire),
    .request_select     (request_select),
    .page_addr          (page_addr),
    .page_stream        (page_stream),
    .page_seq           (page_seq),
    .page_split         (page_split),
    .page_count         (page_count),
    .page_offset        (page_offset),
    .group_available    (group_available),
    .grant_fire         (grant_fire),
    .grant_select       (grant_select),
    .grant_die          (grant_die),
    .done_fire          (done_fire),
    .done_die           (done_die),
    .done_fail          (done_fail),
    .descriptor_read    (descriptor_read),
    .descriptor_rindex  (descriptor_rindex),
    .descriptor_taken   (descriptor_read_taken),
    .descriptor_rvalid  (descriptor_rvalid),
    .descriptor_rdata   (descriptor_rdata),
    .slot_built         (slot_built),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_ready          (rec_ready),
    .event_record_out   (event_record_out),
    .event_program_fail (event_program_fail),
    .program_fail_addr  (program_fail_addr),
    .idle               (records_idle)
  );

  // SCAN PORTS
  // Chains are stitched in the layout flow, which drives scan_out.
  assign scan_out = '0;

`ifdef VERILATOR
  // SIMULATION CHECKS
  // Each half of a page buffer SRAM holds one slot, which the transfer reads
  // from row 0 to row 255. A write into a half in transfer must find its row
  // read already, in an earlier cycle or in the same one, since the read
  // takes the SRAM first. The two write legs carry the same row, and at most
  // one SRAM is written in a cycle. The runs named below must write into a
  // slot in transfer at least once.
  logic [BUFFERS-1:0][1:0]      half_in_transfer;
  logic [BUFFERS-1:0][1:0][8:0] rows_read;
  longint                       slot_writes_in_transfer;
  string                        run_name;

  initial slot_writes_in_transfer = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_in_transfer <= '0;
      rows_read <= '0;
    end else begin
      for (int sram = 0; sram < BUFFERS; sram++) begin
        for (int half = 0; half < 2; half++) begin
          logic       reading;
          logic [8:0] rows;

          reading = buffer_read[sram] && buffer_raddr[8] == 1'(half);
          rows = reading ? {1'b0, buffer_raddr[7:0]} + 9'd1 : rows_read[sram][half];
          if (reading) begin
            half_in_transfer[sram][half] <= (buffer_raddr[7:0] != 8'd255);
            rows_read[sram][half] <= rows;
          end

          if (buffer_write[sram] && buffer_waddr_west[8] == 1'(half) && (reading || half_in_transfer[sram][half])) begin
            slot_writes_in_transfer <= slot_writes_in_transfer + 1;
            assert ({1'b0, buffer_waddr_west[7:0]} < rows)
            else $error("SRAM %0d row %0d written before the transfer has read it", sram, buffer_waddr_west);
          end
        end
      end
    end
  end

  final begin
    $display("NOTE: %0d words written into slots in transfer", slot_writes_in_transfer);
    if ($value$plusargs("test=%s", run_name) &&
        (run_name == "workload" || run_name == "early_grant" || run_name == "flush" || run_name == "superblock")) begin
      assert (slot_writes_in_transfer > 0) else $error("no word was written into a slot in transfer");
    end
  end
`endif

endmodule
