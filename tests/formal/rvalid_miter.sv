// Descriptor table against its copy without rvalid_q's reset, behind the core reset synchronizer.
module rvalid_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [3:0]      write,
  input  logic [3:0][5:0] windex,
  input  logic [63:0]     wdata,
  input  logic            read,
  input  logic [5:0]      rindex,
  input  logic [63:0]     macro_rdata   // read by both macro stubs
);

  // CORE RESET
  logic core_rst_n;

  gcr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

`ifndef TEST_MODE_FREE
  always_comb assume (!test_mode);
`endif

  // TABLES
  logic        real_read_taken;
  logic        real_rvalid;
  logic [63:0] real_rdata;
  logic        lost_read_taken;
  logic        lost_rvalid;
  logic [63:0] lost_rdata;

  gcr_descriptor_table #(
    .STREAMS (4)
  ) u_real (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (write),
    .windex     (windex),
    .wdata      (wdata),
    .read       (read),
    .rindex     (rindex),
    .read_taken (real_read_taken),
    .rvalid     (real_rvalid),
    .rdata      (real_rdata)
  );

  gcr_descriptor_table_lost_reset #(
    .STREAMS (4)
  ) u_lost (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (write),
    .windex     (windex),
    .wdata      (wdata),
    .read       (read),
    .rindex     (rindex),
    .read_taken (lost_read_taken),
    .rvalid     (lost_rvalid),
    .rdata      (lost_rdata)
  );

  // FIRST RESET EDGE
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  // OUTPUTS
  // rvalid is compared only while core_rst_n is high. A later reset clears the
  // real rvalid_q at once but the copy's only at the next clk edge, and its one
  // reader, the record queue's lba_valid, is held in reset meanwhile.
  always_comb begin
    read_taken_equal: assert (real_read_taken == lost_read_taken);
    rdata_equal: assert (real_rdata == lost_rdata);
    if (reset_seen && core_rst_n) begin
      rvalid_equal: assert (real_rvalid == lost_rvalid);
    end
  end

  // MACRO REQUESTS
  always_comb begin
    if (reset_seen) begin
      enable_equal: assert (u_real.u_sram.u_macro.A_MEN == u_lost.u_sram.u_macro.A_MEN);
      if (u_real.u_sram.u_macro.A_MEN) begin
        write_equal: assert (u_real.u_sram.u_macro.A_WEN == u_lost.u_sram.u_macro.A_WEN);
        read_equal: assert (u_real.u_sram.u_macro.A_REN == u_lost.u_sram.u_macro.A_REN);
        addr_equal: assert (u_real.u_sram.u_macro.A_ADDR == u_lost.u_sram.u_macro.A_ADDR);
        mask_equal: assert (u_real.u_sram.u_macro.A_BM == u_lost.u_sram.u_macro.A_BM);
      end
      if (u_real.u_sram.u_macro.A_MEN && u_real.u_sram.u_macro.A_WEN) begin
        data_equal: assert (u_real.u_sram.u_macro.A_DIN == u_lost.u_sram.u_macro.A_DIN);
      end
    end
  end

  // COMMAND REGISTERS
  // Equal command registers make the claims above inductive. command_data has
  // no reset and is compared only while a write is waiting for the macro.
  always_comb begin
    if (reset_seen) begin
      command_enable_equal: assert (u_real.command_enable == u_lost.command_enable);
      command_write_equal: assert (u_real.command_write == u_lost.command_write);
      command_addr_equal: assert (u_real.command_addr == u_lost.command_addr);
      if (u_real.command_enable && u_real.command_write) begin
        command_data_equal: assert (u_real.command_data == u_lost.command_data);
      end
    end
  end

endmodule
