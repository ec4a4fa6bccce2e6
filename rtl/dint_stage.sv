// Three staging buffers of 72 lanes, each holding one circulant group.
module dint_stage
  import dint_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   lane_reset,        // copy of reset for the lane gates
  input  logic                   scan_en,

  // GEARBOX EVENTS
  input  logic [BUFFERS-1:0]     claim,
  input  logic [BUFFERS-1:0]     close,
  input  logic [5:0]             claim_group [BUFFERS],
  input  logic                   claim_slot,
  input  logic                   discard_now,       // decided this cycle
  input  logic                   discard_now_slot,
  input  logic                   discard,           // registered
  input  logic                   discard_slot,

  // CHUNK REGISTER
  input  logic [CHUNKS-1:0]      route [BUFFERS][CHUNK_BITS],
  input  logic [LANES-1:0]       lane_write [BUFFERS],
  input  logic [CHUNK_WIDTH-1:0] chunk_data [CHUNKS],

  // BUFFER STATUS
  output logic [BUFFERS-1:0]     busy,
  output logic [BUFFERS-1:0]     closed,
  output logic [BUFFERS-1:0]     closed_slice [MACROS_PER_BANK],   // copies for each macro slice
  output logic [BUFFERS-1:0]     parity_slice [MACROS_PER_BANK],   // bit 0 of each buffer's group
  output logic [5:0]             buffer_group [BUFFERS],
  output logic                   buffer_slot [BUFFERS],

  // BANK WRITERS
  input  logic [BUFFERS-1:0]     release_buffer,
  input  logic [BUFFERS-1:0]     writing,           // buffers whose writes have begun
  input  logic [BUFFERS-1:0][CHUNK_BITS-1:0] writer_select [2][MACROS_PER_BANK],   // one copy for each macro slice
  output logic [WORD_WIDTH-1:0]  first_word [BUFFERS],
  output logic [WORD_WIDTH-1:0]  stored_word [2]
);

  // BUFFER STATUS
  // A discard frees the codeword's buffers at once when the clock runs, so a
  // header that ends the codeword finds them free for its first beat. The
  // registered copy covers a discard decided while the root gate was closed.
  logic [BUFFERS-1:0] dropped;
  logic [BUFFERS-1:0] closed_next;

  for (genvar x = 0; x < BUFFERS; x++) begin : gen_status
    assign dropped[x] = (discard_now & (buffer_slot[x] == discard_now_slot))
                      | (discard & (buffer_slot[x] == discard_slot));
    assign closed_next[x] = close[x] | (closed[x] & !release_buffer[x] & !dropped[x]);

    always_ff @(posedge clock) begin
      if (reset) begin
        busy[x] <= 1'b0;
        closed[x] <= 1'b0;
      end else begin
        if (release_buffer[x] | dropped[x]) begin
          busy[x] <= 1'b0;
        end
        if (claim[x]) begin
          busy[x] <= 1'b1;
        end
        closed[x] <= closed_next[x];
      end
    end

    always_ff @(posedge clock) begin
      if (claim[x]) begin
        buffer_group[x] <= claim_group[x];
        buffer_slot[x] <= claim_slot;
      end
    end
  end

  // The bank writers choose the first word from copies of the closed flags
  // and the group parities, one for each macro slice, loaded alike.
  for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : gen_slice
    always_ff @(posedge clock) begin
      if (reset) begin
        closed_slice[m] <= '0;
      end else begin
        closed_slice[m] <= closed_next;
      end
    end

    for (genvar x = 0; x < BUFFERS; x++) begin : gen_buffer
      always_ff @(posedge clock) begin
        if (claim[x]) begin
          parity_slice[m][x] <= claim_group[x][0];
        end
      end
    end
  end

  // CHUNK ROUTING
  // Lane j of a buffer takes only chunks whose lane has residue j mod 5, so each
  // lane sees a single source and needs no select of its own.
  logic [CHUNK_WIDTH-1:0] route_data [BUFFERS][CHUNK_BITS];

  always_comb begin
    for (int x = 0; x < BUFFERS; x++) begin
      for (int r = 0; r < CHUNK_BITS; r++) begin
        route_data[x][r] = '0;
        for (int c = 0; c < CHUNKS; c++) begin
          if (route[x][r][c]) begin
            route_data[x][r] = route_data[x][r] | chunk_data[c];
          end
        end
      end
    end
  end

  // LANES
  logic [CHUNK_WIDTH-1:0] lane [BUFFERS][LANES];

  for (genvar x = 0; x < BUFFERS; x++) begin : gen_buffer
    for (genvar j = 0; j < LANES; j++) begin : gen_lane
      logic lane_clock;

      dint_clock_gate u_lane_gate (
        .clock       (clock),
        .enable      (lane_write[x][j]),
        .reset       (lane_reset),
        .scan_en     (scan_en),
        .gated_clock (lane_clock)
      );

      logic [CHUNK_WIDTH-1:0] value;

      always_ff @(posedge lane_clock) begin
        value <= route_data[x][j%CHUNK_BITS];
      end

      assign lane[x][j] = value;
    end
  end

  // FIRST WORD
  // Word 0 of a group that closes now is taken from the chunks being written,
  // so that its bank write starts one cycle earlier.
  always_comb begin
    for (int x = 0; x < BUFFERS; x++) begin
      for (int j = 0; j < LANES; j++) begin
        if (lane_write[x][j]) begin
          first_word[x][SOFT_WIDTH*j +: SOFT_WIDTH] = route_data[x][j%CHUNK_BITS][SOFT_WIDTH-1:0];
        end else begin
          first_word[x][SOFT_WIDTH*j +: SOFT_WIDTH] = lane[x][j][SOFT_WIDTH-1:0];
        end
      end
    end
  end

  // STORED WORDS
  // Each macro slice of the word takes its select from its own copy.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stored_word[b] = '0;
      for (int i = 0; i < WORD_WIDTH; i++) begin
        for (int x = 0; x < BUFFERS; x++) begin
          for (int k = 0; k < CHUNK_BITS; k++) begin
            if (writer_select[b][i/MACRO_WIDTH][x][k]) begin
              stored_word[b][i] = stored_word[b][i] | lane[x][i/SOFT_WIDTH][SOFT_WIDTH*k + i%SOFT_WIDTH];
            end
          end
        end
      end
    end
  end

  bit reset_seen = 1'b0;                     // assertions only

  // ASSERTIONS
  // The checks start once a reset has been seen, since state from an unknown start means nothing.
  always_ff @(posedge clock) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset & reset_seen) begin
      for (int x = 0; x < BUFFERS; x++) begin
        for (int r = 0; r < CHUNK_BITS; r++) begin
          assert (!((route[x][r] != '0) & writing[x]))
            else $error("chunk written into a buffer under bank write");
        end
        assert (!(claim[x] & busy[x] & closed[x]))
          else $error("staging buffer claimed before its group was written");
        for (int r = 0; r < CHUNK_BITS; r++) begin
          assert ($countones(route[x][r]) <= 1)
            else $error("two chunks routed to one lane residue");
        end
      end
    end
  end

endmodule
