// One deinterleaver channel from the demapper port to the codeword port.
module dint_channel
  import dint_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // DEMAPPER PORT
  input  logic                  dm_valid,
  input  logic                  dm_header,
  input  logic [3:0]            dm_count,
  input  logic [BEAT_WIDTH-1:0] dm_data,
  output logic                  dm_ready,

  // CODEWORD PORT
  output logic                  cw_valid,
  output logic                  cw_first,
  output logic                  cw_last,
  output logic [3:0]            cw_profile,
  output logic [WORD_WIDTH-1:0] cw_data,
  input  logic                  cw_ready,
  output logic                  cw_req,

  // CONFIGURATION AND STATISTICS
  input  logic                  cfg_enable,
  input  logic [15:0]           cfg_profiles,
  output logic                  stat_dropped,
  output logic                  stat_errored
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // RESET
  // The root and lane gates see the clock early, so they take their own
  // copies of the reset register, loaded alike, instead of its buffer tree.
  logic reset;
  logic root_reset;
  logic lane_reset;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
    root_reset <= !core_rst_n;
    lane_reset <= !core_rst_n;
  end

  // ROOT CLOCK GATE
  // The input unit and the slot table stay on the free-running clock. The
  // root gate sees the clock before the leaves, so its enable comes from
  // registers only: the wake register, and the head valid flop of the input
  // queue, which opens the gate in the cycle that a pin beat reaches the head.
  logic wake;
  logic wake_q;
  logic input_beat;
  logic root_enable;
  logic clock;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      wake_q <= 1'b0;
    end else begin
      wake_q <= wake;
    end
  end

  assign root_enable = wake_q | input_beat;

  dint_clock_gate u_root_gate (
    .clock       (core_clk),
    .enable      (root_enable),
    .reset       (root_reset),
    .scan_en     (scan_en),
    .gated_clock (clock)
  );

  // INPUT UNIT
  logic [1:0]            slot_free;
  logic                  allocate;
  logic                  allocate_slot;
  logic [3:0]            allocate_profile;
  logic                  allocate_info_empty;
  logic                  allocate_parity_empty;
  logic [1:0]            allocate_info_chunks;
  logic [2:0]            allocate_info_tail;
  logic                  commit;
  logic                  open_slot;
  logic                  discard;
  logic                  discard_pulse;
  logic                  discard_pulse_slot;
  logic                  gearbox_room;
  logic                  advance;
  logic [BEAT_WIDTH-1:0] beat_soft;
  logic [3:0]            beat_count;
  logic [3:0]            info_left_low;
  logic [15:0]           info_left_select;
  logic                  in_info;
  logic                  info_near_end;
  logic                  info_end;
  logic                  codeword_end;
  logic                  input_wake;

  dint_input u_input (
    .clock                 (core_clk),
    .reset                 (reset),
    .reset_request         (!core_rst_n),
    .scan_en               (scan_en),
    .dm_valid              (dm_valid),
    .dm_header             (dm_header),
    .dm_count              (dm_count),
    .dm_data               (dm_data),
    .dm_ready              (dm_ready),
    .cfg_enable            (cfg_enable),
    .cfg_profiles          (cfg_profiles),
    .cw_req                (cw_req),
    .stat_dropped          (stat_dropped),
    .stat_errored          (stat_errored),
    .slot_free             (slot_free),
    .allocate              (allocate),
    .allocate_slot         (allocate_slot),
    .allocate_profile      (allocate_profile),
    .allocate_info_empty   (allocate_info_empty),
    .allocate_parity_empty (allocate_parity_empty),
    .allocate_info_chunks  (allocate_info_chunks),
    .allocate_info_tail    (allocate_info_tail),
    .commit                (commit),
    .open_slot             (open_slot),
    .discard               (discard),
    .discard_pulse         (discard_pulse),
    .discard_pulse_slot    (discard_pulse_slot),
    .gearbox_room          (gearbox_room),
    .advance               (advance),
    .beat_soft             (beat_soft),
    .beat_count            (beat_count),
    .info_left_low         (info_left_low),
    .info_left_select      (info_left_select),
    .in_info               (in_info),
    .info_near_end         (info_near_end),
    .info_end              (info_end),
    .codeword_end          (codeword_end),
    .wake                  (input_wake),
    .beat_valid            (input_beat)
  );

  // SLOT TABLE
  logic              end_slot;
  logic              info_end_valid;
  logic [5:0]        info_end_group;
  logic [3:0]        info_end_quotient;
  logic [2:0]        info_end_residue;
  logic [2:0]        info_end_offset;
  logic              parity_end_valid;
  logic [5:0]        parity_end_group;
  logic [3:0]        parity_end_quotient;
  logic [2:0]        parity_end_residue;
  logic [2:0]        parity_end_offset;
  logic              staged_valid;
  logic [1:0]        written_valid;
  logic              written_slot [2];
  logic [5:0]        written_group [2];
  logic              read_ready;
  logic              read_ready_slot;
  logic              read_start;
  logic              read_done;
  logic              read_slot;
  logic [3:0]        slot_profile [2];
  logic              slot_info_empty [2];
  logic [5:0]        slot_info_group [2];
  logic [6:0]        slot_info_lane [2];
  logic [2:0]        slot_info_offset [2];
  logic [5:0]        slot_parity_group [2];
  logic [6:0]        slot_parity_lane [2];
  logic [2:0]        slot_parity_offset [2];
  logic [GROUPS-1:0] slot_written [2];
  logic              slots_holding;

  dint_slots u_slots (
    .clock                 (core_clk),
    .reset                 (reset),
    .allocate              (allocate),
    .allocate_slot         (allocate_slot),
    .allocate_profile      (allocate_profile),
    .allocate_info_empty   (allocate_info_empty),
    .allocate_parity_empty (allocate_parity_empty),
    .commit                (commit),
    .commit_slot           (open_slot),
    .discard               (discard),
    .discard_slot          (open_slot),
    .free                  (slot_free),
    .end_slot              (end_slot),
    .info_end_valid        (info_end_valid),
    .info_end_group        (info_end_group),
    .info_end_quotient     (info_end_quotient),
    .info_end_residue      (info_end_residue),
    .info_end_offset       (info_end_offset),
    .parity_end_valid      (parity_end_valid),
    .parity_end_group      (parity_end_group),
    .parity_end_quotient   (parity_end_quotient),
    .parity_end_residue    (parity_end_residue),
    .parity_end_offset     (parity_end_offset),
    .staged_valid          (staged_valid),
    .written_valid         (written_valid),
    .written_slot          (written_slot),
    .written_group         (written_group),
    .ready                 (read_ready),
    .ready_slot            (read_ready_slot),
    .read_start            (read_start),
    .read_done             (read_done),
    .read_slot             (read_slot),
    .profile               (slot_profile),
    .info_empty            (slot_info_empty),
    .info_group            (slot_info_group),
    .info_lane             (slot_info_lane),
    .info_offset           (slot_info_offset),
    .parity_group          (slot_parity_group),
    .parity_lane           (slot_parity_lane),
    .parity_offset         (slot_parity_offset),
    .written               (slot_written),
    .holding               (slots_holding)
  );

  // GEARBOX
  logic [BUFFERS-1:0]     buffer_busy;
  logic [BUFFERS-1:0]     buffer_closed;
  logic [BUFFERS-1:0]     claim;
  logic [BUFFERS-1:0]     close;
  logic [5:0]             claim_group [BUFFERS];
  logic [1:0]             oldest;
  logic [2:0]             age_slice [MACROS_PER_BANK];
  logic [CHUNKS-1:0]      route [BUFFERS][CHUNK_BITS];
  logic [LANES-1:0]       lane_write [BUFFERS];
  logic [CHUNK_WIDTH-1:0] chunk_data [CHUNKS];
  logic                   chunks_pending;

  dint_gearbox u_gearbox (
    .clock             (clock),
    .reset             (reset),
    .advance           (advance),
    .beat_soft         (beat_soft),
    .beat_count        (beat_count),
    .info_left_low     (info_left_low),
    .info_left_select  (info_left_select),
    .in_info           (in_info),
    .info_near_end     (info_near_end),
    .info_end          (info_end),
    .codeword_end      (codeword_end),
    .start             (allocate),
    .start_info_empty  (allocate_info_empty),
    .start_info_chunks (allocate_info_chunks),
    .start_info_tail   (allocate_info_tail),
    .open_slot         (open_slot),
    .discard           (discard_pulse),
    .busy              (buffer_busy),
    .room              (gearbox_room),
    .claim             (claim),
    .close             (close),
    .claim_group       (claim_group),
    .oldest            (oldest),
    .age_slice         (age_slice),
    .route             (route),
    .lane_write        (lane_write),
    .chunk_data        (chunk_data),
    .end_slot          (end_slot),
    .info_end_valid    (info_end_valid),
    .info_end_group    (info_end_group),
    .info_end_quotient (info_end_quotient),
    .info_end_residue  (info_end_residue),
    .info_end_offset   (info_end_offset),
    .parity_end_valid  (parity_end_valid),
    .parity_end_group  (parity_end_group),
    .parity_end_quotient (parity_end_quotient),
    .parity_end_residue  (parity_end_residue),
    .parity_end_offset (parity_end_offset),
    .staged_valid      (staged_valid),
    .chunks_pending    (chunks_pending)
  );

  // STAGING
  logic [5:0]            buffer_group [BUFFERS];
  logic [BUFFERS-1:0]    closed_slice [MACROS_PER_BANK];
  logic [BUFFERS-1:0]    parity_slice [MACROS_PER_BANK];
  logic                  buffer_slot [BUFFERS];
  logic [BUFFERS-1:0]    release_buffer;
  logic [BUFFERS-1:0]    writing;
  logic [BUFFERS-1:0][CHUNK_BITS-1:0] writer_select [2][MACROS_PER_BANK];
  logic [WORD_WIDTH-1:0] first_word [BUFFERS];
  logic [WORD_WIDTH-1:0] stored_word [2];

  dint_stage u_stage (
    .clock          (clock),
    .reset          (reset),
    .lane_reset     (lane_reset),
    .scan_en        (scan_en),
    .claim          (claim),
    .close          (close),
    .claim_group    (claim_group),
    .claim_slot     (open_slot),
    .discard_now    (discard),
    .discard_now_slot (open_slot),
    .discard        (discard_pulse),
    .discard_slot   (discard_pulse_slot),
    .route          (route),
    .lane_write     (lane_write),
    .chunk_data     (chunk_data),
    .busy           (buffer_busy),
    .closed         (buffer_closed),
    .closed_slice   (closed_slice),
    .parity_slice   (parity_slice),
    .buffer_group   (buffer_group),
    .buffer_slot    (buffer_slot),
    .release_buffer (release_buffer),
    .writing        (writing),
    .writer_select  (writer_select),
    .first_word     (first_word),
    .stored_word    (stored_word)
  );

  // BANKS
  logic [1:0]            read_request;
  logic [ROW_WIDTH-1:0]  read_row;
  logic [WORD_WIDTH-1:0] read_data;
  logic                  bank_active;

  dint_bank u_bank (
    .clock          (clock),
    .reset          (reset),
    .scan_en        (scan_en),
    .closed         (buffer_closed),
    .buffer_group   (buffer_group),
    .buffer_slot    (buffer_slot),
    .oldest         (oldest),
    .closed_slice   (closed_slice),
    .parity_slice   (parity_slice),
    .age_slice      (age_slice),
    .discard        (discard_pulse),
    .discard_slot   (discard_pulse_slot),
    .first_word     (first_word),
    .stored_word    (stored_word),
    .release_buffer (release_buffer),
    .writing        (writing),
    .writer_select  (writer_select),
    .written_valid  (written_valid),
    .written_slot   (written_slot),
    .written_group  (written_group),
    .read_request   (read_request),
    .read_row       (read_row),
    .read_data      (read_data),
    .active         (bank_active)
  );

  // READOUT
  logic readout_busy;

  dint_readout u_readout (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .ready         (read_ready),
    .ready_slot    (read_ready_slot),
    .read_start    (read_start),
    .read_done     (read_done),
    .read_slot     (read_slot),
    .profile       (slot_profile),
    .info_empty    (slot_info_empty),
    .info_group    (slot_info_group),
    .info_lane     (slot_info_lane),
    .info_offset   (slot_info_offset),
    .parity_group  (slot_parity_group),
    .parity_lane   (slot_parity_lane),
    .parity_offset (slot_parity_offset),
    .written       (slot_written),
    .read_request  (read_request),
    .read_row      (read_row),
    .read_data     (read_data),
    .cw_valid      (cw_valid),
    .cw_first      (cw_first),
    .cw_last       (cw_last),
    .cw_profile    (cw_profile),
    .cw_data       (cw_data),
    .cw_ready      (cw_ready),
    .busy          (readout_busy)
  );

  // WAKE
  // A partly filled codeword with no beat arriving leaves the gate closed.
  assign wake = input_wake | chunks_pending | (|buffer_closed) | bank_active | slots_holding | readout_busy;

endmodule
