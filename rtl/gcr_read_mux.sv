// Registered AND-OR multiplexer from the capture registers onto the program-data port.
module gcr_read_mux
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4,
  localparam int BUFFERS = STREAMS + 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [BUFFERS-1:0][63:0] capture_data,
  input  logic [BUFFERS-1:0]      select,
  input  logic                    valid,
  input  logic                    pad,
  input  logic                    last,
  input  logic [31:0]             footer,
  output logic                    prog_valid,
  output logic                    prog_last,
  output logic [63:0]             prog_data,
  output logic [31:0]             prog_footer
);

  // SELECTION
  // Pad words still read and capture their SRAM, so the select is dropped
  // for a pad word as well as for an invalid one. The AND-OR tree then holds
  // at zero whenever its output is not used.
  logic [BUFFERS-1:0] select_used;
  logic [63:0]        selected;

  assign select_used = select & {BUFFERS{valid && !pad}};

  always_comb begin
    selected = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      selected = selected | (capture_data[buffer] & {64{select_used[buffer]}});
    end
  end

  // OUTPUT REGISTERS
  // The gate stays open for one cycle after the last valid word so that the
  // registers return to zero, and during reset so that the reset branch runs
  // even when a simulation starts with the reset low.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = valid || prog_valid || !rst_n;

  gcr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_valid <= 1'b0;
      prog_last <= 1'b0;
      prog_data <= '0;
      prog_footer <= '0;
    end else begin
      prog_valid <= valid;
      prog_last <= valid && last;
      if (!valid) begin
        prog_data <= '0;
      end else if (pad) begin
        prog_data <= PAD_WORD;
      end else begin
        prog_data <= selected;
      end
      prog_footer <= (valid && last) ? footer : '0;
    end
  end

endmodule
