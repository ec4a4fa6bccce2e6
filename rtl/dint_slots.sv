// State and records of the two codeword slots.
module dint_slots
  import dint_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // INPUT UNIT
  input  logic        allocate,
  input  logic        allocate_slot,
  input  logic [3:0]  allocate_profile,
  input  logic        allocate_info_empty,
  input  logic        allocate_parity_empty,
  input  logic        commit,
  input  logic        commit_slot,
  input  logic        discard,
  input  logic        discard_slot,
  output logic [1:0]  free,

  // GEARBOX
  input  logic        end_slot,
  input  logic        info_end_valid,
  input  logic [5:0]  info_end_group,
  input  logic [3:0]  info_end_quotient,
  input  logic [2:0]  info_end_residue,
  input  logic [2:0]  info_end_offset,
  input  logic        parity_end_valid,
  input  logic [5:0]  parity_end_group,
  input  logic [3:0]  parity_end_quotient,
  input  logic [2:0]  parity_end_residue,
  input  logic [2:0]  parity_end_offset,
  input  logic        staged_valid,

  // BANK WRITERS
  input  logic [1:0]  written_valid,
  input  logic        written_slot [2],
  input  logic [5:0]  written_group [2],

  // READER
  output logic        ready,
  output logic        ready_slot,
  input  logic        read_start,
  input  logic        read_done,
  input  logic        read_slot,
  output logic [3:0]  profile [2],
  output logic        info_empty [2],
  output logic [5:0]  info_group [2],
  output logic [6:0]  info_lane [2],
  output logic [2:0]  info_offset [2],
  output logic [5:0]  parity_group [2],
  output logic [6:0]  parity_lane [2],
  output logic [2:0]  parity_offset [2],
  output logic [GROUPS-1:0] written [2],

  // WAKE
  output logic        holding                   // a committed codeword is not yet read
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_FULL,
    SLOT_READING
  } slot_state_t;

  slot_state_t state [2];
  logic        staged [2];
  logic        second_written [2];             // the group after the first written one holds soft bits
  logic        third_written [2];

  // END LANES
  logic [6:0] info_end_lane;
  logic [6:0] parity_end_lane;

  assign info_end_lane = ({3'b0, info_end_quotient} * 7'd5) + {4'b0, info_end_residue};
  assign parity_end_lane = ({3'b0, parity_end_quotient} * 7'd5) + {4'b0, parity_end_residue};

  // LEADING GROUPS
  // Groups one and two after the first written group hold soft bits when the
  // part ends past them, or inside them with a partial tail.
  logic       info_end_partial;
  logic       parity_end_partial;
  logic [5:0] parity_end_span;
  logic       info_second;
  logic       info_third;
  logic       parity_second;
  logic       parity_third;

  assign info_end_partial = (info_end_quotient != '0) | (info_end_residue != '0) | (info_end_offset != '0);
  assign parity_end_partial = (parity_end_quotient != '0) | (parity_end_residue != '0) | (parity_end_offset != '0);
  assign parity_end_span = parity_end_group - 6'(INFO_GROUPS);
  assign info_second = (info_end_group > 6'd1) | ((info_end_group == 6'd1) & info_end_partial);
  assign info_third = (info_end_group > 6'd2) | ((info_end_group == 6'd2) & info_end_partial);
  assign parity_second = (parity_end_span > 6'd1) | ((parity_end_span == 6'd1) & parity_end_partial);
  assign parity_third = (parity_end_span > 6'd2) | ((parity_end_span == 6'd2) & parity_end_partial);

  // SLOT STATE
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    always_ff @(posedge clock) begin
      if (reset) begin
        state[s] <= SLOT_FREE;
        staged[s] <= 1'b0;
      end else begin
        if (allocate & (allocate_slot == s[0])) begin
          state[s] <= SLOT_FILLING;
          staged[s] <= 1'b0;
        end
        if (discard & (discard_slot == s[0])) begin
          state[s] <= SLOT_FREE;
        end
        if (commit & (commit_slot == s[0])) begin
          state[s] <= SLOT_FULL;
        end
        if (read_start & (read_slot == s[0])) begin
          state[s] <= SLOT_READING;
        end
        if (read_done & (read_slot == s[0])) begin
          state[s] <= SLOT_FREE;
        end
        if (staged_valid & (end_slot == s[0])) begin
          staged[s] <= 1'b1;
        end
      end
    end

    // records
    always_ff @(posedge clock) begin
      if (allocate & (allocate_slot == s[0])) begin
        profile[s] <= allocate_profile;
        info_empty[s] <= allocate_info_empty;
        if (allocate_info_empty) begin
          info_group[s] <= '0;
          info_lane[s] <= '0;
          info_offset[s] <= '0;
        end
        if (allocate_parity_empty) begin
          parity_group[s] <= 6'(INFO_GROUPS);
          parity_lane[s] <= '0;
          parity_offset[s] <= '0;
        end
      end
      if (info_end_valid & (end_slot == s[0])) begin
        info_group[s] <= info_end_group;
        info_lane[s] <= info_end_lane;
        info_offset[s] <= info_end_offset;
      end
      if (parity_end_valid & (end_slot == s[0])) begin
        parity_group[s] <= parity_end_group;
        parity_lane[s] <= parity_end_lane;
        parity_offset[s] <= parity_end_offset;
      end
    end

    // The first written group is 0, or 40 without information bits.
    always_ff @(posedge clock) begin
      if (info_end_valid & (end_slot == s[0]) & !info_empty[s]) begin
        second_written[s] <= info_second;
        third_written[s] <= info_third;
      end
      if (parity_end_valid & (end_slot == s[0]) & info_empty[s]) begin
        second_written[s] <= parity_second;
        third_written[s] <= parity_third;
      end
    end

    // written groups
    always_ff @(posedge clock) begin
      if (reset) begin
        written[s] <= '0;
      end else if (allocate & (allocate_slot == s[0])) begin
        written[s] <= '0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (written_valid[b] & (written_slot[b] == s[0])) begin
            written[s][written_group[b]] <= 1'b1;
          end
        end
      end
    end

    assign free[s] = state[s] == SLOT_FREE;
  end

  // COMMIT ORDER
  logic       order_slot [2];
  logic [1:0] order_count;

  always_ff @(posedge clock) begin
    if (reset) begin
      order_count <= '0;
    end else begin
      order_count <= order_count + {1'b0, commit} - {1'b0, read_start};
    end
  end

  always_ff @(posedge clock) begin
    if (read_start) begin
      order_slot[0] <= order_slot[1];
    end
    if (commit & ((order_count == 2'd0) | ((order_count == 2'd1) & read_start))) begin
      order_slot[0] <= commit_slot;
    end
    if (commit) begin
      order_slot[1] <= commit_slot;
    end
  end

  // The reader starts once those of the first three groups by index that
  // hold soft bits are written. It needs no later group for 15 cycles, and
  // the bank of the next one is free for 10 of them.
  logic [2:0] head_written;
  logic       head_leading_written;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      head_written[d] = info_empty[ready_slot] ? written[ready_slot][INFO_GROUPS+d] : written[ready_slot][d];
    end
  end

  assign ready_slot = order_slot[0];
  assign head_leading_written = head_written[0]
                              & (!second_written[ready_slot] | head_written[1])
                              & (!third_written[ready_slot] | head_written[2]);
  assign ready = (order_count != 2'd0) & staged[ready_slot] & head_leading_written;
  assign holding = (state[0] == SLOT_FULL) | (state[0] == SLOT_READING)
                 | (state[1] == SLOT_FULL) | (state[1] == SLOT_READING);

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
      assert (!(allocate & (state[allocate_slot] != SLOT_FREE)))
        else $error("slot allocated while in use");
      assert (!(allocate & discard & (allocate_slot == discard_slot)))
        else $error("slot allocated in the cycle of its discard");
      assert (!(commit & (state[commit_slot] != SLOT_FILLING)))
        else $error("commit of a slot that is not filling");
      assert (!(read_start & (state[read_slot] != SLOT_FULL)))
        else $error("read of a slot that is not full");
    end
  end

endmodule
