// Collector of the channels' codeword ports onto the four decoder ports.
module dint_collector #(
  parameter int CHANNELS = 8
) (
  input  logic                  clock,
  input  logic                  reset_middle_n,   // stage A, between rows 1 and 2
  input  logic                  reset_north_n,    // stage B, north band
  input  logic                  scan_en,

  // Channel codeword ports
  input  logic [CHANNELS-1:0]     cw_valid,
  input  logic [CHANNELS-1:0]     cw_first,
  input  logic [CHANNELS-1:0]     cw_last,
  input  logic [4*CHANNELS-1:0]   cw_profile,
  input  logic [432*CHANNELS-1:0] cw_data,
  output logic [CHANNELS-1:0]     cw_ready,

  // Arbiter
  input  logic                  grant_valid,
  input  logic [3:0]            grant_port,       // one-hot
  input  logic [CHANNELS-1:0]   grant_channel,    // one-hot
  output logic [3:0]            closed,           // first stage accepted the last word
  output logic [3:0]            delivered,        // last word taken at the decoder port

  // Decoder ports
  output logic [3:0]            dec_valid,
  output logic [3:0]            dec_first,
  output logic [3:0]            dec_last,
  output logic [11:0]           dec_channel,
  output logic [15:0]           dec_profile,
  output logic [1727:0]         dec_data,
  input  logic [3:0]            dec_ready
);

  localparam int WIDTH = 441;
  localparam int WIDTH_A = WIDTH - 1;               // channels 0 to 3 leave the top channel bit at 0
  localparam int LAST_BIT = 432;
  localparam int FIRST_BIT = 433;
  localparam int NORTH = CHANNELS - 4;              // channels of rows 2 and 3
  localparam int SOURCES_B = NORTH + 1;             // stage A and the north channels
  localparam logic [WIDTH-1:0] SIDEBAND = {9'h1FF, 432'h0};

  logic [WIDTH-1:0]       channel_word [CHANNELS];
  logic [4*WIDTH_A-1:0]   source_word_a;
  logic [SOURCES_B*WIDTH-1:0] source_word_b [4];
  logic [SOURCES_B-1:0]   source_valid_b [4];

  logic                   grant_middle_valid;
  logic [3:0]             grant_middle_port;
  logic [3:0]             grant_middle_channel;
  logic                   grant_north_valid;
  logic [3:0]             grant_north_port;
  logic [CHANNELS-1:0]    grant_north_channel;
  logic [SOURCES_B-1:0]   open_select_b;

  logic [3:0]             ready_taken_a [4];
  logic [3:0]             ready_held_a [4];
  logic [SOURCES_B-1:0]   ready_taken_b [4];
  logic [SOURCES_B-1:0]   ready_held_b [4];
  logic [CHANNELS-1:0]    ready_next_channel;
  logic [3:0]             closed_a;
  logic [3:0]             closed_b;
  logic [3:0]             valid_a;
  logic [WIDTH_A-1:0]     word_a [4];
  logic [WIDTH-1:0]       word_b [4];
  logic [3:0]             ready_a;                  // stage B ready towards stage A
  logic [3:0]             from_middle;              // port open for a channel of rows 0 and 1

  // CODEWORD WORDS WITH CHANNEL TAG
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_word
    assign channel_word[c] = {
      3'(c),
      cw_profile[4*c +: 4],
      cw_first[c],
      cw_last[c],
      cw_data[432*c +: 432]
    };
  end

  for (genvar c = 0; c < 4; c++) begin : gen_word_a
    assign source_word_a[c*WIDTH_A +: WIDTH_A] = channel_word[c][WIDTH_A-1:0];
  end

  for (genvar p = 0; p < 4; p++) begin : gen_word_b
    assign source_word_b[p][0 +: WIDTH] = {1'b0, word_a[p]};
    assign source_valid_b[p][0] = valid_a[p];
    for (genvar n = 0; n < NORTH; n++) begin : gen_north
      assign source_word_b[p][(n+1)*WIDTH +: WIDTH] = channel_word[n+4];
      assign source_valid_b[p][n+1] = cw_valid[n+4];
    end
  end

  // GRANT COPIES AT EACH STAGE
  always_ff @(posedge clock) begin
    if (!reset_middle_n) begin
      grant_middle_valid <= 1'b0;
    end else begin
      grant_middle_valid <= grant_valid & (|grant_channel[3:0]);
    end
  end

  always_ff @(posedge clock) begin
    grant_middle_port <= grant_port;
    grant_middle_channel <= grant_channel[3:0];
  end

  always_ff @(posedge clock) begin
    if (!reset_north_n) begin
      grant_north_valid <= 1'b0;
    end else begin
      grant_north_valid <= grant_valid;
    end
  end

  always_ff @(posedge clock) begin
    grant_north_port <= grant_port;
    grant_north_channel <= grant_channel;
  end

  assign open_select_b[0] = |grant_north_channel[3:0];
  if (NORTH > 0) begin : gen_open_north
    assign open_select_b[SOURCES_B-1:1] = grant_north_channel[CHANNELS-1:4];
  end

  // STAGE A AND STAGE B OF EACH PORT
  for (genvar p = 0; p < 4; p++) begin : gen_port
    dint_slice #(
      .SOURCES    (4),
      .WIDTH      (WIDTH_A),
      .LAST_BIT   (LAST_BIT),
      .RESET_MASK ('0)
    ) u_stage_a (
      .clock        (clock),
      .reset_n      (reset_middle_n),
      .scan_en      (scan_en),
      .open_valid   (grant_middle_valid & grant_middle_port[p]),
      .open_select  (grant_middle_channel),
      .source_valid (cw_valid[3:0]),
      .source_word  (source_word_a),
      .ready_taken  (ready_taken_a[p]),
      .ready_held   (ready_held_a[p]),
      .closed       (closed_a[p]),
      .delivered    (),
      .out_valid    (valid_a[p]),
      .out_word     (word_a[p]),
      .out_ready    (ready_a[p])
    );

    dint_slice #(
      .SOURCES    (SOURCES_B),
      .WIDTH      (WIDTH),
      .LAST_BIT   (LAST_BIT),
      .RESET_MASK (SIDEBAND)
    ) u_stage_b (
      .clock        (clock),
      .reset_n      (reset_north_n),
      .scan_en      (scan_en),
      .open_valid   (grant_north_valid & grant_north_port[p]),
      .open_select  (open_select_b),
      .source_valid (source_valid_b[p]),
      .source_word  (source_word_b[p]),
      .ready_taken  (ready_taken_b[p]),
      .ready_held   (ready_held_b[p]),
      .closed       (closed_b[p]),
      .delivered    (delivered[p]),
      .out_valid    (dec_valid[p]),
      .out_word     (word_b[p]),
      .out_ready    (dec_ready[p])
    );

    assign dec_first[p] = word_b[p][FIRST_BIT];
    assign dec_last[p] = word_b[p][LAST_BIT];
    assign dec_profile[4*p +: 4] = word_b[p][437:434];
    assign dec_channel[3*p +: 3] = word_b[p][440:438];
    assign dec_data[432*p +: 432] = word_b[p][431:0];
  end

  // READY FLOPS TOWARDS STAGE A
  // Each ready is chosen last by the ready from downstream, so that dec_ready passes one gate to these flops.
  always_ff @(posedge clock) begin
    if (!reset_north_n) begin
      ready_a <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        ready_a[p] <= dec_ready[p] ? ready_taken_b[p][0] : ready_held_b[p][0];
      end
    end
  end

  // READY FLOPS TOWARDS THE CHANNELS
  // The held case is part of the taken case, so each port gives held | (taken & ready), and the ready from
  // downstream enters at the last AND-OR.
  always_comb begin
    ready_next_channel = '0;
    for (int p = 0; p < 4; p++) begin
      ready_next_channel[3:0] = ready_next_channel[3:0] | ready_held_a[p] | (ready_taken_a[p] & {4{ready_a[p]}});
      for (int n = 0; n < NORTH; n++) begin
        ready_next_channel[n+4] = ready_next_channel[n+4] | ready_held_b[p][n+1] | (ready_taken_b[p][n+1] & dec_ready[p]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_middle_n) begin
      cw_ready[3:0] <= '0;
    end else begin
      cw_ready[3:0] <= ready_next_channel[3:0];
    end
  end

  if (NORTH > 0) begin : gen_ready_north
    always_ff @(posedge clock) begin
      if (!reset_north_n) begin
        cw_ready[CHANNELS-1:4] <= '0;
      end else begin
        cw_ready[CHANNELS-1:4] <= ready_next_channel[CHANNELS-1:4];
      end
    end
  end

  // FIRST STAGE CLOSE
  // Stage B also closes on the last word that stage A passes on, and that second pulse must not reach the arbiter.
  always_ff @(posedge clock) begin
    for (int p = 0; p < 4; p++) begin
      if (grant_north_valid & grant_north_port[p]) begin
        from_middle[p] <= |grant_north_channel[3:0];
      end
    end
  end

  assign closed = closed_a | (closed_b & ~from_middle);

endmodule
