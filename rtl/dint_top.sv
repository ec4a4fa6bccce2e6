// Deinterleaver top with its channel partitions and the shared spine.
module dint_top #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,

  // Demapper ports
  input  logic [NUM_CHANNELS-1:0]    dm_valid,
  input  logic [NUM_CHANNELS-1:0]    dm_header,
  input  logic [4*NUM_CHANNELS-1:0]  dm_count,
  input  logic [84*NUM_CHANNELS-1:0] dm_data,
  output logic [NUM_CHANNELS-1:0]    dm_ready,

  // Decoder ports
  output logic [3:0]                 dec_valid,
  output logic [3:0]                 dec_first,
  output logic [3:0]                 dec_last,
  output logic [11:0]                dec_channel,
  output logic [15:0]                dec_profile,
  output logic [1727:0]              dec_data,
  input  logic [3:0]                 dec_ready,

  // AHB-Lite
  input  logic                       ahb_sel,
  input  logic                       ahb_write,
  input  logic                       ahb_ready,
  input  logic [11:0]                ahb_addr,
  input  logic [1:0]                 ahb_trans,
  input  logic [2:0]                 ahb_size,
  input  logic [31:0]                ahb_wdata,
  output logic [31:0]                ahb_rdata,
  output logic                       ahb_readyout,
  output logic                       ahb_resp,

  // Scan
  input  logic                       scan_en,
  input  logic [4*NUM_CHANNELS+4:0]  scan_in,
  output logic [4*NUM_CHANNELS+4:0]  scan_out
);

  localparam int N = NUM_CHANNELS;
  localparam int COUNTERS = 3 * N + 4;
  localparam int RESET_DEPTH = 3;
  localparam int LATE_RESET_DEPTH = 16;

  logic                   core_reset_sync_n;
  logic                   reset_a0_n;
  logic                   reset_a1_n;
  logic                   reset_north_n;
  logic                   reset_south_n;
  logic                   reset_late_n;

  logic [N-1:0]           cw_valid;
  logic [N-1:0]           cw_first;
  logic [N-1:0]           cw_last;
  logic [4*N-1:0]         cw_profile;
  logic [432*N-1:0]       cw_data;
  logic [N-1:0]           cw_ready;
  logic [N-1:0]           cw_req;
  logic [N-1:0]           stat_dropped;
  logic [N-1:0]           stat_errored;

  logic [N-1:0]           request;
  logic [N-1:0]           stored_event;
  logic [N-1:0]           dropped_event;
  logic [N-1:0]           errored_event;
  logic [3:0]             delivered_event;

  logic                   grant_valid;
  logic [3:0]             grant_port;
  logic [N-1:0]           grant_channel;
  logic [3:0]             closed;
  logic [3:0]             delivered;

  logic [N-1:0]           channel_enable;
  logic [16*N-1:0]        profile_mask;
  logic [N-1:0]           cfg_enable_south;
  logic [16*N-1:0]        cfg_profiles_south;
  logic [COUNTERS-1:0]    count_event;
  logic [32*COUNTERS-1:0] count;
  logic [32*COUNTERS-1:0] shadow;
  logic [COUNTERS-1:0]    shadow_valid;

  // CORE RESET
  dint_reset_sync u_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_sync_n)
  );

  dint_reset_pipe #(.DEPTH(RESET_DEPTH)) u_reset_a0 (
    .clock       (core_clk),
    .reset_in_n  (core_reset_sync_n),
    .reset_out_n (reset_a0_n)
  );

  dint_reset_pipe #(.DEPTH(RESET_DEPTH)) u_reset_a1 (
    .clock       (core_clk),
    .reset_in_n  (core_reset_sync_n),
    .reset_out_n (reset_a1_n)
  );

  dint_reset_pipe #(.DEPTH(RESET_DEPTH)) u_reset_north (
    .clock       (core_clk),
    .reset_in_n  (core_reset_sync_n),
    .reset_out_n (reset_north_n)
  );

  dint_reset_pipe #(.DEPTH(RESET_DEPTH)) u_reset_south (
    .clock       (core_clk),
    .reset_in_n  (core_reset_sync_n),
    .reset_out_n (reset_south_n)
  );

  // The counter handshake is cleared 16 cycles after the rest, when hclk can no longer be sampling its last word.
  dint_reset_pipe #(.DEPTH(LATE_RESET_DEPTH)) u_reset_late (
    .clock       (core_clk),
    .reset_in_n  (reset_south_n),
    .reset_out_n (reset_late_n)
  );

  // CHANNEL PARTITIONS
  // The last register of the reset pipeline, the configuration relay and the first stat register of each
  // channel stand at its partition's pins, and its request register at the first stage of its rows.
  for (genvar c = 0; c < N; c++) begin : gen_channel
    logic        channel_reset_pipe_n;
    logic        channel_reset_n;
    logic        cfg_enable;
    logic [15:0] cfg_profiles;
    logic [1:0]  stat_at_pins;

    dint_reset_pipe #(.DEPTH(RESET_DEPTH-1)) u_reset_channel (
      .clock       (core_clk),
      .reset_in_n  (core_reset_sync_n),
      .reset_out_n (channel_reset_pipe_n)
    );

    dint_reset_pipe #(.DEPTH(1)) u_reset_relay (
      .clock       (core_clk),
      .reset_in_n  (channel_reset_pipe_n),
      .reset_out_n (channel_reset_n)
    );

    // Configuration relay
    dint_delay #(.WIDTH(17), .DEPTH(1)) u_cfg_relay (
      .clock    (core_clk),
      .data_in  ({cfg_enable_south[c], cfg_profiles_south[16*c +: 16]}),
      .data_out ({cfg_enable, cfg_profiles})
    );

    dint_channel u_channel (
      .core_clk     (core_clk),
      .core_rst_n   (channel_reset_n),
      .scan_en      (scan_en),
      .scan_in      (scan_in[4*c +: 4]),
      .scan_out     (scan_out[4*c +: 4]),
      .dm_valid     (dm_valid[c]),
      .dm_header    (dm_header[c]),
      .dm_count     (dm_count[4*c +: 4]),
      .dm_data      (dm_data[84*c +: 84]),
      .dm_ready     (dm_ready[c]),
      .cw_valid     (cw_valid[c]),
      .cw_first     (cw_first[c]),
      .cw_last      (cw_last[c]),
      .cw_profile   (cw_profile[4*c +: 4]),
      .cw_data      (cw_data[432*c +: 432]),
      .cw_ready     (cw_ready[c]),
      .cw_req       (cw_req[c]),
      .cfg_enable   (cfg_enable),
      .cfg_profiles (cfg_profiles),
      .stat_dropped (stat_dropped[c]),
      .stat_errored (stat_errored[c])
    );

    // Request and event relays
    dint_delay #(.WIDTH(1), .DEPTH(1)) u_request (
      .clock    (core_clk),
      .data_in  (cw_req[c]),
      .data_out (request[c])
    );

    dint_delay #(.WIDTH(1), .DEPTH(1)) u_stored_relay (
      .clock    (core_clk),
      .data_in  (request[c]),
      .data_out (stored_event[c])
    );

    dint_delay #(.WIDTH(2), .DEPTH(1)) u_stat_relay (
      .clock    (core_clk),
      .data_in  ({stat_dropped[c], stat_errored[c]}),
      .data_out (stat_at_pins)
    );

    dint_delay #(.WIDTH(2), .DEPTH(1)) u_stat_counter_relay (
      .clock    (core_clk),
      .data_in  (stat_at_pins),
      .data_out ({dropped_event[c], errored_event[c]})
    );
  end

  // SPINE SCAN
  // The spine chains are stitched in layout.
  assign scan_out[4*N+4:4*N] = '0;

  // COLLECTOR AND ARBITER
  dint_arbiter #(.CHANNELS(N)) u_arbiter (
    .clock         (core_clk),
    .reset_n       (reset_north_n),
    .request       (request),
    .closed        (closed),
    .delivered     (delivered),
    .grant_valid   (grant_valid),
    .grant_port    (grant_port),
    .grant_channel (grant_channel)
  );

  dint_collector #(.CHANNELS(N)) u_collector (
    .clock          (core_clk),
    .reset_a0_n     (reset_a0_n),
    .reset_a1_n     (reset_a1_n),
    .reset_north_n  (reset_north_n),
    .scan_en        (scan_en),
    .cw_valid       (cw_valid),
    .cw_first       (cw_first),
    .cw_last        (cw_last),
    .cw_profile     (cw_profile),
    .cw_data        (cw_data),
    .cw_ready       (cw_ready),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .grant_channel  (grant_channel),
    .closed         (closed),
    .delivered      (delivered),
    .dec_valid      (dec_valid),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_channel    (dec_channel),
    .dec_profile    (dec_profile),
    .dec_data       (dec_data),
    .dec_ready      (dec_ready)
  );

  // COUNTERS
  dint_delay #(.WIDTH(4), .DEPTH(2)) u_delivered_relay (
    .clock    (core_clk),
    .data_in  (delivered),
    .data_out (delivered_event)
  );

  assign count_event = {delivered_event, errored_event, dropped_event, stored_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    dint_counter u_counter (
      .clock     (core_clk),
      .reset_n   (reset_south_n),
      .scan_en   (scan_en),
      .increment (count_event[i]),
      .count     (count[32*i +: 32])
    );
  end

  dint_count_cdc #(.COUNTERS(COUNTERS)) u_count_cdc (
    .core_clk          (core_clk),
    .core_reset_n      (reset_south_n),
    .core_late_reset_n (reset_late_n),
    .count             (count),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .shadow            (shadow),
    .shadow_valid      (shadow_valid)
  );

  // REGISTER FILE
  dint_regfile #(.CHANNELS(N), .COUNTERS(COUNTERS)) u_regfile (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_sel        (ahb_sel),
    .ahb_write      (ahb_write),
    .ahb_ready      (ahb_ready),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_rdata      (ahb_rdata),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .channel_enable (channel_enable),
    .profile_mask   (profile_mask),
    .shadow         (shadow),
    .shadow_valid   (shadow_valid)
  );

  dint_cfg_cdc #(.CHANNELS(N)) u_cfg_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .channel_enable (channel_enable),
    .profile_mask   (profile_mask),
    .core_clk       (core_clk),
    .core_reset_n   (reset_south_n),
    .cfg_enable     (cfg_enable_south),
    .cfg_profiles   (cfg_profiles_south)
  );

endmodule
