// Page buffer write path with one repeater per leg of the outline.
module gcr_write_path
  import gcr_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [STREAMS-1:0]                  write_valid,
  input  logic [STREAMS-1:0][BUFFER_BITS-1:0] write_buffer,
  input  logic [STREAMS-1:0][8:0]             write_addr,
  input  logic [STREAMS-1:0][63:0]            write_data,

  output logic [STREAMS+1:0]                  buffer_write,
  output logic [8:0]                          waddr_west,
  output logic [63:0]                         wdata_west,
  output logic [8:0]                          waddr_east,
  output logic [63:0]                         wdata_east
);

  localparam int BUFFERS = STREAMS + 2;

  // Buffers 0, 1, 2 and 6 stand in the west column, 3 to 5 in the east.
  localparam logic [6:0] WEST_BUFFERS = 7'b100_0111;

  // WEST END
  // At most one packer writes in a cycle, so an AND-OR of the valid writes
  // selects it. The slot and word then give the SRAM and its row.
  logic [BUFFERS-1:0]      select;
  logic [BUFFER_BITS-1:0]  slot_any;
  logic [8:0]              addr_any;
  logic [63:0]             data_any;
  logic [BUFFERS-1:0]      enable_q;
  logic [8:0]              addr_q;
  logic [63:0]             data_q;

  always_comb begin
    slot_any = '0;
    addr_any = '0;
    data_any = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      slot_any = slot_any | (write_buffer[stream] & {BUFFER_BITS{write_valid[stream]}});
      addr_any = addr_any | (write_addr[stream] & {9{write_valid[stream]}});
      data_any = data_any | (write_data[stream] & {64{write_valid[stream]}});
    end
  end

  always_comb begin
    select = '0;
    for (int slot = 0; slot < BUFFERS; slot++) begin
      for (int odd = 0; odd < 2; odd++) begin
        if (|write_valid && slot_any == BUFFER_BITS'(slot) && addr_any[0] == 1'(odd)) begin
          select[slot_sram(slot, odd)] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= select;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= {slot_any[0], addr_any[8:1]};
    data_q <= data_any;
  end

  // LEG REPEATERS
  logic [BUFFERS-1:0]  west_enable_q;
  logic [BUFFERS-1:0]  east_enable_q;
  logic [8:0]          west_addr_q;
  logic [63:0]         west_data_q;
  logic [8:0]          east_addr_q;
  logic [63:0]         east_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_enable_q <= '0;
      east_enable_q <= '0;
    end else begin
      west_enable_q <= enable_q & WEST_BUFFERS[BUFFERS-1:0];
      east_enable_q <= enable_q & ~WEST_BUFFERS[BUFFERS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    west_addr_q <= addr_q;
    west_data_q <= data_q;
    east_addr_q <= addr_q;
    east_data_q <= data_q;
  end

  assign buffer_write = west_enable_q | east_enable_q;
  assign waddr_west = west_addr_q;
  assign wdata_west = west_data_q;
  assign waddr_east = east_addr_q;
  assign wdata_east = east_data_q;

endmodule
