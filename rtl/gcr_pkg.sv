// Widths, register map and CRC step shared by the Trailhead-GCR units.
package gcr_pkg;

  // SIZES
  localparam int WORD_BITS = 64;
  localparam int PAGE_WORDS = 512;
  localparam int UNIT_WORDS = 66;
  localparam int DIES = 16;
  localparam int GROUPS = 32;
  localparam int GROUP_RECORDS = 8;
  localparam int MAX_STREAMS = 5;
  localparam int BUFFER_BITS = 3;
  localparam int STREAM_BITS = 3;
  localparam int SEQ_BITS = 8;
  localparam int FILL_BITS = 10;                    // 0 to 512 words
  localparam int OFFSET_BITS = 7;                   // tail of a split unit, 0 to 65
  localparam int COUNT_BITS = 4;                    // unit starts in a page, 0 to 8
  localparam int SUPERBLOCK_BITS = 11;              // page position in a superblock

  // PAGE SLOTS
  // Slot s lies in SRAM pair s / 2, with its even words in the first SRAM of
  // the pair and its odd words in the second, at row {s mod 2, word[8:1]}.
  // The pairs follow the floorplan: PB0 with PB1, PB3 with PB4, PB2 with PB5.
  localparam int PAGE_SLOTS = 6;

  function automatic int slot_sram(input int slot, input int odd);
    case (slot / 2)
      0: return odd != 0 ? 1 : 0;
      1: return odd != 0 ? 4 : 3;
      default: return odd != 0 ? 5 : 2;
    endcase
  endfunction

  localparam logic [63:0] PAD_WORD = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;

  // REGISTER MAP (word index, byte address / 4)
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h03;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] REG_SEQ_NOW = 8'h05;
  localparam logic [7:0] REG_PAGES_PER_BLOCK = 8'h06;
  localparam logic [7:0] REG_PROGRAM_FAIL_ADDR = 8'h07;
  localparam logic [7:0] REG_UNITS_IN = 8'h08;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h09;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h0A;
  localparam logic [7:0] REG_PAGES_SENT = 8'h0B;
  localparam logic [7:0] REG_RECORDS_OUT = 8'h0C;
  localparam logic [7:0] REG_STRAY_EVENTS = 8'h0D;
  localparam logic [7:0] REG_PROGRAM_FAILS = 8'h0E;
  localparam logic [7:0] REG_THRESHOLD_BASE = 8'h10;   // 0x040, one word each
  localparam logic [7:0] REG_BLOCK_BASE = 8'h20;       // 0x080, OPEN_BLOCK then NEXT_BLOCK per stream

  localparam logic [31:0] ID_VALUE = 32'h4743_5200;

  // IRQ_STATUS BITS
  localparam int IRQ_PROGRAM_FAIL = 0;
  localparam int IRQ_BLOCK_NEEDED = 1;
  localparam int IRQ_CRC_ERROR = 2;
  localparam int IRQ_FRAME_ERROR = 3;
  localparam int IRQ_STRAY = 4;
  localparam int IRQ_FLUSH_DONE = 5;
  localparam int IRQ_BITS = 6;

  // CRC-32 STEP MATRIX
  // Row i selects the bits of {data, crc} whose XOR is bit i of the next CRC.
  // Written as a matrix so that synthesis builds a balanced XOR tree and not
  // the 64-deep chain of the bit-serial form.
  function automatic logic [31:0][95:0] crc32_matrix64();
    logic [31:0][95:0] state;
    logic [95:0] feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = 96'd1 << bit_index;
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      feedback = state[0] ^ (96'd1 << (32 + bit_index));
      for (int row = 0; row < 31; row++) begin
        state[row] = state[row + 1] ^ (CRC_POLY_REFLECTED[row] ? feedback : 96'd0);
      end
      state[31] = CRC_POLY_REFLECTED[31] ? feedback : 96'd0;
    end
    return state;
  endfunction

  localparam logic [31:0][95:0] CRC_MATRIX64 = crc32_matrix64();

  // One 64-bit step of the reflected CRC-32, bytes least significant first
  function automatic logic [31:0] crc32_step64(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    for (int row = 0; row < 32; row++) begin
      value[row] = ^(CRC_MATRIX64[row] & {data, crc});
    end
    return value;
  endfunction

endpackage
