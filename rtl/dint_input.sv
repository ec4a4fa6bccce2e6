// Input queue, header decode and codeword bookkeeping of one channel.
module dint_input
  import dint_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  reset_request,       // reset pin level, holds dm_ready low
  input  logic                  scan_en,

  // DEMAPPER PORT
  input  logic                  dm_valid,
  input  logic                  dm_header,
  input  logic [3:0]            dm_count,
  input  logic [BEAT_WIDTH-1:0] dm_data,
  output logic                  dm_ready,

  // CONFIGURATION AND STATISTICS
  input  logic                  cfg_enable,
  input  logic [15:0]           cfg_profiles,
  output logic                  cw_req,
  output logic                  stat_dropped,
  output logic                  stat_errored,

  // SLOT TABLE
  input  logic [1:0]            slot_free,
  output logic                  allocate,
  output logic                  allocate_slot,
  output logic [3:0]            allocate_profile,
  output logic                  allocate_info_empty,
  output logic                  allocate_parity_empty,
  output logic [1:0]            allocate_info_chunks,
  output logic [2:0]            allocate_info_tail,
  output logic                  commit,
  output logic                  open_slot,
  output logic                  discard,             // decided this cycle
  output logic                  discard_pulse,       // registered, for the gated units
  output logic                  discard_pulse_slot,

  // GEARBOX
  input  logic                  gearbox_room,
  output logic                  advance,
  output logic [BEAT_WIDTH-1:0] beat_soft,
  output logic [3:0]            beat_count,
  output logic [3:0]            info_left_low,
  output logic [15:0]           info_left_select,    // one-hot copy of info_left_low
  output logic                  in_info,
  output logic                  info_near_end,
  output logic                  info_end,
  output logic                  codeword_end,

  // WAKE
  output logic                  wake,
  output logic                  beat_valid           // registered, opens the root gate at once
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_HUNT,
    MODE_OPEN
  } mode_t;

  // CONFIGURATION REGISTERS
  logic        enable_q;
  logic [15:0] profiles_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      enable_q <= 1'b0;
      profiles_q <= '0;
    end else begin
      enable_q <= cfg_enable;
      profiles_q <= cfg_profiles;
    end
  end

  // INPUT QUEUE
  // Every dm_ input goes straight into the head or the skid register, with
  // at most a select in front, and no load or select depends on dm_valid.
  // The head therefore loads whenever it is free and ready is high, with or
  // without a beat, and the valid bits are plain flops beside the registers.
  // The selects and hold values are kept nets, so that synthesis does not
  // pull their logic in behind dm_valid.
  logic                  pop;
  logic                  ready_q;
  logic                  head_valid;
  logic                  skid_valid;
  logic                  head_free;
  (* keep *) logic       head_from_pin;
  logic                  head_from_skid;
  (* keep *) logic       skid_from_pin;
  logic                  load_head;
  logic                  head_clock;
  logic                  skid_clock;
  logic                  head_header;
  logic [3:0]            head_count;
  logic [BEAT_WIDTH-1:0] head_data;
  logic                  skid_header;
  logic [3:0]            skid_count;
  logic [BEAT_WIDTH-1:0] skid_data;

  // Ready promises an empty skid register, so a pin beat never meets a full queue.
  assign head_free = !head_valid | pop;
  assign head_from_pin = ready_q & head_free;
  assign head_from_skid = skid_valid & pop;
  assign skid_from_pin = ready_q & !head_free;
  assign load_head = head_from_pin | head_from_skid;

  dint_clock_gate u_head_gate (
    .clock       (clock),
    .enable      (load_head),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (head_clock)
  );

  dint_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (skid_from_pin),
    .reset       (reset),
    .scan_en     (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    if (skid_valid) begin
      head_header <= skid_header;
      head_count <= skid_count;
      head_data <= skid_data;
    end else begin
      head_header <= dm_header;
      head_count <= dm_count;
      head_data <= dm_data;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_header <= dm_header;
    skid_count <= dm_count;
    skid_data <= dm_data;
  end

  // VALID BITS
  (* keep *) logic head_hold;
  (* keep *) logic skid_hold;

  assign head_hold = (head_valid & !pop) | skid_valid;
  assign skid_hold = skid_valid & !pop;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_from_pin ? dm_valid : head_hold;
      skid_valid <= skid_from_pin ? dm_valid : skid_hold;
    end
  end

  // Ready is registered, so it promises room for one more beat. It falls at
  // the edge that clears enable_q and stays low until the disable has acted.
  // A beat at the pin fills the queue only when the head stays, and there
  // dm_valid alone picks the next ready.
  logic            halt_next;
  logic            ready_allowed;
  (* keep *) logic ready_take;
  (* keep *) logic ready_hold;

  assign ready_allowed = !reset_request & cfg_enable & !halt_next;
  assign ready_take = skid_from_pin & ready_allowed;
  assign ready_hold = ready_allowed & !skid_hold;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_take ? !dm_valid : ready_hold;
    end
  end

  assign dm_ready = ready_q;

  // HEAD OF QUEUE
  assign beat_soft = head_data;

  // HEADER DECODE
  logic [3:0]  header_profile;
  logic [13:0] header_shortened;
  logic [10:0] header_punctured;
  logic        header_legal;

  assign header_profile = head_data[3:0];
  assign header_shortened = head_data[17:4];
  assign header_punctured = head_data[28:18];
  assign header_legal = (header_shortened <= 14'(INFO_BITS))
                      & (header_punctured <= 11'(PARITY_BITS))
                      & !((header_shortened == 14'(INFO_BITS)) & (header_punctured == 11'(PARITY_BITS)));

  // Counter values and flags of a new codeword come straight from S and P.
  // The total is loaded as the complement of S + P and takes its constant
  // with the first count, so the header needs a single adder. Its low bits
  // and its flags are formed from the low bits of S and P alone.
  logic [13:0] header_info_bits;
  logic [13:0] header_filler_bits;
  logic [4:0]  header_info_tail;                  // 14400 - S when below 32
  logic [4:0]  header_parity_tail;                // 1800 - P when below 32
  logic [5:0]  header_tail_sum;
  logic [4:0]  header_total_low;
  logic        header_total_under32;
  logic        header_info_empty;
  logic        header_parity_empty;
  logic        header_info_small;
  logic        header_total_small;
  logic        header_accepted;

  assign header_info_bits = 14'(INFO_BITS) - header_shortened;
  assign header_info_tail = 5'd0 - header_shortened[4:0];
  assign header_parity_tail = 5'd8 - header_punctured[4:0];
  assign header_tail_sum = {1'b0, header_info_tail} + {1'b0, header_parity_tail};
  assign header_total_low = header_tail_sum[4:0];
  assign header_total_under32 = (header_shortened > 14'(INFO_BITS - 32))
                              & (header_punctured > 11'(PARITY_BITS - 32))
                              & !header_tail_sum[5];
  assign header_info_empty = header_shortened == 14'(INFO_BITS);
  assign header_parity_empty = header_punctured == 11'(PARITY_BITS);
  assign header_info_small = header_shortened > 14'(INFO_BITS - 16);
  assign header_total_small = header_total_under32 & !header_total_low[4];
  assign header_accepted = profiles_q[header_profile];

  // S + P is added in two halves side by side, the upper half for both
  // carries, because one carry chain over 14 bits does not fit the cycle.
  logic [7:0] filler_low;
  logic [6:0] filler_high;
  logic [6:0] filler_high_carry;

  assign filler_low = {1'b0, header_shortened[6:0]} + {1'b0, header_punctured[6:0]};
  assign filler_high = header_shortened[13:7] + {3'b0, header_punctured[10:7]};
  assign filler_high_carry = header_shortened[13:7] + {3'b0, header_punctured[10:7]} + 7'd1;
  assign header_filler_bits = {filler_low[7] ? filler_high_carry : filler_high, filler_low[6:0]};

  // INFORMATION END FOR THE GEARBOX
  // The gearbox counts the full chunks of the information part mod 4 from
  // here on, and the size of its partial chunk is (14400 - S) mod 5. As 16
  // is 1 mod 5, S mod 5 is the sum of the residues of its hex digits.
  function automatic logic [2:0] digit_mod5(input logic [3:0] digit);
    return 3'(digit % 4'd5);
  endfunction

  function automatic logic [2:0] add_mod5(input logic [2:0] first, input logic [2:0] second);
    logic [3:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  logic [2:0] shortened_mod5;
  logic [2:0] info_mod5;

  assign shortened_mod5 = add_mod5(add_mod5(digit_mod5(header_shortened[3:0]), digit_mod5(header_shortened[7:4])),
                                   add_mod5(digit_mod5(header_shortened[11:8]), digit_mod5({2'b0, header_shortened[13:12]})));

  // The chunk count mod 4 is (14400 - S - tail) mod 4, because 5 is 1 mod 4.
  assign info_mod5 = (shortened_mod5 == 3'd0) ? 3'd0 : 3'd5 - shortened_mod5;
  assign allocate_info_tail = info_mod5;
  assign allocate_info_chunks = header_info_bits[1:0] - info_mod5[1:0];

  // POSITION COUNTERS
  // total_left holds the complement of S + P until the first count after the
  // header (total_biased). total_low always holds the low bits of the true
  // total, and total_small is formed from them and from the upper bits.
  logic [13:0] info_left;
  logic [13:0] total_left;
  logic [4:0]  total_low;
  logic        total_biased;
  logic        total_under32;                    // total below 32 at the header
  logic        info_small;                       // info_left below 16
  logic        total_small;                      // total below 16
  logic        info_active;                      // info_left not zero
  logic        count_bad;
  logic        overflow;
  logic [13:0] info_left_next;
  logic [13:0] total_step;
  logic [13:0] total_left_next;
  logic [5:0]  total_low_next;
  logic        total_upper_zero;
  logic        total_small_next;
  logic [3:0]  info_count;

  assign count_bad = (head_count == 4'd0) | (head_count == 4'd15);
  assign overflow = total_small & (head_count > total_low[3:0]);
  assign codeword_end = total_small & (head_count == total_low[3:0]);
  assign info_end = info_active & info_small & (head_count >= info_left[3:0]);
  assign info_count = !info_active ? 4'd0 : (info_end ? info_left[3:0] : head_count);
  assign info_left_next = info_left - 14'(info_count);
  assign total_step = total_biased ? 14'(INFO_BITS + PARITY_BITS + 1) - 14'(head_count) : 14'd0 - 14'(head_count);
  assign total_left_next = total_left + total_step;
  assign total_low_next = {1'b0, total_low} - {2'b0, head_count};
  assign total_upper_zero = total_biased ? total_under32 : (total_left[13:5] == '0);
  assign total_small_next = total_upper_zero & (total_low_next[5:4] == 2'b00);
  assign info_left_low = info_left[3:0];
  assign beat_count = head_count;
  assign in_info = info_active;
  assign info_near_end = info_active & info_small;

  // DISABLE
  // Beats taken before the enable fell are handled first, so a last beat taken
  // at that edge still commits. The disable acts once the queue is empty.
  logic halt;
  logic stopping;
  logic halt_act;

  assign stopping = !enable_q | halt;
  assign halt_act = stopping & !head_valid;
  assign halt_next = stopping & head_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      halt <= 1'b0;
    end else begin
      halt <= halt_next;
    end
  end

  // BEAT HANDLING
  mode_t mode;
  mode_t mode_next;
  logic  stored;
  logic  stored_next;
  logic  slot;
  logic  slot_next;
  logic  load_counters;
  logic  count_beat;
  logic  drop_pulse;
  logic  error_pulse;
  logic  free_slot;
  logic  open_stored;

  assign free_slot = !slot_free[0];
  assign open_stored = (mode == MODE_OPEN) & stored;

  always_comb begin
    mode_next = mode;
    stored_next = stored;
    slot_next = slot;
    pop = 1'b0;
    advance = 1'b0;
    allocate = 1'b0;
    commit = 1'b0;
    discard = 1'b0;
    drop_pulse = 1'b0;
    error_pulse = 1'b0;
    load_counters = 1'b0;
    count_beat = 1'b0;

    if (halt_act) begin
      // disabled and drained, drop the open codeword
      mode_next = MODE_HUNT;
      drop_pulse = open_stored;
      discard = open_stored;
    end else if (head_valid & head_header) begin
      if (!header_legal) begin
        // one error for the beat, also when it ends an open codeword
        pop = 1'b1;
        error_pulse = 1'b1;
        discard = open_stored;
        mode_next = MODE_HUNT;
      end else if (mode == MODE_OPEN) begin
        // header inside a codeword, the open one is the errored one
        error_pulse = 1'b1;
        discard = stored;
        if (!header_accepted) begin
          pop = 1'b1;
          drop_pulse = 1'b1;
          load_counters = 1'b1;
          stored_next = 1'b0;
        end else if (slot_free != 2'b00) begin
          pop = 1'b1;
          allocate = 1'b1;
          load_counters = 1'b1;
          stored_next = 1'b1;
          slot_next = free_slot;
        end else begin
          // taken next cycle, in the slot freed now
          mode_next = MODE_IDLE;
        end
      end else if (!header_accepted) begin
        // filtered, its beats are counted and discarded
        pop = 1'b1;
        drop_pulse = 1'b1;
        load_counters = 1'b1;
        mode_next = MODE_OPEN;
        stored_next = 1'b0;
      end else if (slot_free != 2'b00) begin
        pop = 1'b1;
        allocate = 1'b1;
        load_counters = 1'b1;
        mode_next = MODE_OPEN;
        stored_next = 1'b1;
        slot_next = free_slot;
      end else if (stopping) begin
        // waiting for a slot when the enable fell
        pop = 1'b1;
        drop_pulse = 1'b1;
        mode_next = MODE_HUNT;
      end
    end else if (head_valid) begin
      case (mode)
        MODE_HUNT: begin
          pop = 1'b1;
        end
        MODE_IDLE: begin
          // stray data beat
          pop = 1'b1;
          error_pulse = 1'b1;
          mode_next = MODE_HUNT;
        end
        default: begin
          if (count_bad | overflow) begin
            pop = 1'b1;
            error_pulse = 1'b1;
            discard = stored;
            mode_next = MODE_HUNT;
          end else if (!stored | gearbox_room) begin
            pop = 1'b1;
            advance = stored;
            count_beat = 1'b1;
            if (codeword_end) begin
              commit = stored;
              mode_next = MODE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // MODE AND COUNTER REGISTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      mode <= MODE_HUNT;
      stored <= 1'b0;
      slot <= 1'b0;
    end else begin
      mode <= mode_next;
      stored <= stored_next;
      slot <= slot_next;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      info_active <= 1'b0;
      info_small <= 1'b0;
      total_small <= 1'b0;
      total_biased <= 1'b0;
    end else if (load_counters) begin
      info_active <= !header_info_empty;
      info_small <= header_info_small;
      total_small <= header_total_small;
      total_biased <= 1'b1;
    end else if (count_beat) begin
      info_active <= info_left_next != '0;
      info_small <= info_left_next[13:4] == '0;
      total_small <= total_small_next;
      total_biased <= 1'b0;
    end
  end

  // The one-hot copy drives the parity bit shift in the gearbox directly.
  always_ff @(posedge clock) begin
    if (load_counters) begin
      info_left_select <= 16'b1 << header_info_bits[3:0];
    end else if (count_beat) begin
      info_left_select <= 16'b1 << info_left_next[3:0];
    end
  end

  always_ff @(posedge clock) begin
    if (load_counters) begin
      info_left <= header_info_bits;
      total_left <= ~header_filler_bits;
      total_low <= header_total_low;
      total_under32 <= header_total_under32;
    end else if (count_beat) begin
      info_left <= info_left_next;
      total_left <= total_left_next;
      total_low <= total_low_next[4:0];
    end
  end

  // SLOT TABLE REQUESTS
  assign allocate_slot = free_slot;
  assign allocate_profile = header_profile;
  assign allocate_info_empty = header_info_empty;
  assign allocate_parity_empty = header_parity_empty;
  assign open_slot = slot;

  // PULSES
  logic req_q;
  logic dropped_q;
  logic errored_q;
  logic discard_q;
  logic discard_slot_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      req_q <= 1'b0;
      dropped_q <= 1'b0;
      errored_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      req_q <= commit;
      dropped_q <= drop_pulse;
      errored_q <= error_pulse;
      discard_q <= discard;
    end
  end

  always_ff @(posedge clock) begin
    discard_slot_q <= slot;
  end

  assign cw_req = req_q;
  assign stat_dropped = dropped_q;
  assign stat_errored = errored_q;
  assign discard_pulse = discard_q;
  assign discard_pulse_slot = discard_slot_q;

  // WAKE
  // A beat taken at the pin reaches the root gate through beat_valid in its
  // first cycle at the head, and through the wake register after that.
  assign wake = head_valid | discard | discard_q;
  assign beat_valid = head_valid;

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
      assert (!(ready_q & skid_valid))
        else $error("ready with a full input queue");
      assert (!(advance & !gearbox_room))
        else $error("beat advanced without staging room");
      assert (!(dm_valid & ready_q & stopping))
        else $error("beat accepted while a disable waits");
    end
  end

endmodule
