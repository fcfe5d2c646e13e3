// Unit descriptor table, written by the packers and read by the record builder.
module gcr_descriptor_table
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [STREAMS-1:0]      write,
  input  logic [STREAMS-1:0][5:0] windex,
  input  logic [63:0]             wdata,

  input  logic                    read,
  input  logic [5:0]              rindex,
  output logic                    read_taken,
  output logic                    rvalid,
  output logic [63:0]             rdata
);

  // WRITE SELECT
  logic        write_any;
  logic [5:0]  windex_any;

  always_comb begin
    windex_any = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      windex_any = windex_any | (windex[stream] & {6{write[stream]}});
    end
  end

  assign write_any = |write;
  assign read_taken = read & ~write_any;

  // COMMAND REGISTER
  logic        command_enable;
  logic        command_write;
  logic [5:0]  command_addr;
  logic [63:0] command_data;
  logic        rvalid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      command_enable <= write_any | read;
      command_write <= write_any;
      rvalid_q <= command_enable & ~command_write;
    end
  end

  always_ff @(posedge clk) begin
    command_addr <= write_any ? windex_any : rindex;
  end

  // The macro takes command_data only on the edge after a write has loaded
  // it, so a scan step may reload it freely.
  logic command_data_enable;
  logic command_data_clk;

  assign command_data_enable = write_any;

  gcr_clock_gate u_command_data_gate (
    .clk         (clk),
    .enable      (command_data_enable),
    .test_enable (scan_en),
    .gated_clk   (command_data_clk)
  );

  always_ff @(posedge command_data_clk) begin
    command_data <= wdata;
  end

  // SRAM
  // rdata is the macro output itself, so the record queue registers it
  // straight at its input.
  gcr_sram_64x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (command_enable),
    .write   (command_write),
    .addr    (command_addr),
    .wdata   (command_data),
    .rdata   (rdata)
  );

  assign rvalid = rvalid_q;

endmodule
