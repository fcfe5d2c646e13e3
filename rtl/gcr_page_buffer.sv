// Page buffer with its command register and read capture register.
module gcr_page_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [8:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [8:0]  raddr,

  input  logic        capture_enable,
  output logic [63:0] capture_data
);

  // COMMAND REGISTER
  // The read takes the SRAM. A write that meets it waits one cycle, with its
  // data already in command_data, and goes in while the read is at the other
  // SRAM of the pair.
  logic        command_enable;
  logic        command_write;
  logic [8:0]  command_addr;
  logic [63:0] command_data;
  logic        waiting;
  logic [8:0]  waiting_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      waiting <= 1'b0;
    end else begin
      command_enable <= write | waiting | read;
      command_write <= (write | waiting) & ~read;
      waiting <= (write | waiting) & read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      command_addr <= raddr;
    end else if (waiting) begin
      command_addr <= waiting_addr;
    end else begin
      command_addr <= waddr;
    end
  end

  // WRITE DATA
  // The write stays as the load condition. A scan step that blocks the read
  // ahead of a waiting write must not replace the waiting data.
  logic command_data_enable;
  logic command_data_clk;

  assign command_data_enable = write;

  gcr_clock_gate u_command_data_gate (
    .clk         (clk),
    .enable      (command_data_enable),
    .test_enable (scan_en),
    .gated_clk   (command_data_clk)
  );

  always_ff @(posedge command_data_clk) begin
    if (write) begin
      command_data <= wdata;
      waiting_addr <= waddr;
    end
  end

  // SRAM
  logic [63:0] read_data;

  gcr_sram_512x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (command_enable),
    .write   (command_write),
    .addr    (command_addr),
    .wdata   (command_data),
    .rdata   (read_data)
  );

  // CAPTURE REGISTER
  // Every DOUT bit goes straight into this register, because the macro's
  // clock-to-output leaves no room for logic in front of it.
  logic        capture_clk;
  logic [63:0] capture_q;

  gcr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= read_data;
  end

  assign capture_data = capture_q;

`ifdef VERILATOR
  // SIMULATION CHECKS
  always @(posedge clk) begin
    assert (!(waiting && write)) else $error("a second write arrives while one waits");
    assert (!(waiting && read)) else $error("reads of one SRAM in two cycles running");
  end
`endif

endmodule
