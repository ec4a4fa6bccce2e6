// Word-order reader, filler restoration and output queue of one channel.
module dint_readout
  import dint_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_en,

  // SLOT TABLE
  input  logic                  ready,
  input  logic                  ready_slot,
  output logic                  read_start,
  output logic                  read_done,
  output logic                  read_slot,
  input  logic [3:0]            profile [2],
  input  logic                  info_empty [2],
  input  logic [5:0]            info_group [2],
  input  logic [6:0]            info_lane [2],
  input  logic [2:0]            info_offset [2],
  input  logic [5:0]            parity_group [2],
  input  logic [6:0]            parity_lane [2],
  input  logic [2:0]            parity_offset [2],
  input  logic [GROUPS-1:0]     written [2],

  // BANKS
  output logic [1:0]            read_request,
  output logic [ROW_WIDTH-1:0]  read_row,
  input  logic [WORD_WIDTH-1:0] read_data,

  // OUTPUT PORT
  output logic                  cw_valid,
  output logic                  cw_first,
  output logic                  cw_last,
  output logic [3:0]            cw_profile,
  output logic [WORD_WIDTH-1:0] cw_data,
  input  logic                  cw_ready,

  // WAKE
  output logic                  busy
);

  // WORD SEQUENCE
  logic       active;
  logic       slot;
  logic [5:0] group;
  logic [2:0] word_index;
  logic [6:0] row_base;                          // 5 (group >> 1)
  logic       needs_read;
  logic [2:0] credit;
  logic       start;
  logic       issue;
  logic       current_slot;
  logic       current_read;
  logic       last_word;
  logic [5:0] next_group;
  logic [2:0] next_word_index;
  logic [6:0] next_row_base;

  assign start = !active & ready & (credit != 3'd0);
  assign issue = (active | ready) & (credit != 3'd0);
  assign current_slot = active ? slot : ready_slot;
  assign current_read = active ? needs_read : !info_empty[ready_slot];
  assign last_word = (group == 6'(LAST_GROUP)) & (word_index == 3'd4);

  always_comb begin
    if (word_index == 3'd4) begin
      next_group = group + 6'd1;
      next_word_index = 3'd0;
      next_row_base = group[0] ? row_base + 7'd5 : row_base;
    end else begin
      next_group = group;
      next_word_index = word_index + 3'd1;
      next_row_base = row_base;
    end
  end

  // A word needs a read only if it holds a received lane.
  logic       next_info;
  logic [5:0] next_end_group;
  logic [6:0] next_end_lane;
  logic [2:0] next_end_offset;
  logic       next_needs_read;

  assign next_info = next_group < 6'(INFO_GROUPS);
  assign next_end_group = next_info ? info_group[current_slot] : parity_group[current_slot];
  assign next_end_lane = next_info ? info_lane[current_slot] : parity_lane[current_slot];
  assign next_end_offset = next_info ? info_offset[current_slot] : parity_offset[current_slot];
  assign next_needs_read = (next_group < next_end_group)
                         | ((next_group == next_end_group)
                            & ((next_end_lane != 7'd0) | (next_word_index < next_end_offset)));

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      group <= '0;
      word_index <= '0;
      row_base <= '0;
    end else if (issue) begin
      if (last_word) begin
        active <= 1'b0;
        group <= '0;
        word_index <= '0;
        row_base <= '0;
      end else begin
        active <= 1'b1;
        group <= next_group;
        word_index <= next_word_index;
        row_base <= next_row_base;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      slot <= current_slot;
      needs_read <= next_needs_read;
    end
  end

  assign read_start = start;
  assign read_done = issue & last_word;
  assign read_slot = current_slot;
  assign read_request[0] = issue & current_read & !group[0];
  assign read_request[1] = issue & current_read & group[0];
  assign read_row = {current_slot, row_base + {4'b0, word_index}};

  // READ PIPELINE
  // Stage one holds the word position, stage two its threshold lane and stage
  // three the lanes to restore, aligned with the macro read and its capture
  // register.
  logic       first_valid;
  logic       first_slot;
  logic [5:0] first_group;
  logic [2:0] first_word_index;
  logic       first_is_first;
  logic       first_is_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= issue;
    end
  end

  always_ff @(posedge clock) begin
    first_slot <= current_slot;
    first_group <= group;
    first_word_index <= word_index;
    first_is_first <= !active;
    first_is_last <= last_word;
  end

  // Lanes at or above the threshold hold filler and are restored.
  logic       first_info;
  logic [5:0] first_end_group;
  logic [6:0] first_end_lane;
  logic [2:0] first_end_offset;
  logic [6:0] first_threshold;

  assign first_info = first_group < 6'(INFO_GROUPS);
  assign first_end_group = first_info ? info_group[first_slot] : parity_group[first_slot];
  assign first_end_lane = first_info ? info_lane[first_slot] : parity_lane[first_slot];
  assign first_end_offset = first_info ? info_offset[first_slot] : parity_offset[first_slot];

  always_comb begin
    if (first_group < first_end_group) begin
      first_threshold = 7'(LANES);
    end else if (first_group == first_end_group) begin
      first_threshold = first_end_lane + {6'b0, first_word_index < first_end_offset};
    end else begin
      first_threshold = '0;
    end
  end

  logic             second_valid;
  logic [6:0]       second_threshold;
  logic             second_info;
  logic             second_first;
  logic             second_last;
  logic [3:0]       second_profile;
  logic             third_valid;
  logic [LANES-1:0] third_fill;
  logic             third_info;
  logic             third_first;
  logic             third_last;
  logic [3:0]       third_profile;

  always_ff @(posedge clock) begin
    if (reset) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clock) begin
    second_threshold <= first_threshold;
    second_info <= first_info;
    second_first <= first_is_first;
    second_last <= first_is_last;
    second_profile <= profile[first_slot];
    for (int j = 0; j < LANES; j++) begin
      third_fill[j] <= 7'(j) >= second_threshold;
    end
    third_info <= second_info;
    third_first <= second_first;
    third_last <= second_last;
    third_profile <= second_profile;
  end

  // RESTORE
  logic [WORD_WIDTH-1:0] restored;
  logic [SOFT_WIDTH-1:0] restore_value;

  assign restore_value = third_info ? SHORTENED_VALUE : PUNCTURED_VALUE;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (third_fill[j]) begin
        restored[SOFT_WIDTH*j +: SOFT_WIDTH] = restore_value;
      end else begin
        restored[SOFT_WIDTH*j +: SOFT_WIDTH] = read_data[SOFT_WIDTH*j +: SOFT_WIDTH];
      end
    end
  end

  // OUTPUT FIFO
  logic                  entry_first [FIFO_ENTRIES];
  logic                  entry_last [FIFO_ENTRIES];
  logic [3:0]            entry_profile [FIFO_ENTRIES];
  logic [WORD_WIDTH-1:0] entry_data [FIFO_ENTRIES];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            fifo_count;
  logic                  output_free;
  logic                  bypass;
  logic                  store;
  logic                  unload;
  logic                  consume;
  logic                  from_fifo;
  logic                  valid_q;

  assign output_free = !valid_q | cw_ready;
  assign bypass = third_valid & (fifo_count == 3'd0) & output_free;
  assign store = third_valid & !bypass;
  assign unload = output_free & (fifo_count != 3'd0);
  assign consume = valid_q & cw_ready;

  // The output register loads only when its gate opens, and a stored word is
  // then due exactly when the FIFO holds one. Selecting on that keeps cw_ready
  // off the select of the 432 data bits.
  assign from_fifo = fifo_count != 3'd0;

  // The entry at the write pointer takes every word; the pointer moves only
  // when the word stays, which keeps cw_ready out of the entry gates.
  for (genvar e = 0; e < FIFO_ENTRIES; e++) begin : gen_entry
    logic entry_clock;

    dint_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (third_valid & (write_pointer == 2'(e))),
      .reset       (reset),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    logic                  first_q;
    logic                  last_q;
    logic [3:0]            profile_q;
    logic [WORD_WIDTH-1:0] data_q;

    always_ff @(posedge entry_clock) begin
      first_q <= third_first;
      last_q <= third_last;
      profile_q <= third_profile;
      data_q <= restored;
    end

    assign entry_first[e] = first_q;
    assign entry_last[e] = last_q;
    assign entry_profile[e] = profile_q;
    assign entry_data[e] = data_q;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      valid_q <= 1'b0;
      credit <= 3'(CREDITS);
    end else begin
      write_pointer <= write_pointer + {1'b0, store};
      read_pointer <= read_pointer + {1'b0, unload};
      fifo_count <= fifo_count + {2'b0, store} - {2'b0, unload};
      valid_q <= output_free ? (bypass | unload) : 1'b1;
      credit <= credit - {2'b0, issue} + {2'b0, consume};
    end
  end

  // OUTPUT REGISTER
  logic output_clock;

  dint_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (bypass | unload),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      cw_first <= 1'b0;
      cw_last <= 1'b0;
      cw_profile <= '0;
    end else if (from_fifo) begin
      cw_first <= entry_first[read_pointer];
      cw_last <= entry_last[read_pointer];
      cw_profile <= entry_profile[read_pointer];
    end else begin
      cw_first <= third_first;
      cw_last <= third_last;
      cw_profile <= third_profile;
    end
  end

  always_ff @(posedge output_clock) begin
    if (from_fifo) begin
      cw_data <= entry_data[read_pointer];
    end else begin
      cw_data <= restored;
    end
  end

  assign cw_valid = valid_q;
  assign busy = active | (credit != 3'(CREDITS)) | valid_q;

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
      assert (!(issue & current_read & !written[current_slot][group]))
        else $error("reader reached a group that is not written");
      assert (!(store & (fifo_count == 3'(FIFO_ENTRIES))))
        else $error("output fifo overflow");
    end
  end

endmodule
