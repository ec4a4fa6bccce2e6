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
  input  logic                  discard,
  input  logic                  discard_slot,
  input  logic [WORD_WIDTH-1:0] first_word [BUFFERS],
  input  logic [WORD_WIDTH-1:0] stored_word [2],
  output logic [BUFFERS-1:0]    release_buffer,
  output logic [BUFFERS-1:0]    writing,
  output logic [BUFFERS-1:0]    writer_buffer [2],
  output logic [CHUNK_BITS-1:0] writer_word [2],

  // SLOT TABLE
  output logic [1:0]            written_valid,
  output logic                  written_slot [2],
  output logic [5:0]            written_group [2],

  // READER
  input  logic [1:0]            read_request,
  input  logic [ROW_WIDTH-1:0]  read_row,
  output logic [WORD_WIDTH-1:0] read_data [2],

  // WAKE
  output logic                  active
);

  logic [1:0] writer_active;

  for (genvar b = 0; b < 2; b++) begin : gen_bank

    // WRITE SCHEDULING
    // Each bank writes its closed groups oldest first, one word a cycle,
    // and yields its port to the reader.
    logic [BUFFERS-1:0]    candidate;
    logic [BUFFERS-1:0]    candidate_step;
    logic [BUFFERS-1:0]    pick_step;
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
    logic [6:0]            pick_base;

    always_comb begin
      for (int x = 0; x < BUFFERS; x++) begin
        candidate[x] = closed[x] & (buffer_group[x][0] == b[0]) & !(discard & (buffer_slot[x] == discard_slot));
      end
      candidate_step = rotation_order(candidate, oldest);
      pick_step[0] = candidate_step[0];
      pick_step[1] = candidate_step[1] & !candidate_step[0];
      pick_step[2] = candidate_step[2] & !candidate_step[1] & !candidate_step[0];
      pick = buffer_order(pick_step, oldest);
      pick_group = '0;
      pick_slot = 1'b0;
      for (int x = 0; x < BUFFERS; x++) begin
        if (pick[x]) begin
          pick_group = buffer_group[x];
          pick_slot = buffer_slot[x];
        end
      end
    end

    // Row of word k of group g is 5 (g >> 1) + k inside the slot's half.
    assign pick_base = {pick_group[5:1], 2'b00} + {2'b0, pick_group[5:1]};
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
        next_row <= {pick_slot, pick_base} + 8'd1;
      end else if (issue) begin
        word <= word << 1;
        next_row <= next_row + 8'd1;
      end
    end

    assign writer_active[b] = busy_writing;
    assign writer_buffer[b] = buffer;
    assign writer_word[b] = word;
    assign written_valid[b] = last;
    assign written_slot[b] = slot;
    assign written_group[b] = group;

    // MACRO INPUT REGISTERS
    logic                  enable_q;
    logic                  write_q;
    logic [ROW_WIDTH-1:0]  row_q;
    logic [WORD_WIDTH-1:0] write_data_q;
    logic                  write_clock;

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
        row_q <= {pick_slot, pick_base};
      end else begin
        row_q <= next_row;
      end
    end

    dint_clock_gate u_write_gate (
      .clock       (clock),
      .enable      (start | issue),
      .reset       (reset),
      .scan_en     (scan_en),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (start) begin
        write_data_q <= '0;
        for (int x = 0; x < BUFFERS; x++) begin
          if (pick[x]) begin
            write_data_q <= first_word[x];
          end
        end
      end else begin
        write_data_q <= stored_word[b];
      end
    end

    // MACROS
    logic [MACRO_WIDTH*MACROS_PER_BANK-1:0] macro_write_data;
    logic [MACRO_WIDTH*MACROS_PER_BANK-1:0] macro_read_data;

    assign macro_write_data = {{(MACRO_WIDTH*MACROS_PER_BANK-WORD_WIDTH){1'b0}}, write_data_q};

    for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : gen_macro
      dint_sram u_sram (
        .clock      (clock),
        .enable     (enable_q),
        .write      (write_q),
        .row        (row_q),
        .write_data (macro_write_data[MACRO_WIDTH*m +: MACRO_WIDTH]),
        .read_data  (macro_read_data[MACRO_WIDTH*m +: MACRO_WIDTH])
      );
    end

    // READ CAPTURE
    // The macro output is valid only in the cycle after a read, so it is
    // captured then and nowhere else.
    logic read_done_q;
    logic capture_clock;

    always_ff @(posedge clock) begin
      if (reset) begin
        read_done_q <= 1'b0;
      end else begin
        read_done_q <= enable_q & !write_q;
      end
    end

    dint_clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (read_done_q),
      .reset       (reset),
      .scan_en     (scan_en),
      .gated_clock (capture_clock)
    );

    logic [WORD_WIDTH-1:0] capture_q;

    always_ff @(posedge capture_clock) begin
      capture_q <= macro_read_data[WORD_WIDTH-1:0];
    end

    assign read_data[b] = capture_q;

  end

  // RELEASES
  always_comb begin
    release_buffer = '0;
    writing = '0;
    for (int b = 0; b < 2; b++) begin
      if (written_valid[b]) begin
        release_buffer = release_buffer | writer_buffer[b];
      end
      if (writer_active[b]) begin
        writing = writing | writer_buffer[b];
      end
    end
  end

  assign active = |writer_active;

  // ASSERTIONS
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(read_request[0] & read_request[1]))
        else $error("both banks read in one cycle");
    end
  end

endmodule
