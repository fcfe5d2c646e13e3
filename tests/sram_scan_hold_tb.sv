// Checks that every SRAM wrapper keeps its contents through scan shifting.
`timescale 1ns/1ps

module sram_scan_hold_tb;

  localparam int WORDS_512 = 512;
  localparam int WORDS_64 = 64;
  localparam int WORDS_256 = 256;
  localparam int SHIFT_CYCLES = 2000;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_en_to_wrappers;
  bit   bare;
  int   errors = 0;

  // With +bare the wrappers never see scan_en, as a macro without the hold would
  assign scan_en_to_wrappers = bare ? 1'b0 : scan_en;

  always #5 clk = ~clk;

  // PAGE BUFFER SRAM
  logic        page_enable;
  logic        page_write;
  logic [8:0]  page_addr;
  logic [63:0] page_wdata;
  logic [63:0] page_rdata;

  gcr_sram_512x64 u_page (
    .clk     (clk),
    .scan_en (scan_en_to_wrappers),
    .enable  (page_enable),
    .write   (page_write),
    .addr    (page_addr),
    .wdata   (page_wdata),
    .rdata   (page_rdata)
  );

  // DESCRIPTOR SRAM
  logic        table_enable;
  logic        table_write;
  logic [5:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;

  gcr_sram_64x64 u_table (
    .clk     (clk),
    .scan_en (scan_en_to_wrappers),
    .enable  (table_enable),
    .write   (table_write),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  // RECORD SRAM
  logic        record_write;
  logic [7:0]  record_waddr;
  logic [31:0] record_wdata;
  logic        record_read;
  logic [7:0]  record_raddr;
  logic [31:0] record_rdata;

  gcr_sram_2p_256x32 u_record (
    .clk     (clk),
    .scan_en (scan_en_to_wrappers),
    .write   (record_write),
    .waddr   (record_waddr),
    .wdata   (record_wdata),
    .read    (record_read),
    .raddr   (record_raddr),
    .rdata   (record_rdata)
  );

  function automatic logic [63:0] pattern(input int index, input int memory);
    return {32'(index * 32'h9e37_79b9 + memory), 32'(~index ^ (memory << 24))};
  endfunction

  function automatic logic [31:0] record_pattern(input int index);
    logic [63:0] word;
    word = pattern(index, 3);
    return word[31:0];
  endfunction

  task automatic idle_inputs();
    page_enable = 1'b0;
    page_write = 1'b0;
    table_enable = 1'b0;
    table_write = 1'b0;
    record_write = 1'b0;
    record_read = 1'b0;
  endtask

  initial begin
    bare = $test$plusargs("bare");
    idle_inputs();
    page_addr = '0;
    page_wdata = '0;
    table_addr = '0;
    table_wdata = '0;
    record_waddr = '0;
    record_wdata = '0;
    record_raddr = '0;
    repeat (2) @(negedge clk);

    // FILL
    for (int i = 0; i < WORDS_512; i++) begin
      page_enable = 1'b1;
      page_write = 1'b1;
      page_addr = 9'(i);
      page_wdata = pattern(i, 1);
      table_enable = i < WORDS_64;
      table_write = i < WORDS_64;
      table_addr = 6'(i);
      table_wdata = pattern(i, 2);
      record_write = i < WORDS_256;
      record_waddr = 8'(i);
      record_wdata = record_pattern(i);
      @(negedge clk);
    end
    idle_inputs();
    @(negedge clk);

    // SHIFT
    // Every command input toggles at random while scan_en is high.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      page_enable = $urandom;
      page_write = $urandom;
      page_addr = $urandom;
      page_wdata = {$urandom, $urandom};
      table_enable = $urandom;
      table_write = $urandom;
      table_addr = $urandom;
      table_wdata = {$urandom, $urandom};
      record_write = $urandom;
      record_waddr = $urandom;
      record_wdata = $urandom;
      record_read = $urandom;
      record_raddr = $urandom;
      @(negedge clk);
    end
    idle_inputs();
    scan_en = 1'b0;
    @(negedge clk);

    // READ BACK
    for (int i = 0; i < WORDS_512; i++) begin
      page_enable = 1'b1;
      page_write = 1'b0;
      page_addr = 9'(i);
      table_enable = i < WORDS_64;
      table_write = 1'b0;
      table_addr = 6'(i);
      record_read = i < WORDS_256;
      record_raddr = 8'(i);
      @(negedge clk);
      if (page_rdata !== pattern(i, 1)) begin
        errors++;
      end
      if (i < WORDS_64 && table_rdata !== pattern(i, 2)) begin
        errors++;
      end
      if (i < WORDS_256 && record_rdata !== record_pattern(i)) begin
        errors++;
      end
    end
    idle_inputs();

    if (errors == 0) begin
      $display("SCAN HOLD PASS: 832 words intact after %0d shift cycles", SHIFT_CYCLES);
    end else begin
      $display("SCAN HOLD FAIL: %0d words changed by %0d shift cycles", errors, SHIFT_CYCLES);
    end
    $finish;
  end

endmodule
