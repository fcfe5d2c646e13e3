// VCD probe for the register-bank activity run.
`timescale 1ns/1ps

module bank_trace;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path)) path = "bank_trace.vcd";
    $dumpfile(path);
    $dumpvars;
  end

endmodule

bind gcr_top bank_trace u_bank_trace ();
