// Three-entry collector stage at a decoder port, fed by the first stages over a relayed ready.
module dint_port_slice #(
  parameter int SOURCES = 2,
  parameter int WIDTH = 441,
  parameter int LAST_BIT = 432,
  parameter int GROUP_WIDTH = 64,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     grant_valid,   // grant register of the arbiter, for this port
  input  logic [SOURCES-1:0]       grant_select,  // one-hot first stage of the grant
  input  logic [SOURCES-1:0]       source_valid,
  input  logic [SOURCES*WIDTH-1:0] source_word,
  output logic                     source_ready,  // registered, and relayed again at every first stage
  output logic                     delivered,     // last word taken downstream
  output logic                     out_valid,
  output logic [WIDTH-1:0]         out_word,
  input  logic                     out_ready
);

  localparam int GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  logic               open_valid;
  logic [SOURCES-1:0] open_select;
  logic [SOURCES-1:0] select;
  logic [SOURCES-1:0] select_next;
  logic               ready_delayed;              // equals the relay at the first stages
  logic [SOURCES-1:0] source_last;
  logic               in_valid;
  logic               accept;
  logic               last_accepted;

  logic [1:0]         skid_valid;                 // two skid entries, used as a ring
  logic               skid_any;
  logic [1:0]         skid_count;
  logic               read_pointer;
  logic               write_pointer;
  logic [1:0]         read_entry;
  logic [1:0]         write_entry;
  logic               store_taken;
  logic               store_held;

  (* keep *) logic               out_valid_taken;
  (* keep *) logic               out_valid_held;
  (* keep *) logic [1:0]         skid_valid_taken;
  (* keep *) logic [1:0]         skid_valid_held;
  (* keep *) logic               read_pointer_taken;
  (* keep *) logic               write_pointer_taken;
  (* keep *) logic               write_pointer_held;
  (* keep *) logic               ready_taken;
  (* keep *) logic               ready_held;
  (* keep *) logic [SOURCES+1:0] pick_taken;
  (* keep *) logic [SOURCES+1:0] pick_held;

  logic               out_valid_next;
  logic [1:0]         skid_valid_next;
  logic               read_pointer_next;
  logic               write_pointer_next;
  logic [SOURCES+1:0] pick_next;                  // source of the next output word, one-hot

  // Copies of the control registers for each group of data bits
  logic [SOURCES-1:0] group_select [GROUPS];
  logic [1:0]         group_skid_valid [GROUPS];
  logic [SOURCES+1:0] group_pick [GROUPS];
  logic [GROUPS-1:0]  group_write_pointer;
  logic [GROUPS-1:0]  group_out_valid;

  // GRANT COPY
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= grant_valid;
    end
  end

  always_ff @(posedge clock) begin
    open_select <= grant_select;
  end

  // SOURCE CONTROL
  // A first stage sends while its relay of source_ready is high, so a word is taken here on the same delayed
  // copy, and both ends agree on every transfer.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_last[s] = source_word[s*WIDTH + LAST_BIT];
    end
  end

  assign in_valid = |(source_valid & select);
  assign accept = in_valid & ready_delayed;
  assign last_accepted = ready_delayed & (|(source_valid & source_last & select));

  // OWNERSHIP
  always_comb begin
    if (open_valid) begin
      select_next = open_select;
    end else if (last_accepted) begin
      select_next = '0;
    end else begin
      select_next = select;
    end
  end

  // ENTRY CONTROL
  // The output register is the head. A word that finds it busy goes to the skid entry at the write pointer,
  // and the output reloads from the read pointer. Every next state is formed for a taken and for a held output
  // word, and out_ready picks one last, so that the decoder's ready passes only the final multiplexer. The taken
  // and held states are kept nets, or synthesis would fold the ready in ahead of their logic.
  assign skid_any = |skid_valid;
  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
  assign read_entry = read_pointer ? 2'b10 : 2'b01;
  assign write_entry = write_pointer ? 2'b10 : 2'b01;
  assign store_taken = accept & skid_any;
  assign store_held = accept & out_valid;

  assign out_valid_taken = skid_any | accept;
  assign skid_valid_taken = (skid_valid & ~(read_entry & {2{skid_any}})) | (write_entry & {2{store_taken}});
  assign read_pointer_taken = read_pointer ^ skid_any;
  assign write_pointer_taken = write_pointer ^ store_taken;

  assign out_valid_held = out_valid | accept;
  assign skid_valid_held = skid_valid | (write_entry & {2{store_held}});
  assign write_pointer_held = write_pointer ^ store_held;

  // Two words can be on their way when this stage stops, one sent on the delayed ready and one on the ready
  // that the first stage has not yet seen. The ready therefore rises only while the entries can hold both, and
  // a word on its way is counted as if it came.
  assign ready_taken = (|select_next) & (3'(skid_count) + 3'(ready_delayed) + 3'(source_ready) <= 3'd2);
  assign ready_held = (|select_next) & (3'(out_valid) + 3'(skid_count) + 3'(ready_delayed) + 3'(source_ready) <= 3'd2);

  // The output register's source is decoded here and registered one-hot, so that the data path meets only an
  // AND-OR after its flops.
  assign pick_taken = {
    (skid_valid_taken != 2'b00) & read_pointer_taken,
    (skid_valid_taken != 2'b00) & ~read_pointer_taken,
    select_next & {SOURCES{(skid_valid_taken == 2'b00)}}
  };
  assign pick_held = {
    (skid_valid_held != 2'b00) & read_pointer,
    (skid_valid_held != 2'b00) & ~read_pointer,
    select_next & {SOURCES{(skid_valid_held == 2'b00)}}
  };

  assign out_valid_next = out_ready ? out_valid_taken : out_valid_held;
  assign skid_valid_next = out_ready ? skid_valid_taken : skid_valid_held;
  assign read_pointer_next = out_ready ? read_pointer_taken : read_pointer;
  assign write_pointer_next = out_ready ? write_pointer_taken : write_pointer_held;
  assign pick_next = out_ready ? pick_taken : pick_held;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select <= '0;
      source_ready <= 1'b0;
      ready_delayed <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      delivered <= 1'b0;
    end else begin
      select <= select_next;
      source_ready <= out_ready ? ready_taken : ready_held;
      ready_delayed <= source_ready;
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer_next;
      delivered <= out_valid & out_ready & out_word[LAST_BIT];
    end
  end

  // Each copy loads from the same next state as its main register and drives only its own group of bits.
  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!reset_n) begin
        group_select[g] <= '0;
        group_skid_valid[g] <= '0;
        group_pick[g] <= '0;
        group_write_pointer[g] <= 1'b0;
        group_out_valid[g] <= 1'b0;
      end else begin
        group_select[g] <= select_next;
        group_skid_valid[g] <= skid_valid_next;
        group_pick[g] <= pick_next;
        group_write_pointer[g] <= write_pointer_next;
        group_out_valid[g] <= out_valid_next;
      end
    end
  end

  // ENTRY DATA
  // Every gate opens on registered state alone, and out_ready picks load or hold at each bit of the output
  // register. A gate sees the clock a buffer tree ahead of its registers, so an enable taken from the late ready
  // would miss setup there. The skid entries never wait for out_ready. The free entry at the write pointer
  // takes every word that arrives, and only the control flops decide whether that copy is kept.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int LOW = g * GROUP_WIDTH;
    localparam int SIZE = (WIDTH - LOW < GROUP_WIDTH) ? WIDTH - LOW : GROUP_WIDTH;
    localparam logic [SIZE-1:0] GROUP_RESET = RESET_MASK[LOW +: SIZE];

    logic [SIZE-1:0] in_part;
    logic [SIZE-1:0] skid0_part;
    logic [SIZE-1:0] skid1_part;
    logic [1:0]      skid_enable;
    logic [1:0]      skid_clock;
    logic [SIZE-1:0] out_part;
    logic            group_open;
    logic            out_clock;
    (* keep *) logic [SIZE-1:0] out_next;
    (* keep *) logic            load_free;
    (* keep *) logic            out_load;

    // Source select
    always_comb begin
      in_part = '0;
      for (int s = 0; s < SOURCES; s++) begin
        in_part = in_part | (source_word[s*WIDTH + LOW +: SIZE] & {SIZE{group_select[g][s]}});
      end
    end

    // Skid entries
    assign skid_enable[0] = (|group_select[g]) & ~group_skid_valid[g][0] & ~group_write_pointer[g];
    assign skid_enable[1] = (|group_select[g]) & ~group_skid_valid[g][1] & group_write_pointer[g];

    dint_clock_gate u_skid0_gate (
      .clock       (clock),
      .enable      (skid_enable[0]),
      .reset       (1'b0),
      .scan_en     (scan_en),
      .gated_clock (skid_clock[0])
    );

    dint_clock_gate u_skid1_gate (
      .clock       (clock),
      .enable      (skid_enable[1]),
      .reset       (1'b0),
      .scan_en     (scan_en),
      .gated_clock (skid_clock[1])
    );

    always_ff @(posedge skid_clock[0]) begin
      skid0_part <= in_part;
    end

    always_ff @(posedge skid_clock[1]) begin
      skid1_part <= in_part;
    end

    // Output register
    always_comb begin
      out_next = (skid0_part & {SIZE{group_pick[g][SOURCES]}}) | (skid1_part & {SIZE{group_pick[g][SOURCES+1]}});
      for (int s = 0; s < SOURCES; s++) begin
        out_next = out_next | (source_word[s*WIDTH + LOW +: SIZE] & {SIZE{group_pick[g][s]}});
      end
    end

    // The load terms other than out_ready come from flops. They, the load and the next word are kept nets, so
    // that synthesis leaves the decoder's late ready one gate ahead of each bit's select and merges neither
    // the other terms nor the source select in behind it.
    assign group_open = (|group_select[g]) | (|group_skid_valid[g]);
    assign load_free = ~group_out_valid[g] | ~reset_n;
    assign out_load = out_ready | load_free;

    dint_clock_gate u_out_gate (
      .clock       (clock),
      .enable      (group_open),
      .reset       (~reset_n),
      .scan_en     (scan_en),
      .gated_clock (out_clock)
    );

    // Only the sideband bits named in RESET_MASK are cleared, so that the port shows no unknown flag after reset
    // and the reset reaches no data bit.
    always_ff @(posedge out_clock) begin
      if (out_load) begin
        out_part <= out_next & ~(GROUP_RESET & {SIZE{~reset_n}});
      end
    end

    assign out_word[LOW +: SIZE] = out_part;
  end

  bit reset_seen = 1'b0;                     // assertions only

  // ASSERTIONS
  // The checks start once a reset has been seen, since state from an unknown start means nothing.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n & reset_seen) begin
      assert (!(accept & (&skid_valid)))
        else $error("stage B took a word with both skid entries full");
      assert (!(ready_delayed & (|(source_valid & ~select))))
        else $error("a first stage sent a word that stage B does not select");
    end
  end

endmodule
