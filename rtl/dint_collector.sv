// Collector of the channels' codeword ports onto the four decoder ports.
module dint_collector #(
  parameter int CHANNELS = 8
) (
  input  logic                  clock,
  input  logic                  reset_a0_n,       // first stages of rows 0 and 1
  input  logic                  reset_a1_n,       // first stages of rows 2 and 3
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
  localparam int FIRST_WIDTH = WIDTH - 1;           // the top channel bit names the first stage
  localparam int LAST_BIT = 432;
  localparam int FIRST_BIT = 433;
  localparam int NORTH = CHANNELS - 4;              // channels of rows 2 and 3
  localparam int STAGES = (NORTH > 0) ? 2 : 1;      // first stages of a port
  localparam logic [WIDTH-1:0] SIDEBAND = {9'h1FF, 432'h0};

  logic [WIDTH-1:0]            channel_word [CHANNELS];
  logic [4*FIRST_WIDTH-1:0]    source_word_a0;
  logic [CHANNELS-1:0]         ready_channel [4];
  logic [CHANNELS-1:0]         ready_next_channel;
  logic [STAGES-1:0]           grant_stage;
  logic [3:0]                  closed_a0;
  logic [3:0]                  closed_a1;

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

  for (genvar c = 0; c < 4; c++) begin : gen_word_a0
    assign source_word_a0[c*FIRST_WIDTH +: FIRST_WIDTH] = channel_word[c][FIRST_WIDTH-1:0];
  end

  // First stage of each grant at stage B
  assign grant_stage[0] = |grant_channel[3:0];
  if (NORTH > 0) begin : gen_grant_north
    assign grant_stage[1] = |grant_channel[CHANNELS-1:4];
  end

  // STAGES OF EACH PORT
  for (genvar p = 0; p < 4; p++) begin : gen_port
    logic [STAGES-1:0]            valid_first;
    logic [STAGES*WIDTH-1:0]      word_first;
    logic [FIRST_WIDTH-1:0]       word_a0;
    logic [WIDTH-1:0]             word_b;
    logic                         ready_b;

    dint_slice #(
      .SOURCES  (4),
      .WIDTH    (FIRST_WIDTH),
      .LAST_BIT (LAST_BIT)
    ) u_stage_a0 (
      .clock        (clock),
      .reset_n      (reset_a0_n),
      .scan_en      (scan_en),
      .grant_valid  (grant_valid & grant_port[p]),
      .grant_select (grant_channel[3:0]),
      .source_valid (cw_valid[3:0]),
      .source_word  (source_word_a0),
      .source_ready (ready_channel[p][3:0]),
      .closed       (closed_a0[p]),
      .out_valid    (valid_first[0]),
      .out_word     (word_a0),
      .out_ready    (ready_b)
    );

    assign word_first[0 +: WIDTH] = {1'b0, word_a0};

    if (NORTH > 0) begin : gen_north
      logic [NORTH*FIRST_WIDTH-1:0] source_word_a1;
      logic [FIRST_WIDTH-1:0]       word_a1;

      for (genvar n = 0; n < NORTH; n++) begin : gen_word_a1
        assign source_word_a1[n*FIRST_WIDTH +: FIRST_WIDTH] = channel_word[n+4][FIRST_WIDTH-1:0];
      end

      dint_slice #(
        .SOURCES  (NORTH),
        .WIDTH    (FIRST_WIDTH),
        .LAST_BIT (LAST_BIT)
      ) u_stage_a1 (
        .clock        (clock),
        .reset_n      (reset_a1_n),
        .scan_en      (scan_en),
        .grant_valid  (grant_valid & grant_port[p]),
        .grant_select (grant_channel[CHANNELS-1:4]),
        .source_valid (cw_valid[CHANNELS-1:4]),
        .source_word  (source_word_a1),
        .source_ready (ready_channel[p][CHANNELS-1:4]),
        .closed       (closed_a1[p]),
        .out_valid    (valid_first[1]),
        .out_word     (word_a1),
        .out_ready    (ready_b)
      );

      assign word_first[WIDTH +: WIDTH] = {1'b1, word_a1};
    end else begin : gen_no_north
      assign closed_a1[p] = 1'b0;
    end

    dint_port_slice #(
      .SOURCES    (STAGES),
      .WIDTH      (WIDTH),
      .LAST_BIT   (LAST_BIT),
      .RESET_MASK (SIDEBAND)
    ) u_stage_b (
      .clock        (clock),
      .reset_n      (reset_north_n),
      .scan_en      (scan_en),
      .grant_valid  (grant_valid & grant_port[p]),
      .grant_select (grant_stage),
      .source_valid (valid_first),
      .source_word  (word_first),
      .source_ready (ready_b),
      .delivered    (delivered[p]),
      .out_valid    (dec_valid[p]),
      .out_word     (word_b),
      .out_ready    (dec_ready[p])
    );

    assign dec_first[p] = word_b[FIRST_BIT];
    assign dec_last[p] = word_b[LAST_BIT];
    assign dec_profile[4*p +: 4] = word_b[437:434];
    assign dec_channel[3*p +: 3] = word_b[440:438];
    assign dec_data[432*p +: 432] = word_b[431:0];
  end

  // READY FLOPS TOWARDS THE CHANNELS
  // A channel is open at one port at most, so its ready is the OR over the ports of its first stage.
  always_comb begin
    ready_next_channel = '0;
    for (int p = 0; p < 4; p++) begin
      ready_next_channel = ready_next_channel | ready_channel[p];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_a0_n) begin
      cw_ready[3:0] <= '0;
    end else begin
      cw_ready[3:0] <= ready_next_channel[3:0];
    end
  end

  if (NORTH > 0) begin : gen_ready_north
    always_ff @(posedge clock) begin
      if (!reset_a1_n) begin
        cw_ready[CHANNELS-1:4] <= '0;
      end else begin
        cw_ready[CHANNELS-1:4] <= ready_next_channel[CHANNELS-1:4];
      end
    end
  end

  // CLOSE TOWARDS THE ARBITER
  assign closed = closed_a0 | closed_a1;

endmodule
