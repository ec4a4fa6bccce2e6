// Two banks of four macros with their write scheduling and read capture.
module dint_bank
  import dint_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_en,

  // STAGING BUFFERS
  input  logic [BUFFERS-1:0]    closed,
  input  logic [5:0]            buffer_group [BUFFERS],
  input  logic                  buffer_slot [BUFFERS],
  input  logic [1:0]            oldest,
  input  logic [BUFFERS-1:0]    closed_slice [MACROS_PER_BANK],   // copies for each macro slice
  input  logic [BUFFERS-1:0]    parity_slice [MACROS_PER_BANK],
  input  logic [2:0]            age_slice [MACROS_PER_BANK],
  input  logic                  discard,
  input  logic                  discard_slot,
  input  logic [WORD_WIDTH-1:0] first_word [BUFFERS],
  input  logic [WORD_WIDTH-1:0] stored_word [2],
  output logic [BUFFERS-1:0]    release_buffer,
  output logic [BUFFERS-1:0]    writing,
  output logic [BUFFERS-1:0][CHUNK_BITS-1:0] writer_select [2][MACROS_PER_BANK],   // buffer and word, one copy for each macro slice

  // SLOT TABLE
  output logic [1:0]            written_valid,
  output logic                  written_slot [2],
  output logic [5:0]            written_group [2],

  // READER
  input  logic [1:0]            read_request,
  input  logic [ROW_WIDTH-1:0]  read_row,
  output logic [WORD_WIDTH-1:0] read_data,

  // WAKE
  output logic                  active
);

  // Age order of the three buffers from their age_pairs: bit y of row x is
  // set when x comes before y in rotation order.
  function automatic logic [BUFFERS-1:0][BUFFERS-1:0] age_order(input logic [2:0] pairs);
    logic [BUFFERS-1:0][BUFFERS-1:0] older;

    older[0] = {pairs[1], pairs[0], 1'b0};
    older[1] = {pairs[2], 1'b0, !pairs[0]};
    older[2] = {1'b0, !pairs[2], !pairs[1]};
    return older;
  endfunction

  // The oldest member of a set of buffers
  function automatic logic [BUFFERS-1:0] oldest_of(input logic [BUFFERS-1:0] set, input logic [BUFFERS-1:0][BUFFERS-1:0] older);
    logic [BUFFERS-1:0] first;
    for (int x = 0; x < BUFFERS; x++) begin
      first[x] = set[x];
      for (int y = 0; y < BUFFERS; y++) begin
        if (y != x) begin
          first[x] = first[x] & (!set[y] | older[x][y]);
        end
      end
    end
    return first;
  endfunction

  logic [1:0]            writer_active;
  logic [BUFFERS-1:0]    writer_group_buffer [2];
  logic [1:0]            bank_read_q;
  logic [1:0]            bank_read_done;
  logic [WORD_WIDTH-1:0] bank_read_data [2];
  bit                    reset_seen = 1'b0;      // assertions only

  for (genvar b = 0; b < 2; b++) begin : gen_bank

    // WRITE SCHEDULING
    // Each bank writes its closed groups oldest first, one word a cycle,
    // and yields its port to the reader.
    logic [BUFFERS-1:0]    candidate;
    logic [BUFFERS-1:0][BUFFERS-1:0] older;    // bit y of row x: x comes before y in age order
    logic [BUFFERS-1:0]    pick;
    logic                  busy_writing;
    logic [BUFFERS-1:0]    buffer;
    logic [CHUNK_BITS-1:0] word;
    logic                  slot;
    logic [5:0]            group;
    logic [ROW_WIDTH-1:0]  next_row;
    logic                  abort;
    logic                  start;
    logic                  issue;
    logic                  last;
    logic [5:0]            pick_group;
    logic                  pick_slot;
    logic [ROW_WIDTH-1:0]  buffer_row [BUFFERS];
    logic [ROW_WIDTH-1:0]  pick_row;
    logic [ROW_WIDTH-1:0]  pick_row_next;

    always_comb begin
      for (int x = 0; x < BUFFERS; x++) begin
        candidate[x] = closed[x] & (buffer_group[x][0] == b[0]) & !(discard & (buffer_slot[x] == discard_slot));
      end
      older = age_order(age_pairs(oldest));
      pick = oldest_of(candidate, older);
      pick_group = '0;
      pick_slot = 1'b0;
      for (int x = 0; x < BUFFERS; x++) begin
        if (pick[x]) begin
          pick_group = buffer_group[x];
          pick_slot = buffer_slot[x];
        end
      end
    end

    // Row of word k of group g is 5 (g >> 1) + k inside the slot's half. The
    // rows of words 0 and 1 are formed for every buffer before the pick.
    always_comb begin
      pick_row = '0;
      pick_row_next = '0;
      for (int x = 0; x < BUFFERS; x++) begin
        buffer_row[x] = {buffer_slot[x], {buffer_group[x][5:1], 2'b00} + {2'b0, buffer_group[x][5:1]}};
        if (pick[x]) begin
          pick_row = pick_row | buffer_row[x];
          pick_row_next = pick_row_next | (buffer_row[x] + 8'd1);
        end
      end
    end
    assign abort = busy_writing & discard & (slot == discard_slot);
    assign start = !busy_writing & (pick != '0) & !read_request[b];
    assign issue = busy_writing & !read_request[b] & !abort;
    assign last = issue & word[CHUNK_BITS-1];

    always_ff @(posedge clock) begin
      if (reset) begin
        busy_writing <= 1'b0;
      end else if (start) begin
        busy_writing <= 1'b1;
      end else if (abort | last) begin
        busy_writing <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (start) begin
        buffer <= pick;
        word <= 5'b00010;
        slot <= pick_slot;
        group <= pick_group;
        next_row <= pick_row_next;
      end else if (issue) begin
        word <= word << 1;
        next_row <= next_row + 8'd1;
      end
    end

    // The select of the write data is kept in one copy for each macro
    // slice, loaded alike, so that each copy drives a quarter of the word.
    // It is one-hot over buffer and word, and word 0 always comes from the
    // first-word path, so a copy holds words 1 to 4 of each buffer.
    logic                                    slice_writing [MACROS_PER_BANK];
    logic [BUFFERS-1:0][CHUNK_BITS-1:1]      slice_select [MACROS_PER_BANK];

    for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : gen_slice
      always_ff @(posedge clock) begin
        if (reset) begin
          slice_writing[m] <= 1'b0;
        end else if (start) begin
          slice_writing[m] <= 1'b1;
        end else if (abort | last) begin
          slice_writing[m] <= 1'b0;
        end
      end

      always_ff @(posedge clock) begin
        for (int x = 0; x < BUFFERS; x++) begin
          if (reset | abort) begin
            slice_select[m][x] <= '0;
          end else if (start) begin
            slice_select[m][x] <= {3'b000, pick[x]};
          end else if (issue) begin
            slice_select[m][x] <= slice_select[m][x] << 1;
          end
        end
      end

      for (genvar x = 0; x < BUFFERS; x++) begin : gen_buffer
        assign writer_select[b][m][x] = {slice_select[m][x], 1'b0};
      end
    end

    assign writer_active[b] = busy_writing;
    assign writer_group_buffer[b] = buffer;
    assign written_valid[b] = last;
    assign written_slot[b] = slot;
    assign written_group[b] = group;

    // MACRO INPUT REGISTERS
    logic [WORD_WIDTH-1:0] write_data_q;
    logic                  write_clock;

    // The write data register is clocked whenever a group waits or is being
    // written, so its gate does not wait for the reader's claim of the port.
    // A load in a cycle without a write is never used.
    logic                  write_wanted;
    logic [WORD_WIDTH-1:0] first_data;

    assign write_wanted = busy_writing | (candidate != '0);

    dint_clock_gate u_write_gate (
      .clock       (clock),
      .enable      (write_wanted),
      .reset       (reset),
      .scan_en     (scan_en),
      .gated_clock (write_clock)
    );

    // The first word is chosen for each macro slice from its own copies of
    // the buffer state, and without the discard, which keeps the slot compare
    // off the select. A discarded codeword is the youngest, so whenever a
    // write starts every choice agrees with the writer's (assertion below).
    logic [BUFFERS-1:0] data_pick [MACROS_PER_BANK];

    always_comb begin
      for (int m = 0; m < MACROS_PER_BANK; m++) begin
        logic [BUFFERS-1:0] slice_closed;
        logic [BUFFERS-1:0][BUFFERS-1:0] slice_older;
        for (int x = 0; x < BUFFERS; x++) begin
          slice_closed[x] = closed_slice[m][x] & (parity_slice[m][x] == b[0]);
        end
        slice_older = age_order(age_slice[m]);
        data_pick[m] = oldest_of(slice_closed, slice_older);
      end
      first_data = '0;
      for (int i = 0; i < WORD_WIDTH; i++) begin
        for (int x = 0; x < BUFFERS; x++) begin
          if (data_pick[i/MACRO_WIDTH][x]) begin
            first_data[i] = first_data[i] | first_word[x][i];
          end
        end
      end
    end

    // The stored word is zero unless the writer is busy.
    always_ff @(posedge write_clock) begin
      for (int i = 0; i < WORD_WIDTH; i++) begin
        write_data_q[i] <= stored_word[b][i] | (!slice_writing[i/MACRO_WIDTH] & first_data[i]);
      end
    end

    // MACROS
    logic [MACRO_WIDTH*MACROS_PER_BANK-1:0] macro_write_data;
    logic [MACRO_WIDTH*MACROS_PER_BANK-1:0] macro_read_data;

    assign macro_write_data = {{(MACRO_WIDTH*MACROS_PER_BANK-WORD_WIDTH){1'b0}}, write_data_q};

    // The control registers are kept in one copy for each macro, loaded
    // alike, because the four macros of a bank stand apart along the row.
    for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : gen_macro
      logic                 enable_q;
      logic                 write_q;
      logic [ROW_WIDTH-1:0] row_q;

      always_ff @(posedge clock) begin
        if (reset) begin
          enable_q <= 1'b0;
          write_q <= 1'b0;
        end else begin
          enable_q <= read_request[b] | start | issue;
          write_q <= !read_request[b] & (start | issue);
        end
      end

      always_ff @(posedge clock) begin
        if (read_request[b]) begin
          row_q <= read_row;
        end else if (start) begin
          row_q <= pick_row;
        end else begin
          row_q <= next_row;
        end
      end

      dint_sram u_sram (
        .clock      (clock),
        .enable     (enable_q),
        .write      (write_q),
        .row        (row_q),
        .write_data (macro_write_data[MACRO_WIDTH*m +: MACRO_WIDTH]),
        .read_data  (macro_read_data[MACRO_WIDTH*m +: MACRO_WIDTH])
      );
    end

    // READ STATE
    // The macro output is valid only in the cycle after a read, so it is
    // captured then and nowhere else.
    logic read_q;
    logic read_done_q;

    always_ff @(posedge clock) begin
      if (reset) begin
        read_q <= 1'b0;
        read_done_q <= 1'b0;
      end else begin
        read_q <= read_request[b];
        read_done_q <= read_q;
      end
    end

    assign bank_read_q[b] = read_q;
    assign bank_read_done[b] = read_done_q;
    assign bank_read_data[b] = macro_read_data[WORD_WIDTH-1:0];

    // ASSERTIONS
    always_ff @(posedge clock) begin
      if (!reset & reset_seen) begin
        for (int m = 0; m < MACROS_PER_BANK; m++) begin
          assert (!(start & (data_pick[m] != pick)))
            else $error("first word taken from another buffer than the one written");
        end
      end
    end

  end

  // READ CAPTURE
  // Only one bank is read in a cycle, so one capture register serves both.
  // The bank is chosen ahead of it, in the pin channel, which halves the
  // read wires that leave each channel. The select is kept in one copy for
  // each macro slice and equals the read bank's read_done_q.
  logic                  capture_bank_q [MACROS_PER_BANK];
  logic                  capture_clock;
  logic [WORD_WIDTH-1:0] capture_q;

  always_ff @(posedge clock) begin
    for (int m = 0; m < MACROS_PER_BANK; m++) begin
      capture_bank_q[m] <= bank_read_q[1];
    end
  end

  dint_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (|bank_read_done),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int i = 0; i < WORD_WIDTH; i++) begin
      capture_q[i] <= capture_bank_q[i/MACRO_WIDTH] ? bank_read_data[1][i] : bank_read_data[0][i];
    end
  end

  assign read_data = capture_q;

  // RELEASES
  always_comb begin
    release_buffer = '0;
    writing = '0;
    for (int b = 0; b < 2; b++) begin
      if (written_valid[b]) begin
        release_buffer = release_buffer | writer_group_buffer[b];
      end
      if (writer_active[b]) begin
        writing = writing | writer_group_buffer[b];
      end
    end
  end

  assign active = |writer_active;

  // ASSERTIONS
  // The checks start once a reset has been seen, since state from an unknown start means nothing.
  always_ff @(posedge clock) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset & reset_seen) begin
      assert (!(read_request[0] & read_request[1]))
        else $error("both banks read in one cycle");
      assert (!(bank_read_done[0] & bank_read_done[1]))
        else $error("both banks captured in one cycle");
    end
  end

endmodule
