// Two-entry first stage of the collector, owned by one channel at a time.
module dint_slice #(
  parameter int SOURCES = 4,
  parameter int WIDTH = 440,
  parameter int LAST_BIT = 432,
  parameter int GROUP_WIDTH = 64
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     grant_valid,   // grant register of the arbiter, for this port
  input  logic [SOURCES-1:0]       grant_select,  // one-hot channel of the grant
  input  logic [SOURCES-1:0]       source_valid,
  input  logic [SOURCES*WIDTH-1:0] source_word,
  output logic [SOURCES-1:0]       source_ready,  // next value of each channel's ready flop
  output logic                     closed,        // last word accepted
  output logic                     out_valid,
  output logic [WIDTH-1:0]         out_word,
  input  logic                     out_ready      // ready flop of stage B, relayed here
);

  localparam int GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  logic               open_valid;
  logic [SOURCES-1:0] open_select;
  logic               ready_relay;
  logic [SOURCES-1:0] select;
  logic [SOURCES-1:0] select_next;
  logic               ready;
  logic               skid_valid;
  logic               skid_valid_next;
  logic               out_valid_next;
  logic [SOURCES-1:0] source_last;
  logic [SOURCES-1:0] ready_taken;
  logic [SOURCES-1:0] ready_held;
  logic               in_valid;
  logic               accept;
  logic               fill;
  logic               last_accepted;

  // Copies of the control registers for each group of data bits
  logic [SOURCES-1:0] group_select [GROUPS];
  logic [GROUPS-1:0]  group_skid_valid;
  logic [GROUPS-1:0]  group_out_valid;
  logic [GROUPS-1:0]  group_ready_relay;

  // GRANT COPY AND READY RELAY
  // Stage B's ready is registered here once more, so that its long wire ends at a flop and not at the load
  // selects of the output register. Stage B delays its own copy by the same edge, so both ends see one ready.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      open_valid <= 1'b0;
      ready_relay <= 1'b0;
      group_ready_relay <= '0;
    end else begin
      open_valid <= grant_valid;
      ready_relay <= out_ready;
      group_ready_relay <= {GROUPS{out_ready}};
    end
  end

  always_ff @(posedge clock) begin
    open_select <= grant_select;
  end

  // SOURCE CONTROL
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_last[s] = source_word[s*WIDTH + LAST_BIT];
    end
  end

  assign in_valid = |(source_valid & select);
  assign accept = in_valid & ready;
  assign last_accepted = ready & (|(source_valid & source_last & select));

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
  // The ready flops assume that a ready slice takes a word, so that the far valid of the sender stays out of
  // their paths. That costs a one-cycle bubble only when the slice is stalled and its sender has nothing.
  assign fill = skid_valid | accept;
  assign skid_valid_next = ready_relay ? 1'b0 : (out_valid & fill);
  assign out_valid_next = ready_relay ? fill : (out_valid | fill);
  assign ready_taken = select_next;
  assign ready_held = select_next & {SOURCES{~(out_valid & (skid_valid | ready))}};
  assign source_ready = ready_relay ? ready_taken : ready_held;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select <= '0;
      ready <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
      closed <= 1'b0;
    end else begin
      select <= select_next;
      ready <= |source_ready;
      skid_valid <= skid_valid_next;
      out_valid <= out_valid_next;
      closed <= last_accepted;
    end
  end

  // Each copy loads from the same next state as its main register and drives only its own group of bits, which
  // keeps the fan-out of a copy near 64.
  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!reset_n) begin
        group_select[g] <= '0;
        group_skid_valid[g] <= 1'b0;
        group_out_valid[g] <= 1'b0;
      end else begin
        group_select[g] <= select_next;
        group_skid_valid[g] <= skid_valid_next;
        group_out_valid[g] <= out_valid_next;
      end
    end
  end

  // ENTRY DATA
  // A gate stays shut while the slice is closed and empty.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int LOW = g * GROUP_WIDTH;
    localparam int SIZE = (WIDTH - LOW < GROUP_WIDTH) ? WIDTH - LOW : GROUP_WIDTH;

    logic [SIZE-1:0] in_part;
    logic [SIZE-1:0] skid_part;
    logic [SIZE-1:0] out_part;
    logic            group_open;
    logic            out_load;
    logic            skid_enable;
    logic            out_clock;
    logic            skid_clock;

    // Source select
    always_comb begin
      in_part = '0;
      for (int s = 0; s < SOURCES; s++) begin
        in_part = in_part | (source_word[s*WIDTH + LOW +: SIZE] & {SIZE{group_select[g][s]}});
      end
    end

    // Gates
    assign group_open = (|group_select[g]) | group_skid_valid[g];
    assign out_load = group_ready_relay[g] | ~group_out_valid[g] | ~reset_n;
    assign skid_enable = (|group_select[g]) & ~group_skid_valid[g];

    dint_clock_gate u_out_gate (
      .clock       (clock),
      .enable      (group_open),
      .reset       (~reset_n),
      .scan_en     (scan_en),
      .gated_clock (out_clock)
    );

    dint_clock_gate u_skid_gate (
      .clock       (clock),
      .enable      (skid_enable),
      .reset       (1'b0),
      .scan_en     (scan_en),
      .gated_clock (skid_clock)
    );

    // Entries
    always_ff @(posedge skid_clock) begin
      skid_part <= in_part;
    end

    always_ff @(posedge out_clock) begin
      if (out_load) begin
        out_part <= group_skid_valid[g] ? skid_part : in_part;
      end
    end

    assign out_word[LOW +: SIZE] = out_part;
  end

endmodule
