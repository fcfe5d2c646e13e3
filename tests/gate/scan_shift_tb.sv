// Shifts a pseudo-random pattern through every scan chain of gcr_top.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_SHIFTS = 16384;
  localparam realtime CLK_HALF = 4.255;
  localparam realtime HCLK_HALF = 5.0;
  localparam realtime HCLK_OFFSET = 1.7;
  localparam int RESET_CYCLES = 8;

  // CHAIN REPORT
  int      length [CHAINS];
  bit      on_hclk [CHAINS];
  bit      ends_match [CHAINS];
  int      shifts [CHAINS];
  string   clock_name;
  int      length_value;
  int      ends_flag;
  bit      usable = 1'b1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length_value) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name) ||
          !$value$plusargs($sformatf("ends%0d=%%d", chain), ends_flag)) begin
        $display("chain %0d: no length, clock or end check given", chain);
        usable = 1'b0;
      end else if (length_value < 1 || length_value + CHECKED_BITS > MAX_SHIFTS) begin
        $display("chain %0d: length %0d outside 1 to %0d", chain, length_value, MAX_SHIFTS - CHECKED_BITS);
        usable = 1'b0;
      end
      length[chain] = length_value;
      on_hclk[chain] = clock_name == "hclk";
      ends_match[chain] = ends_flag != 0;
      shifts[chain] = length[chain] + CHECKED_BITS;
    end
  end

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // DESIGN
  logic       rst_n = 1'b0;
  logic       hresetn = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  wire         ingress_ready;
  wire         prog_valid;
  wire         prog_last;
  wire [63:0]  prog_data;
  wire [31:0]  prog_footer;
  wire         slot_req_valid;
  wire [31:0]  slot_req_addr;
  wire         rec_valid;
  wire [63:0]  rec_data;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;

  gcr_top dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .ingress_valid  (1'b0),
    .ingress_last   (1'b0),
    .ingress_data   (64'd0),
    .ingress_ready  (ingress_ready),
    .prog_valid     (prog_valid),
    .prog_last      (prog_last),
    .prog_data      (prog_data),
    .prog_footer    (prog_footer),
    .slot_req_valid (slot_req_valid),
    .slot_req_addr  (slot_req_addr),
    .slot_gnt_valid (1'b0),
    .slot_gnt_die   (4'd0),
    .die_busy       (16'd0),
    .die_done_valid (1'b0),
    .die_done_id    (4'd0),
    .die_done_fail  (1'b0),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (1'b1),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (10'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT
  // Each chain is driven and sampled on the falling edge of its own clock, so
  // the bit sampled at shift k went in at shift k - length.
  logic       sent [CHAINS][MAX_SHIFTS];
  logic       seen [CHAINS][MAX_SHIFTS];
  int         shift [CHAINS];
  logic [31:0] state [CHAINS];
  bit         shifting = 1'b0;
  int         finished = 0;

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic shift_chain(input int chain);
    if (shift[chain] < shifts[chain]) begin
      seen[chain][shift[chain]] = scan_out[chain];
      state[chain] = next_state(state[chain]);
      sent[chain][shift[chain]] = state[chain][0];
      scan_in[chain] = state[chain][0];
      shift[chain]++;
      if (shift[chain] == shifts[chain]) finished++;
    end
  endtask

  always @(negedge clk) begin
    if (shifting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!on_hclk[chain]) shift_chain(chain);
      end
    end
  end

  always @(negedge hclk) begin
    if (shifting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_hclk[chain]) shift_chain(chain);
      end
    end
  end

  // RESULTS
  // A failing chain is compared at every other length that leaves at least
  // half the checked bits, to show how long the chain really is.
  // Array words are copied to locals first, because Icarus misreads them in
  // $isunknown and case equality when the index is an automatic variable.
  function automatic int mismatches(input int chain, input int delay);
    int   count;
    logic output_bit;
    logic input_bit;
    count = 0;
    for (int index = delay; index < shifts[chain]; index++) begin
      output_bit = seen[chain][index];
      input_bit = sent[chain][index - delay];
      if (output_bit !== input_bit) count++;
    end
    return count;
  endfunction

  function automatic int unknowns(input int chain);
    int   count;
    logic output_bit;
    count = 0;
    for (int index = length[chain]; index < shifts[chain]; index++) begin
      output_bit = seen[chain][index];
      if ($isunknown(output_bit)) count++;
    end
    return count;
  endfunction

  function automatic int measured_length(input int chain);
    for (int delay = 0; delay <= shifts[chain] - CHECKED_BITS / 2; delay++) begin
      if (mismatches(chain, delay) == 0) return delay;
    end
    return -1;
  endfunction

  function automatic bit report_chain(input int chain);
    int    compared;
    int    wrong;
    int    unknown;
    int    measured;
    string clock;

    clock = on_hclk[chain] ? "hclk" : "clk";
    compared = shifts[chain] - length[chain];
    wrong = mismatches(chain, length[chain]);
    unknown = unknowns(chain);

    if (wrong == 0 && ends_match[chain]) begin
      $display("chain %0d  %-4s  length %4d  %0d bits match  PASS", chain, clock, length[chain], compared);
      return 1'b1;
    end
    if (wrong == 0) begin
      $display("chain %0d  %-4s  length %4d  %0d bits match, ends differ from the report  FAIL",
               chain, clock, length[chain], compared);
      return 1'b0;
    end
    measured = measured_length(chain);
    if (measured >= 0) begin
      $display("chain %0d  %-4s  length %4d  %0d of %0d bits differ, %0d unknown, output matches length %0d  FAIL",
               chain, clock, length[chain], wrong, compared, unknown, measured);
    end else begin
      $display("chain %0d  %-4s  length %4d  %0d of %0d bits differ, %0d unknown, no length matches  FAIL",
               chain, clock, length[chain], wrong, compared, unknown);
    end
    return 1'b0;
  endfunction

  // SEQUENCE
  int passed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain + 1);
    end

    // Resets are asserted with both clocks running, then released.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    repeat (2) @(posedge hclk);

    if (!usable) begin
      $display("SCAN SHIFT FAIL");
      $finish(0);
    end

    @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(posedge clk);
    repeat (2) @(posedge hclk);
    shifting = 1'b1;

    wait (finished == CHAINS);
    shifting = 1'b0;

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed += report_chain(chain);
    end
    $display("%0d of %0d chains pass", passed, CHAINS);
    if (passed == CHAINS) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish(0);
  end

endmodule
