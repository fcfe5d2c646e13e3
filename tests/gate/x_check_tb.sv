// Checks that no control output of gcr_top is unknown after reset.
`timescale 1ns/1ps

module x_check_tb;

  localparam realtime CLK_HALF = 4.255;
  localparam realtime HCLK_HALF = 5.0;
  localparam realtime HCLK_OFFSET = 1.7;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int REPORTED_ERRORS = 5;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // IDLE INPUTS
  logic        ingress_valid = 1'b0;
  logic        ingress_last = 1'b0;
  logic [63:0] ingress_data = '0;
  logic        slot_gnt_valid = 1'b0;
  logic [3:0]  slot_gnt_die = '0;
  logic [15:0] die_busy = '0;
  logic        die_done_valid = 1'b0;
  logic [3:0]  die_done_id = '0;
  logic        die_done_fail = 1'b0;
  logic        rec_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [9:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  // OUTPUTS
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
  wire [8:0]   scan_out;

  gcr_top dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .ingress_valid  (ingress_valid),
    .ingress_last   (ingress_last),
    .ingress_data   (ingress_data),
    .ingress_ready  (ingress_ready),
    .prog_valid     (prog_valid),
    .prog_last      (prog_last),
    .prog_data      (prog_data),
    .prog_footer    (prog_footer),
    .slot_req_valid (slot_req_valid),
    .slot_req_addr  (slot_req_addr),
    .slot_gnt_valid (slot_gnt_valid),
    .slot_gnt_die   (slot_gnt_die),
    .die_busy       (die_busy),
    .die_done_valid (die_done_valid),
    .die_done_id    (die_done_id),
    .die_done_fail  (die_done_fail),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // JUDGED OUTPUTS
  localparam int CONTROLS = 8;
  localparam int CORE_CONTROLS = 5;                // the first five are on clk

  string names [CONTROLS] = '{"ingress_ready", "prog_valid", "prog_last", "slot_req_valid",
                              "rec_valid", "ahb_hreadyout", "ahb_hresp", "irq"};
  int    checked [CONTROLS];
  int    unknown [CONTROLS];

  wire [CONTROLS-1:0] controls = {irq, ahb_hresp, ahb_hreadyout, rec_valid, slot_req_valid,
                                  prog_last, prog_valid, ingress_ready};

  task automatic judge(input int index);
    logic value;
    value = controls[index];
    checked[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= REPORTED_ERRORS) begin
        $display("%0.2f ns  %s is %b", $realtime, names[index], value);
      end
    end
  endtask

  // Outputs are sampled on the falling edge of their own clock.
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;

  always @(negedge clk) begin
    if (core_released) begin
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        judge(index);
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_released) begin
      for (int index = CORE_CONTROLS; index < CONTROLS; index++) begin
        judge(index);
      end
    end
  end

  // DATA BUSES
  // Counted for the log only, because their value is free while the
  // qualifying control output is low.
  localparam int BUSES = 6;

  string bus_names [BUSES] = '{"prog_data", "prog_footer", "slot_req_addr", "rec_data",
                               "ahb_hrdata", "scan_out"};
  int    bus_unknown [BUSES];
  int    bus_checked [BUSES];

  always @(negedge clk) begin
    if (core_released) begin
      bus_checked[0]++;
      bus_checked[1]++;
      bus_checked[2]++;
      bus_checked[3]++;
      bus_checked[5]++;
      bus_unknown[0] += $isunknown(prog_data);
      bus_unknown[1] += $isunknown(prog_footer);
      bus_unknown[2] += $isunknown(slot_req_addr);
      bus_unknown[3] += $isunknown(rec_data);
      bus_unknown[5] += $isunknown(scan_out);
    end
  end

  always @(negedge hclk) begin
    if (fabric_released) begin
      bus_checked[4]++;
      bus_unknown[4] += $isunknown(ahb_hrdata);
    end
  end

  // SEQUENCE
  int failures;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);

    // Both resets leave on a falling edge, clear of the rising edges.
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_released = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    failures = 0;
    $display("output            clock  cycles  unknown");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%-17s %-6s %6d  %7d", names[index], index < CORE_CONTROLS ? "clk" : "hclk",
               checked[index], unknown[index]);
      if (unknown[index] != 0 || checked[index] == 0) begin
        failures++;
      end
    end
    for (int index = 0; index < BUSES; index++) begin
      $display("%-17s %-6s %6d  %7d  (not judged)", bus_names[index], index == 4 ? "hclk" : "clk",
               bus_checked[index], bus_unknown[index]);
    end

    if (failures == 0) begin
      $display("X CHECK PASS");
    end else begin
      $display("%0d control outputs unknown after reset", failures);
      $display("X CHECK FAIL");
    end
    $finish(0);
  end

endmodule
