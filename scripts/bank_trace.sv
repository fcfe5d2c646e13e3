// Gating cell model and VCD probe for the register-bank activity run.
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable_latched;

  always_latch if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module bank_trace;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path)) path = "bank_trace.vcd";
    $dumpfile(path);
    $dumpvars;
  end

endmodule

bind gcr_top bank_trace u_bank_trace ();
