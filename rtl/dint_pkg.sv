// Shared sizes and codes of the deinterleaver channel.
package dint_pkg;

  // SOFT BITS AND BEATS
  localparam int SOFT_WIDTH = 6;
  localparam int BEAT_SOFT_BITS = 14;
  localparam int BEAT_WIDTH = SOFT_WIDTH * BEAT_SOFT_BITS;

  // CODEWORD LAYOUT
  localparam int INFO_BITS = 14400;
  localparam int PARITY_BITS = 1800;
  localparam int INFO_GROUPS = 40;
  localparam int GROUPS = 45;
  localparam int LANES = 72;
  localparam int CHUNK_BITS = 5;
  localparam int CHUNK_WIDTH = CHUNK_BITS * SOFT_WIDTH;
  localparam int WORD_WIDTH = LANES * SOFT_WIDTH;
  localparam int LAST_GROUP = GROUPS - 1;

  // GEARBOX AND STAGING
  localparam int BUFFERS = 3;
  localparam int CHUNKS = 7;             // four of the held segment, three of the parity segment

  // STORAGE
  localparam int MACROS_PER_BANK = 4;
  localparam int MACRO_WIDTH = 128;
  localparam int ROW_WIDTH = 8;

  // OUTPUT
  localparam int FIFO_ENTRIES = 4;
  localparam int CREDITS = FIFO_ENTRIES + 1;

  // BUFFER ROTATION
  // Bit d of the result is the flag of buffer start + d, in rotation order.
  function automatic logic [BUFFERS-1:0] rotation_order(input logic [BUFFERS-1:0] flags, input logic [1:0] start);
    case (start)
      2'd1: return {flags[0], flags[2], flags[1]};
      2'd2: return {flags[1], flags[0], flags[2]};
      default: return flags;
    endcase
  endfunction

  // Inverse of rotation_order
  function automatic logic [BUFFERS-1:0] buffer_order(input logic [BUFFERS-1:0] steps, input logic [1:0] start);
    case (start)
      2'd1: return {steps[1], steps[0], steps[2]};
      2'd2: return {steps[0], steps[2], steps[1]};
      default: return steps;
    endcase
  endfunction

  // AGE ORDER
  // Pairs of buffers in rotation order from the oldest buffer, as the bits
  // {1 before 2, 0 before 2, 0 before 1}
  function automatic logic [2:0] age_pairs(input logic [1:0] first);
    case (first)
      2'd1: return 3'b100;
      2'd2: return 3'b001;
      default: return 3'b111;
    endcase
  endfunction

  // RESTORE VALUES
  localparam logic [SOFT_WIDTH-1:0] SHORTENED_VALUE = 6'b011111;
  localparam logic [SOFT_WIDTH-1:0] PUNCTURED_VALUE = 6'b000000;

endpackage
