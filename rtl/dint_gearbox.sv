// Packs the soft bits of each beat into chunks of five codeword positions.
module dint_gearbox
  import dint_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,

  // BEAT
  input  logic                   advance,
  input  logic [BEAT_WIDTH-1:0]  beat_soft,
  input  logic [3:0]             beat_count,
  input  logic [3:0]             info_left_low,     // info bits left, equals info_count on the last info beat
  input  logic [15:0]            info_left_select,
  input  logic                   in_info,
  input  logic                   info_near_end,
  input  logic                   info_end,
  input  logic                   codeword_end,
  input  logic                   start,
  input  logic                   start_info_empty,
  input  logic [1:0]             start_info_chunks,
  input  logic [2:0]             start_info_tail,
  input  logic                   open_slot,
  input  logic                   discard,

  // STAGING BUFFERS
  input  logic [BUFFERS-1:0]     busy,
  output logic                   room,
  output logic [BUFFERS-1:0]     claim,
  output logic [BUFFERS-1:0]     close,
  output logic [5:0]             claim_group [BUFFERS],
  output logic [1:0]             oldest,            // first buffer in age order
  output logic [2:0]             age_slice [MACROS_PER_BANK],   // age_pairs of the oldest buffer, one copy for each macro slice

  // CHUNK REGISTER
  output logic [CHUNKS-1:0]      route [BUFFERS][CHUNK_BITS],  // chunk for each buffer and lane residue
  output logic [LANES-1:0]       lane_write [BUFFERS],
  output logic [CHUNK_WIDTH-1:0] chunk_data [CHUNKS],

  // CODEWORD ENDS
  output logic                   end_slot,
  output logic                   info_end_valid,
  output logic [5:0]             info_end_group,
  output logic [3:0]             info_end_quotient,
  output logic [2:0]             info_end_residue,
  output logic [2:0]             info_end_offset,
  output logic                   parity_end_valid,
  output logic [5:0]             parity_end_group,
  output logic [3:0]             parity_end_quotient,
  output logic [2:0]             parity_end_residue,
  output logic [2:0]             parity_end_offset,
  output logic                   staged_valid,

  // WAKE
  output logic                   chunks_pending
);

  // POSITION STATE
  logic [1:0]            buffer;                  // buffer of the open group
  logic [5:0]            group;
  logic [3:0]            lane_quotient;           // lane of the next chunk, divided by five
  logic [2:0]            lane_residue;
  logic [2:0]            held_count;
  logic [SOFT_WIDTH-1:0] held [4];                // last four soft bits of the stream, the newest in 3
  logic                  started;                 // open group has a chunk

  function automatic logic [1:0] buffer_plus(input logic [1:0] base, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, base} + {1'b0, step};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // BEAT SOFT BITS
  logic [SOFT_WIDTH-1:0] beat_bit [BEAT_SOFT_BITS];

  for (genvar i = 0; i < BEAT_SOFT_BITS; i++) begin : gen_soft
    assign beat_bit[i] = beat_soft[SOFT_WIDTH*i +: SOFT_WIDTH];
  end

  // HELD SEGMENT
  // The held bits and the beat form one stream that continues the open group.
  localparam int HELD_POSITIONS = 4 + BEAT_SOFT_BITS;

  logic [SOFT_WIDTH-1:0] joined [HELD_POSITIONS];

  always_comb begin
    for (int x = 0; x < HELD_POSITIONS; x++) begin
      joined[x] = '0;
      for (int h = 0; h <= 4; h++) begin
        if (held_count == 3'(h)) begin
          if (x < h) begin
            joined[x] = held[4-h+x];
          end else if (x - h < BEAT_SOFT_BITS) begin
            joined[x] = beat_bit[x-h];
          end
        end
      end
    end
  end

  // The segment is the whole beat, or the information bits left when the
  // information part ends in this beat. The chunks up to the information end
  // are counted from the header on (left_chunks), and its partial chunk is
  // fixed by S, so only the beat's own sum is formed here.
  logic       segment_end;
  logic       segment_is_left;
  logic [4:0] filled_beat;
  logic [1:0] beat_full;
  logic [2:0] beat_remainder;
  logic [1:0] left_chunks;                         // (held_count + info bits left) / 5, mod 4
  logic [2:0] left_tail;                           // (14400 - S) mod 5
  logic [1:0] left_full;
  logic [2:0] left_remainder;
  logic [1:0] full_chunks;
  logic [2:0] remainder;
  logic [2:0] held_chunks;

  assign segment_end = in_info ? info_end : codeword_end;
  assign segment_is_left = in_info & info_end;
  assign filled_beat = {2'b0, held_count} + {1'b0, beat_count};
  assign left_full = left_chunks;
  assign left_remainder = left_tail;

  always_comb begin
    beat_full = 2'(filled_beat / 5'd5);
    beat_remainder = 3'(filled_beat % 5'd5);
  end

  assign full_chunks = segment_is_left ? left_full : beat_full;
  assign remainder = segment_is_left ? left_remainder : beat_remainder;

  assign held_chunks = {1'b0, full_chunks} + {2'b0, segment_end & (remainder != 3'd0)};

  // HELD SEGMENT LANES
  logic [3:0] step_quotient [4];
  logic [2:0] step_residue [4];
  logic [3:0] step_crossed;                        // bit c: lane plus c passes lane 71
  logic [3:0] held_chunk_valid;
  logic [3:0] held_chunk_close;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] residue_sum;
      logic       carry;
      residue_sum = {1'b0, lane_residue} + 4'(c);
      carry = residue_sum >= 4'd5;
      step_residue[c] = carry ? 3'(residue_sum - 4'd5) : residue_sum[2:0];
      step_quotient[c] = lane_quotient + {3'b0, carry};
      step_crossed[c] = (step_quotient[c] == 4'd14) & (step_residue[c] >= 3'd2);
      held_chunk_valid[c] = advance & (3'(c) < held_chunks);
      held_chunk_close[c] = held_chunk_valid[c]
                          & ((!step_crossed[c] & (step_quotient[c] == 4'd14) & (step_residue[c] == 3'd1))
                             | (segment_end & (3'(c + 1) == held_chunks)));
    end
  end

  logic last_crossed;

  always_comb begin
    last_crossed = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (3'(c + 1) == held_chunks) begin
        last_crossed = step_crossed[c];
      end
    end
  end

  // PARITY SEGMENT
  // Parity bits of the beat that ends the information part start group 40 at lane 0.
  localparam int PARITY_POSITIONS = BEAT_SOFT_BITS - 1;

  logic [SOFT_WIDTH-1:0] parity_soft [PARITY_POSITIONS];
  logic [3:0]            parity_count;
  logic                  parity_segment;
  logic [1:0]            parity_full;
  logic [2:0]            parity_remainder;
  logic [1:0]            parity_chunks;
  logic [2:0]            parity_chunk_valid;
  logic [2:0]            parity_chunk_close;
  logic [1:0]            parity_offset;            // parity buffer, counted from the open buffer

  always_comb begin
    for (int y = 0; y < PARITY_POSITIONS; y++) begin
      parity_soft[y] = '0;
      for (int offset = 1; offset < BEAT_SOFT_BITS; offset++) begin
        if (info_left_select[offset] & (y + offset < BEAT_SOFT_BITS)) begin
          parity_soft[y] = beat_bit[y+offset];
        end
      end
    end
  end

  // Parity bits of the beat, valid when the information part ends in it
  assign parity_count = beat_count - info_left_low;
  assign parity_segment = in_info & info_end & (parity_count != 4'd0);

  always_comb begin
    parity_full = 2'(parity_count / 4'd5);
    parity_remainder = 3'(parity_count % 4'd5);
  end

  assign parity_chunks = parity_full + {1'b0, codeword_end & (parity_remainder != 3'd0)};
  assign parity_offset = last_crossed ? 2'd2 : 2'd1;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      parity_chunk_valid[c] = advance & parity_segment & (2'(c) < parity_chunks);
      parity_chunk_close[c] = parity_chunk_valid[c] & codeword_end & (2'(c + 1) == parity_chunks);
    end
  end

  // BUFFER CLAIMS AND CLOSES
  // Index 0 is the open buffer, 1 and 2 the next ones in rotation.
  logic [2:0] claim_step;
  logic [2:0] close_step;
  logic [5:0] claim_step_group [3];
  logic       any_crossed;

  assign any_crossed = |(held_chunk_valid & step_crossed);

  assign claim_step[0] = |(held_chunk_valid & ~step_crossed);
  assign claim_step[1] = any_crossed | (|parity_chunk_valid & !last_crossed);
  assign claim_step[2] = |parity_chunk_valid & last_crossed;
  assign close_step[0] = |(held_chunk_close & ~step_crossed);
  assign close_step[1] = |(held_chunk_close & step_crossed) | (|parity_chunk_close & !last_crossed);
  assign close_step[2] = |parity_chunk_close & last_crossed;
  assign claim_step_group[0] = group;
  assign claim_step_group[1] = any_crossed ? group + 6'd1 : 6'(INFO_GROUPS);
  assign claim_step_group[2] = 6'(INFO_GROUPS);

  assign claim = buffer_order(claim_step, buffer);
  assign close = buffer_order(close_step, buffer);

  always_comb begin
    for (int x = 0; x < BUFFERS; x++) begin
      claim_group[x] = '0;
      for (int d = 0; d < 3; d++) begin
        if (buffer_plus(buffer, 2'(d)) == 2'(x)) begin
          claim_group[x] = claim_step_group[d];
        end
      end
    end
  end

  // STAGING ROOM
  // A beat may need the next buffer near a group end or the information end,
  // and the one after when both are near.
  logic               near_cross;
  logic               need_next;
  logic               need_after;
  logic [BUFFERS-1:0] busy_step;

  assign busy_step = rotation_order(busy, buffer);

  assign near_cross = (lane_quotient == 4'd14) | ((lane_quotient == 4'd13) & (lane_residue == 3'd4));
  assign need_next = near_cross | info_near_end;
  assign need_after = near_cross & info_near_end;
  assign room = (started | !busy_step[0])
              & (!need_next | !busy_step[1])
              & (!need_after | !busy_step[2]);
  assign oldest = started ? buffer_plus(buffer, 2'd1) : buffer;

  // NEXT POSITION
  // The position only carries on when the beat stays in its segment, so the
  // next position is taken from the whole beat. The information end point
  // comes from the bits that were left, which are known a cycle ahead.
  logic [3:0]            beat_quotient;
  logic [2:0]            beat_residue;
  logic                  beat_crossed;
  logic [5:0]            next_group;
  logic [3:0]            next_quotient;
  logic [2:0]            next_residue;
  logic                  left_crossed;
  logic [5:0]            left_group;
  logic [3:0]            left_quotient;
  logic [2:0]            left_residue;
  logic [SOFT_WIDTH-1:0] held_next [4];

  always_comb begin
    beat_quotient = step_quotient[beat_full];
    beat_residue = step_residue[beat_full];
    beat_crossed = step_crossed[beat_full];
    next_group = beat_crossed ? group + 6'd1 : group;
    next_quotient = beat_crossed ? 4'd0 : beat_quotient;
    next_residue = beat_crossed ? beat_residue - 3'd2 : beat_residue;
    left_crossed = step_crossed[left_full];
    left_group = left_crossed ? group + 6'd1 : group;
    left_quotient = left_crossed ? 4'd0 : step_quotient[left_full];
    left_residue = left_crossed ? step_residue[left_full] - 3'd2 : step_residue[left_full];
  end

  // The held bits are always the tail of the beat, whichever segment it ends
  // in, so they depend on the beat count alone.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      held_next[i] = held[i];
      for (int n = 1; n < 16; n++) begin
        if (beat_count == 4'(n)) begin
          if (n - 4 + i >= 0) begin
            held_next[i] = (n - 4 + i < BEAT_SOFT_BITS) ? beat_bit[n-4+i] : '0;
          end else begin
            held_next[i] = held[n+i];
          end
        end
      end
    end
  end

  // OPEN BUFFER
  logic [1:0] buffer_next;
  logic       started_next;

  always_comb begin
    buffer_next = buffer;
    started_next = started;
    if (start) begin
      started_next = 1'b0;
    end else if (advance) begin
      if (codeword_end) begin
        buffer_next = parity_segment ? buffer_plus(buffer, parity_offset + 2'd1) : buffer_plus(buffer, {1'b0, last_crossed} + 2'd1);
        started_next = 1'b0;
      end else if (segment_end) begin
        buffer_next = buffer_plus(buffer, parity_offset);
        started_next = parity_full != 2'd0;
      end else if (beat_crossed) begin
        buffer_next = buffer_plus(buffer, 2'd1);
        started_next = beat_residue > 3'd2;
      end else begin
        started_next = started | (beat_full != 2'd0);
      end
    end else if (discard) begin
      started_next = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer <= '0;
      started <= 1'b0;
    end else begin
      buffer <= buffer_next;
      started <= started_next;
    end
  end

  // The bank writers take the age order from registered copies, one for
  // each macro slice, loaded alike.
  logic [1:0] oldest_next;

  assign oldest_next = started_next ? buffer_plus(buffer_next, 2'd1) : buffer_next;

  for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : gen_slice
    always_ff @(posedge clock) begin
      if (reset) begin
        age_slice[m] <= age_pairs(2'd0);
      end else begin
        age_slice[m] <= age_pairs(oldest_next);
      end
    end
  end

  // INFORMATION END
  // The full chunks up to the information end drop by the full chunks of
  // each beat. Only the value on the last information beat is used.
  always_ff @(posedge clock) begin
    if (start) begin
      left_chunks <= start_info_chunks;
      left_tail <= start_info_tail;
    end else if (advance) begin
      left_chunks <= left_chunks - beat_full;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      group <= start_info_empty ? 6'(INFO_GROUPS) : 6'd0;
      lane_quotient <= '0;
      lane_residue <= '0;
      held_count <= '0;
    end else if (advance) begin
      if (segment_end & !codeword_end) begin
        group <= 6'(INFO_GROUPS);
        lane_quotient <= '0;
        lane_residue <= {1'b0, parity_full};
        held_count <= parity_remainder;
        held <= held_next;
      end else begin
        group <= next_group;
        lane_quotient <= next_quotient;
        lane_residue <= next_residue;
        held_count <= beat_remainder;
        held <= held_next;
      end
    end
  end

  // CHUNK REGISTER
  // Each chunk is routed to a buffer and a lane residue here, and the lane
  // enables are registered with it, so the lane clock gates start from flops.
  logic [2:0]            step_buffer [3];
  logic [BUFFERS-1:0]    held_buffer [4];
  logic [CHUNK_BITS-1:0] held_residue [4];
  logic [3:0]            held_quotient [4];
  logic [BUFFERS-1:0]    parity_buffer;
  logic [CHUNKS-1:0]     route_next [BUFFERS][CHUNK_BITS];
  logic [LANES-1:0]      lane_write_next [BUFFERS];

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      step_buffer[d] = '0;
      step_buffer[d][buffer_plus(buffer, 2'(d))] = 1'b1;
    end
    for (int c = 0; c < 4; c++) begin
      held_buffer[c] = step_crossed[c] ? step_buffer[1] : step_buffer[0];
      held_residue[c] = 5'b00001 << (step_crossed[c] ? step_residue[c] - 3'd2 : step_residue[c]);
      held_quotient[c] = step_crossed[c] ? 4'd0 : step_quotient[c];
    end
    parity_buffer = last_crossed ? step_buffer[2] : step_buffer[1];
  end

  always_comb begin
    for (int x = 0; x < BUFFERS; x++) begin
      for (int r = 0; r < CHUNK_BITS; r++) begin
        for (int c = 0; c < 4; c++) begin
          route_next[x][r][c] = held_chunk_valid[c] & held_buffer[c][x] & held_residue[c][r];
        end
        for (int c = 0; c < 3; c++) begin
          route_next[x][r][4+c] = parity_chunk_valid[c] & parity_buffer[x] & (r == c);
        end
      end
      for (int j = 0; j < LANES; j++) begin
        lane_write_next[x][j] = 1'b0;
        for (int c = 0; c < 4; c++) begin
          if (held_quotient[c] == 4'(j / CHUNK_BITS)) begin
            lane_write_next[x][j] = lane_write_next[x][j] | route_next[x][j%CHUNK_BITS][c];
          end
        end
        if (j < 3) begin
          lane_write_next[x][j] = lane_write_next[x][j] | route_next[x][j][4+j];
        end
      end
    end
  end

  logic [CHUNKS-1:0] chunk_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      chunk_valid <= '0;
    end else begin
      chunk_valid <= {parity_chunk_valid, held_chunk_valid};
    end
  end

  for (genvar x = 0; x < BUFFERS; x++) begin : gen_route
    always_ff @(posedge clock) begin
      if (reset) begin
        lane_write[x] <= '0;
      end else begin
        lane_write[x] <= lane_write_next[x];
      end
    end

    // A parity chunk has a fixed lane, so only its own residue is registered.
    for (genvar r = 0; r < CHUNK_BITS; r++) begin : gen_residue
      for (genvar c = 0; c < CHUNKS; c++) begin : gen_chunk
        if (c < 4 || r == c - 4) begin : gen_flop
          always_ff @(posedge clock) begin
            if (reset) begin
              route[x][r][c] <= 1'b0;
            end else begin
              route[x][r][c] <= route_next[x][r][c];
            end
          end
        end else begin : gen_none
          assign route[x][r][c] = 1'b0;
        end
      end
    end
  end

  // Only positions that can hold a soft bit are registered.
  logic [SOFT_WIDTH-1:0] held_soft_q [HELD_POSITIONS];
  logic [SOFT_WIDTH-1:0] parity_soft_q [PARITY_POSITIONS];

  always_ff @(posedge clock) begin
    held_soft_q <= joined;
    parity_soft_q <= parity_soft;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < CHUNK_BITS; i++) begin
        if (CHUNK_BITS*c + i < HELD_POSITIONS) begin
          chunk_data[c][SOFT_WIDTH*i +: SOFT_WIDTH] = held_soft_q[CHUNK_BITS*c + i];
        end else begin
          chunk_data[c][SOFT_WIDTH*i +: SOFT_WIDTH] = '0;
        end
      end
    end
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < CHUNK_BITS; i++) begin
        if (CHUNK_BITS*c + i < PARITY_POSITIONS) begin
          chunk_data[4+c][SOFT_WIDTH*i +: SOFT_WIDTH] = parity_soft_q[CHUNK_BITS*c + i];
        end else begin
          chunk_data[4+c][SOFT_WIDTH*i +: SOFT_WIDTH] = '0;
        end
      end
    end
  end

  // CODEWORD END POINTS
  logic advance_info_end;
  logic advance_parity_end;

  assign advance_info_end = advance & in_info & info_end;
  assign advance_parity_end = advance & codeword_end & (parity_segment | !in_info);

  always_ff @(posedge clock) begin
    if (reset) begin
      info_end_valid <= 1'b0;
      parity_end_valid <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      info_end_valid <= advance_info_end;
      parity_end_valid <= advance_parity_end;
      staged_valid <= advance & codeword_end;
    end
  end

  always_ff @(posedge clock) begin
    end_slot <= open_slot;
    info_end_group <= left_group;
    info_end_quotient <= left_quotient;
    info_end_residue <= left_residue;
    info_end_offset <= left_remainder;
    if (parity_segment) begin
      parity_end_group <= 6'(INFO_GROUPS);
      parity_end_quotient <= '0;
      parity_end_residue <= {1'b0, parity_full};
      parity_end_offset <= parity_remainder;
    end else begin
      parity_end_group <= next_group;
      parity_end_quotient <= next_quotient;
      parity_end_residue <= next_residue;
      parity_end_offset <= beat_remainder;
    end
  end

  assign chunks_pending = |chunk_valid | info_end_valid | parity_end_valid | staged_valid;

  bit reset_seen = 1'b0;                     // assertions only

  // ASSERTIONS
  // The checks start once a reset has been seen, since state from an unknown start means nothing.
  always_ff @(posedge clock) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  logic [3:0] chunk_total;

  always_comb begin
    chunk_total = '0;
    for (int c = 0; c < 4; c++) begin
      chunk_total = chunk_total + {3'b0, held_chunk_valid[c]};
    end
    for (int c = 0; c < 3; c++) begin
      chunk_total = chunk_total + {3'b0, parity_chunk_valid[c]};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset & reset_seen & advance) begin
      assert (chunk_total <= 4'd5)
        else $error("more than five chunks in one beat");
      assert (!(claim_step[1] & busy_step[1]))
        else $error("next staging buffer claimed while busy");
      assert (!(claim_step[2] & busy_step[2]))
        else $error("third staging buffer claimed while busy");
      assert (!(claim_step[0] & !started & busy_step[0]))
        else $error("open staging buffer claimed while busy");
    end
  end

endmodule
