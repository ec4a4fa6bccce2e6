module dint_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dint_tb_pkg::*;

  localparam int NUM_CHANNELS = 8;
  localparam int PORTS = 4;

  // DOCUMENTED TIMING
  localparam int CORE_RESET_CYCLES = 32;          // minimum core_rst_n length
  localparam int HCLK_RESET_CYCLES = 8;           // minimum hresetn length
  localparam int CORE_RESET_QUIET_EDGE = 4;       // dm_ready and dec_valid low from this edge after core_rst_n falls
  localparam real CONFIG_CROSSING_NS = 17.0;      // end of a write to its effect at a channel
  localparam real COUNTER_AGE_NS = 400.0;         // a counter read is at most this old
  localparam int FIRST_WORD_LATENCY = 14;         // last soft bit to word 0 at a decoder port, without contention
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.1234;

  // ADDRESS MAP
  localparam logic [11:0] CHANNEL_ENABLE = 12'h000;
  localparam logic [11:0] PROFILE_MASK = 12'h040;
  localparam logic [11:0] STORED_COUNT = 12'h100;
  localparam logic [11:0] DROPPED_COUNT = 12'h140;
  localparam logic [11:0] ERROR_COUNT = 12'h180;
  localparam logic [11:0] DELIVERED_COUNT = 12'h1C0;
  localparam int COUNTERS = 3 * NUM_CHANNELS + PORTS;

  localparam logic [1:0] IDLE_TRANSFER = 2'b00;
  localparam logic [1:0] BUSY_TRANSFER = 2'b01;
  localparam logic [1:0] NONSEQ_TRANSFER = 2'b10;
  localparam logic [1:0] SEQ_TRANSFER = 2'b11;

  // RUN SETTINGS
  real core_period_ns;
  string test_name;
  int seed;
  int errors;
  longint cycle;
  bit ready_always_high;
  bit measure_latency;
  bit started;
  bit verbose;

  // DESIGN PORTS
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic [NUM_CHANNELS-1:0] dm_valid;
  logic [NUM_CHANNELS-1:0] dm_header;
  logic [4*NUM_CHANNELS-1:0] dm_count;
  logic [84*NUM_CHANNELS-1:0] dm_data;
  logic [NUM_CHANNELS-1:0] dm_ready;
  logic [PORTS-1:0] dec_valid;
  logic [PORTS-1:0] dec_first;
  logic [PORTS-1:0] dec_last;
  logic [3*PORTS-1:0] dec_channel;
  logic [4*PORTS-1:0] dec_profile;
  logic [432*PORTS-1:0] dec_data;
  logic [PORTS-1:0] dec_ready;
  logic ahb_sel;
  logic ahb_write;
  logic ahb_ready;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic scan_en;
  logic [4*NUM_CHANNELS+4:0] scan_in;
  logic [4*NUM_CHANNELS+4:0] scan_out;

  dint_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .dm_valid     (dm_valid),
    .dm_header    (dm_header),
    .dm_count     (dm_count),
    .dm_data      (dm_data),
    .dm_ready     (dm_ready),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_last     (dec_last),
    .dec_channel  (dec_channel),
    .dec_profile  (dec_profile),
    .dec_data     (dec_data),
    .dec_ready    (dec_ready),
    .ahb_sel      (ahb_sel),
    .ahb_write    (ahb_write),
    .ahb_ready    (ahb_ready),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The bench adds the wait states of another slave on the bus
  logic other_slave_wait;
  assign ahb_ready = ahb_readyout & !other_slave_wait;

  // FAILURES
  function automatic void fail(string why);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL %s (test %s, cycle %0d, time %0.3f ns)", why, test_name, cycle, $realtime);
      $error("%s", why);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", errors);
    $finish(0);
  endtask

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    wait (started);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (started);
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
    end
  end

  // The channel registers the set once more and drops dm_ready at the same edge
  function automatic longint crossing_cycles();
    return longint'(CONFIG_CROSSING_NS / core_period_ns) + 3;
  endfunction

  // REFERENCE STATE

  ChannelModel model[NUM_CHANNELS];
  logic [31:0] register_enable;                    // CHANNEL_ENABLE as the bench wrote it
  logic [15:0] register_mask[NUM_CHANNELS];
  logic [31:0] enable_target;                      // value that queued writes will leave
  bit disable_pending[NUM_CHANNELS];
  longint disable_due[NUM_CHANNELS];
  logic [15:0] mask_uncertain[NUM_CHANNELS];
  longint mask_window_end[NUM_CHANNELS];
  bit hclk_reset_active;
  bit core_reset_active;
  longint core_reset_start;
  int delivered_model[PORTS];

  // Headers and disables that a register crossing may or may not have reached are stimulus faults
  function automatic void config_changed(logic [31:0] new_enable, logic [15:0] new_mask[NUM_CHANNELS], longint due);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (new_enable[c] && !register_enable[c]) begin
        if (disable_pending[c])
          fail($sformatf("stimulus: channel %0d enabled again before its disable was seen", c));
        model[c].enable_channel();
      end
      if (!new_enable[c] && register_enable[c]) begin
        disable_pending[c] = 1;
        disable_due[c] = due;
      end
      if (new_mask[c] != register_mask[c]) begin
        if (cycle >= mask_window_end[c])
          mask_uncertain[c] = 0;
        mask_uncertain[c] |= new_mask[c] ^ register_mask[c];
        mask_window_end[c] = due;
      end
    end
    register_enable = new_enable;
    for (int c = 0; c < NUM_CHANNELS; c++)
      register_mask[c] = new_mask[c];
  endfunction

  // DEMAPPER DRIVERS AND DECODER PORT CHECKS

  beat_t beat_queue[NUM_CHANNELS][$];
  int gap_count[NUM_CHANNELS];
  bit driver_hold[NUM_CHANNELS];
  int hold_countdown[NUM_CHANNELS];              // beats still taken before the driver holds
  longint accepted_data_beats;
  longint window_data_beats;
  longint window_start;
  longint window_end;
  longint last_accept_cycle[NUM_CHANNELS];
  longint last_commit_cycle[NUM_CHANNELS];
  longint ready_fall_cycle[NUM_CHANNELS];         // last edge that saw dm_ready fall
  logic [NUM_CHANNELS-1:0] ready_previous;
  bit stray_distances[int];
  bit disable_distances[int];

  Random ready_random;
  int ready_percent[PORTS];
  int ready_pattern[PORTS];
  int ready_step[PORTS];
  bit ready_low_all;

  bit port_busy[PORTS];
  Codeword port_codeword[PORTS];
  int port_word[PORTS];
  bit port_stalled[PORTS];
  logic [440:0] port_held[PORTS];
  int largest_latency;
  int latency_samples;
  int largest_span;
  int delivered_total;

  bit vectors_active;
  logic [447:0] vector_words[NUM_CHANNELS][$];

  function automatic int ports_in_use();
    int used;
    used = 0;
    for (int p = 0; p < PORTS; p++)
      used += port_busy[p];
    for (int c = 0; c < NUM_CHANNELS; c++)
      used += model[c].waiting.size();
    return used;
  endfunction

  // Rising edges of core_clk since core_rst_n fell, counting the one being handled
  function automatic longint reset_edge();
    return cycle - core_reset_start + 1;
  endfunction

  function automatic void accept_beat(int c, beat_t beat);
    Codeword committed;
    logic [15:0] mask;
    int outstanding_before;
    int used_before;

    last_accept_cycle[c] = cycle;
    if (core_reset_active && reset_edge() > CORE_RESET_QUIET_EDGE)
      fail($sformatf("channel %0d accepted a beat in core reset", c));
    if (!model[c].enabled && !core_reset_active)
      fail($sformatf("channel %0d accepted a beat while disabled", c));
    if (beat.header && cycle < mask_window_end[c] && mask_uncertain[c][beat.data[3:0]])
      fail($sformatf("stimulus: channel %0d header of profile %0d inside a mask crossing", c, beat.data[3:0]));
    if (!beat.header) begin
      accepted_data_beats++;
      if (cycle >= window_start && cycle < window_end)
        window_data_beats++;
    end

    mask = register_mask[c];
    outstanding_before = model[c].outstanding;
    used_before = ports_in_use();
    committed = model[c].accept(beat.header, beat.count, beat.data, mask, cycle);
    if (model[c].last_event == "stray beat" && last_commit_cycle[c] >= 0)
      stray_distances[int'(cycle - last_commit_cycle[c])] = 1;
    if (committed != null) begin
      committed.uncontended = outstanding_before == 0 && used_before < PORTS;
      last_commit_cycle[c] = cycle;
    end
  endfunction

  function automatic void check_port_word(int p);
    int c;
    Codeword expected;
    logic [431:0] data;
    logic [431:0] wanted;
    logic [447:0] vector;

    c = int'(dec_channel[3*p +: 3]);
    data = dec_data[432*p +: 432];
    if (!port_busy[p]) begin
      if (!dec_first[p]) begin
        fail($sformatf("port %0d word without dec_first outside a codeword", p));
        return;
      end
      if (c >= NUM_CHANNELS || model[c].waiting.size() == 0) begin
        fail($sformatf("port %0d codeword from channel %0d that was never committed", p, c));
        return;
      end
      // A codeword that matches a later one means that those before it were lost
      if (model[c].waiting[0].word(0) !== data || model[c].waiting[0].profile != int'(dec_profile[4*p +: 4])) begin
        for (int later = 1; later < model[c].waiting.size(); later++) begin
          if (model[c].waiting[later].word(0) === data &&
              model[c].waiting[later].profile == int'(dec_profile[4*p +: 4])) begin
            for (int lost = 0; lost < later; lost++) begin
              fail($sformatf("channel %0d codeword %0d (S %0d P %0d, last beat at cycle %0d) was never delivered", c,
                             model[c].waiting[0].serial, model[c].waiting[0].shortened, model[c].waiting[0].punctured,
                             model[c].waiting[0].last_beat_cycle));
              void'(model[c].waiting.pop_front());
              model[c].outstanding--;
            end
            break;
          end
        end
      end
      expected = model[c].waiting.pop_front();
      port_codeword[p] = expected;
      port_word[p] = 0;
      port_busy[p] = 1;
      expected.first_taken_cycle = cycle;
    end else begin
      expected = port_codeword[p];
      if (dec_first[p])
        fail($sformatf("port %0d dec_first inside a codeword of channel %0d", p, expected.channel));
      if (c != expected.channel)
        fail($sformatf("port %0d channel changed from %0d to %0d inside a codeword", p, expected.channel, c));
    end

    if (int'(dec_profile[4*p +: 4]) != expected.profile)
      fail($sformatf("port %0d channel %0d codeword %0d word %0d profile %0d, expected %0d", p, expected.channel,
                     expected.serial, port_word[p], dec_profile[4*p +: 4], expected.profile));
    if (dec_last[p] != (port_word[p] == WORDS - 1))
      fail($sformatf("port %0d channel %0d word %0d dec_last %0b", p, expected.channel, port_word[p], dec_last[p]));
    wanted = expected.word(port_word[p]);
    if (data !== wanted) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (data[6*lane +: 6] !== wanted[6*lane +: 6]) begin
          fail($sformatf("port %0d channel %0d codeword %0d (S %0d P %0d) word %0d lane %0d is %h, expected %h",
                         p, expected.channel, expected.serial, expected.shortened, expected.punctured, port_word[p],
                         lane, data[6*lane +: 6], wanted[6*lane +: 6]));
          break;
        end
      end
    end

    if (vectors_active) begin
      if (vector_words[expected.channel].size() == 0) begin
        fail($sformatf("port %0d channel %0d delivered a word that the case files do not hold", p, expected.channel));
      end else begin
        vector = vector_words[expected.channel].pop_front();
        if (vector[447:444] != dec_profile[4*p +: 4] || vector[443] != (port_word[p] == 0) ||
            vector[442] != dec_last[p] || vector[431:0] !== data)
          fail($sformatf("port %0d channel %0d word %0d differs from the case file", p, expected.channel,
                         port_word[p]));
      end
    end

    port_word[p]++;
    if (port_word[p] == WORDS) begin
      port_busy[p] = 0;
      delivered_model[p]++;
      delivered_total++;
      model[expected.channel].outstanding--;
      if (cycle - expected.first_taken_cycle + 1 > largest_span)
        largest_span = int'(cycle - expected.first_taken_cycle + 1);
    end
  endfunction

  // A codeword leaves on exactly one port, and a channel's next word 0 waits for the previous codeword's
  // last word, so word 0 of a channel is offered on one port at a time, and a second port opens for a
  // channel only when another of its codewords is committed and not yet started.
  function automatic void check_open_ports();
    int starts[NUM_CHANNELS];
    int busy_port[NUM_CHANNELS];
    int c;
    if (core_reset_active)
      return;
    for (c = 0; c < NUM_CHANNELS; c++) begin
      starts[c] = 0;
      busy_port[c] = -1;
    end
    for (int p = 0; p < PORTS; p++)
      if (port_busy[p])
        busy_port[port_codeword[p].channel] = p;
    for (int p = 0; p < PORTS; p++) begin
      if (dec_valid[p] !== 1'b1 || dec_first[p] !== 1'b1 || port_busy[p] || $isunknown(dec_channel[3*p +: 3]))
        continue;
      c = int'(dec_channel[3*p +: 3]);
      if (c >= NUM_CHANNELS)
        continue;
      starts[c]++;
      if (starts[c] > 1)
        fail($sformatf("channel %0d word 0 offered on %0d ports at once", c, starts[c]));
      if (busy_port[c] >= 0 && model[c].waiting.size() == 0)
        fail($sformatf("channel %0d opened port %0d while its only codeword is on port %0d", c, p, busy_port[c]));
    end
  endfunction

  function automatic void watch_ports();
    logic [440:0] content;
    int c;
    check_open_ports();
    for (int p = 0; p < PORTS; p++) begin
      content = {dec_first[p], dec_last[p], dec_channel[3*p +: 3], dec_profile[4*p +: 4], dec_data[432*p +: 432]};
      // Words that move before the reset reaches the spine are lost with it
      if (core_reset_active && reset_edge() <= CORE_RESET_QUIET_EDGE) begin
        port_stalled[p] = 0;
        continue;
      end
      if (core_reset_active && reset_edge() > CORE_RESET_QUIET_EDGE && dec_valid[p] !== 1'b0)
        fail($sformatf("port %0d dec_valid not low in core reset", p));
      if ($isunknown(dec_valid[p])) begin
        fail($sformatf("port %0d dec_valid unknown", p));
        continue;
      end
      if (core_reset_active)
        port_stalled[p] = 0;
      if (port_stalled[p]) begin
        if (!dec_valid[p])
          fail($sformatf("port %0d dec_valid fell before its word was taken", p));
        else if (content !== port_held[p])
          fail($sformatf("port %0d word changed before it was taken", p));
      end
      if (dec_valid[p] && $isunknown(content)) begin
        fail($sformatf("port %0d word has unknown bits", p));
        continue;
      end

      // First word seen
      if (dec_valid[p] && !port_busy[p] && dec_first[p]) begin
        c = int'(dec_channel[3*p +: 3]);
        if (c < NUM_CHANNELS && model[c].waiting.size() > 0 && model[c].waiting[0].first_seen_cycle < 0) begin
          model[c].waiting[0].first_seen_cycle = cycle;
          if (measure_latency && model[c].waiting[0].uncontended) begin
            latency_samples++;
            if (verbose)
              $display("latency channel %0d codeword %0d (S %0d P %0d) port %0d: %0d cycles", c,
                       model[c].waiting[0].serial, model[c].waiting[0].shortened, model[c].waiting[0].punctured, p,
                       cycle - 1 - model[c].waiting[0].last_beat_cycle);
            if (int'(cycle - 1 - model[c].waiting[0].last_beat_cycle) > largest_latency)
              largest_latency = int'(cycle - 1 - model[c].waiting[0].last_beat_cycle);
          end
        end
      end

      if (dec_valid[p] && dec_ready[p])
        check_port_word(p);
      port_stalled[p] = dec_valid[p] && !dec_ready[p];
      port_held[p] = content;
    end
  endfunction

  function automatic logic next_ready(int p);
    int step;
    if (ready_low_all)
      return 1'b0;
    case (ready_pattern[p])
      0: return 1'b1;
      1: return ready_random.chance(ready_percent[p]);
      2: begin
        step = ready_step[p] % 4;
        ready_step[p]++;
        return step != 1;          // 1, 0, 1, 1
      end
      default: begin
        step = ready_step[p];
        ready_step[p]++;
        if (step % 64 < 40)
          return ready_random.chance(ready_percent[p]);
        return step % 64 < 52;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin : core_side
    logic [NUM_CHANNELS-1:0] valid_next;
    logic [NUM_CHANNELS-1:0] header_next;
    logic [4*NUM_CHANNELS-1:0] count_next;
    logic [84*NUM_CHANNELS-1:0] data_next;
    logic [PORTS-1:0] ready_next;
    beat_t front;

    // Disables reach the channels
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (disable_pending[c] && cycle >= disable_due[c] && !hclk_reset_active) begin
        disable_pending[c] = 0;
        if (!core_reset_active)
          model[c].disable_channel();
        else
          model[c].enabled = 0;
      end
    end

    // Core reset ends
    if (core_reset_active && core_rst_n === 1'b1) begin
      core_reset_active = 0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        model[c].clear();
        model[c].enabled = register_enable[c] && !disable_pending[c];
        if (!register_enable[c])
          disable_pending[c] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_busy[p] = 0;
        port_stalled[p] = 0;
        delivered_model[p] = 0;
      end
    end

    if (started && core_rst_n === 1'b1 && !core_reset_active) begin
      if ($isunknown(dm_ready))
        fail("dm_ready unknown");
    end

    watch_ports();

    // Beats move and the next ones are offered
    valid_next = dm_valid;
    header_next = dm_header;
    count_next = dm_count;
    data_next = dm_data;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (dm_valid[c] && dm_ready[c] === 1'b1) begin
        accept_beat(c, beat_queue[c][0]);
        void'(beat_queue[c].pop_front());
        valid_next[c] = 1'b0;
        gap_count[c] = 0;
        if (hold_countdown[c] > 0) begin
          hold_countdown[c]--;
          if (hold_countdown[c] == 0)
            driver_hold[c] = 1;
        end
      end
      if (dm_ready[c] === 1'b0 && ready_previous[c] === 1'b1)
        ready_fall_cycle[c] = cycle;
      ready_previous[c] = dm_ready[c];
      if (!valid_next[c] && beat_queue[c].size() > 0 && !driver_hold[c]) begin
        front = beat_queue[c][0];
        if (gap_count[c] < int'(front.gap)) begin
          gap_count[c]++;
        end else begin
          valid_next[c] = 1'b1;
          header_next[c] = front.header;
          count_next[4*c +: 4] = front.count;
          data_next[84*c +: 84] = front.data;
        end
      end

      // A disabled channel takes nothing
      if (started && !model[c].enabled && !disable_pending[c] && !core_reset_active && dm_ready[c] === 1'b1)
        fail($sformatf("channel %0d dm_ready high while disabled", c));
    end

    for (int p = 0; p < PORTS; p++)
      ready_next[p] = next_ready(p);

    dm_valid <= valid_next;
    dm_header <= header_next;
    dm_count <= count_next;
    dm_data <= data_next;
    dec_ready <= ready_next;
    cycle++;
  end

  // AHB-LITE MASTER

  typedef struct {
    logic        sel;
    logic        write;
    logic [11:0] addr;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;                     // wait states of another slave, for ahb_sel low
    int          tag;
  } request_t;

  typedef struct {
    logic        resp;
    logic [31:0] rdata;
    bit          aborted;
  } result_t;

  request_t request_queue[$];
  result_t results[int];
  int next_tag;
  bit address_busy;
  request_t address_request;
  bit data_busy;
  request_t data_request;
  int data_waits;
  bit release_hclk_reset;
  int hclk_reset_edges;
  bit counter_reads_checked;

  function automatic bit transfer_taken(request_t request);
    return request.sel && (request.trans == NONSEQ_TRANSFER || request.trans == SEQ_TRANSFER);
  endfunction

  // 0 for OKAY and 1 for ERROR, from the register map
  function automatic logic expected_response(request_t request);
    int offset;
    if (request.size != 3'b010 || request.addr[1:0] != 2'b00)
      return 1'b1;
    if (request.addr == CHANNEL_ENABLE)
      return 1'b0;
    if (request.addr >= PROFILE_MASK && request.addr < PROFILE_MASK + 4 * NUM_CHANNELS)
      return 1'b0;
    offset = int'(request.addr[5:0]) / 4;
    if ((request.addr & 12'hFC0) == STORED_COUNT || (request.addr & 12'hFC0) == DROPPED_COUNT ||
        (request.addr & 12'hFC0) == ERROR_COUNT)
      return request.write || offset >= NUM_CHANNELS;
    if ((request.addr & 12'hFC0) == DELIVERED_COUNT)
      return request.write || offset >= PORTS;
    return 1'b1;
  endfunction

  function automatic void complete_transfer(request_t request, logic resp, logic [31:0] rdata);
    result_t result;
    logic [15:0] new_mask[NUM_CHANNELS];
    logic [31:0] expected;
    bit known;
    int c;

    if (resp !== expected_response(request))
      fail($sformatf("AHB %s of 0x%03h size %0d responded %s", request.write ? "write" : "read", request.addr,
                     request.size, resp ? "ERROR" : "OKAY"));
    if (resp === 1'b0 && request.write) begin
      for (int i = 0; i < NUM_CHANNELS; i++)
        new_mask[i] = register_mask[i];
      if (request.addr == CHANNEL_ENABLE)
        config_changed(request.wdata & ((32'd1 << NUM_CHANNELS) - 1), new_mask, cycle + crossing_cycles());
      if (request.addr >= PROFILE_MASK && request.addr < PROFILE_MASK + 4 * NUM_CHANNELS) begin
        new_mask[(request.addr - PROFILE_MASK) / 4] = request.wdata[15:0];
        config_changed(register_enable, new_mask, cycle + crossing_cycles());
      end
    end
    if (resp === 1'b0 && !request.write) begin
      known = 0;
      expected = '0;
      if (request.addr == CHANNEL_ENABLE) begin
        known = 1;
        expected = register_enable;
      end
      if (request.addr >= PROFILE_MASK && request.addr < PROFILE_MASK + 4 * NUM_CHANNELS) begin
        known = 1;
        c = (request.addr - PROFILE_MASK) / 4;
        expected = {16'h0000, register_mask[c]};
      end
      if (known && rdata !== expected)
        fail($sformatf("AHB read of 0x%03h gave 0x%08h, expected 0x%08h", request.addr, rdata, expected));
      if ($isunknown(rdata))
        fail($sformatf("AHB read of 0x%03h has unknown bits", request.addr));
    end
    result.resp = resp;
    result.rdata = rdata;
    result.aborted = 0;
    results[request.tag] = result;
  endfunction

  always @(posedge hclk) begin : ahb_master
    result_t aborted;
    if (!hresetn && !release_hclk_reset) begin
      if (data_busy) begin
        aborted.resp = 1'b1;
        aborted.rdata = '0;
        aborted.aborted = 1;
        results[data_request.tag] = aborted;
      end
      if (address_busy) begin
        request_queue.push_front(address_request);
      end
      data_busy = 0;
      address_busy = 0;
      if (hclk_reset_edges > 0 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        fail("AHB outputs not idle while hresetn is low");
      other_slave_wait <= 1'b0;
      hclk_reset_edges++;
      ahb_sel <= 1'b0;
      ahb_trans <= IDLE_TRANSFER;
    end else begin
      if (release_hclk_reset) begin
        hresetn <= 1'b1;
        release_hclk_reset = 0;
        hclk_reset_edges = 0;
        hclk_reset_active = 0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          if (disable_pending[c])
            disable_due[c] = cycle + crossing_cycles();
          if (mask_window_end[c] > cycle)
            mask_window_end[c] = cycle + crossing_cycles();
        end
      end

      // Data phase
      if (data_busy && !data_request.sel) begin
        if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
          fail("AHB slave not ready or ERROR while another slave has the bus");
        if (ahb_ready === 1'b1) begin
          results[data_request.tag] = '{resp: 1'b0, rdata: '0, aborted: 0};
          data_busy = 0;
        end else begin
          data_waits++;
          if (data_waits >= data_request.other_waits)
            other_slave_wait <= 1'b0;
        end
      end else if (data_busy) begin
        if (ahb_readyout === 1'b1) begin
          if (ahb_resp === 1'b1 && data_waits != 1)
            fail($sformatf("AHB ERROR for 0x%03h without its first cycle", data_request.addr));
          if (ahb_resp === 1'b0 && data_waits != 0)
            fail($sformatf("AHB OKAY for 0x%03h after %0d wait states", data_request.addr, data_waits));
          if (transfer_taken(data_request))
            complete_transfer(data_request, ahb_resp, ahb_rdata);
          else begin
            if (ahb_resp !== 1'b0)
              fail($sformatf("AHB IDLE or BUSY transfer at 0x%03h got ERROR", data_request.addr));
            results[data_request.tag] = '{resp: ahb_resp, rdata: ahb_rdata, aborted: 0};
          end
          data_busy = 0;
        end else begin
          data_waits++;
          if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b1 || data_waits > 1)
            fail($sformatf("AHB wait state for 0x%03h that is not the first ERROR cycle", data_request.addr));
        end
      end else if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
        fail("AHB slave not ready or ERROR without a transfer");
      end

      // Address phase
      if (ahb_ready === 1'b1) begin
        if (address_busy) begin
          data_busy = 1;
          data_request = address_request;
          data_waits = 0;
          ahb_wdata <= address_request.wdata;
          address_busy = 0;
          if (!address_request.sel && address_request.other_waits > 0)
            other_slave_wait <= 1'b1;
        end
        if (request_queue.size() > 0) begin
          address_request = request_queue.pop_front();
          address_busy = 1;
          ahb_sel <= address_request.sel;
          ahb_write <= address_request.write;
          ahb_addr <= address_request.addr;
          ahb_trans <= address_request.trans;
          ahb_size <= address_request.size;
        end else begin
          ahb_sel <= 1'b0;
          ahb_trans <= IDLE_TRANSFER;
        end
      end
    end
  end

  function automatic int ahb_post(logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'b010,
                                  logic [1:0] trans = NONSEQ_TRANSFER, logic sel = 1'b1, int other_waits = 0);
    request_t request;
    request.other_waits = other_waits;
    request.sel = sel;
    request.write = write;
    request.addr = addr;
    request.trans = trans;
    request.size = size;
    request.wdata = wdata;
    request.tag = next_tag;
    next_tag++;
    request_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_collect(int tag, output logic resp, output logic [31:0] rdata);
    while (!results.exists(tag))
      @(negedge hclk);
    resp = results[tag].resp;
    rdata = results[tag].rdata;
    results.delete(tag);
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] wdata);
    logic resp;
    logic [31:0] rdata;
    ahb_collect(ahb_post(1'b1, addr, wdata), resp, rdata);
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] rdata);
    logic resp;
    ahb_collect(ahb_post(1'b0, addr, '0), resp, rdata);
  endtask

  task automatic set_enable(logic [31:0] value);
    enable_target = value;
    write_register(CHANNEL_ENABLE, value);
  endtask

  task automatic set_channel_enable(int c, bit value);
    logic [31:0] target;
    target = enable_target;
    target[c] = value;
    set_enable(target);
  endtask

  task automatic set_mask(int c, logic [15:0] value);
    write_register(PROFILE_MASK + 12'(4 * c), {16'h0000, value});
  endtask

  task automatic wait_crossing();
    #(CONFIG_CROSSING_NS + 2.0 * core_period_ns);
    @(negedge core_clk);
  endtask

  // Counter i is the stored, dropped and error count of each channel, then the delivered count of each port
  function automatic logic [11:0] counter_address(int i);
    if (i < NUM_CHANNELS)
      return STORED_COUNT + 12'(4 * i);
    if (i < 2 * NUM_CHANNELS)
      return DROPPED_COUNT + 12'(4 * (i - NUM_CHANNELS));
    if (i < 3 * NUM_CHANNELS)
      return ERROR_COUNT + 12'(4 * (i - 2 * NUM_CHANNELS));
    return DELIVERED_COUNT + 12'(4 * (i - 3 * NUM_CHANNELS));
  endfunction

  function automatic logic [31:0] counter_reference(int i);
    if (i < NUM_CHANNELS)
      return model[i].stored;
    if (i < 2 * NUM_CHANNELS)
      return model[i - NUM_CHANNELS].dropped;
    if (i < 3 * NUM_CHANNELS)
      return model[i - 2 * NUM_CHANNELS].errored;
    return delivered_model[i - 3 * NUM_CHANNELS];
  endfunction

  function automatic int counter_index(logic [11:0] address);
    for (int i = 0; i < COUNTERS; i++)
      if (counter_address(i) == address)
        return i;
    return -1;
  endfunction

  // Read after the documented age of a shadow, with the traffic quiet
  task automatic check_counters(string when);
    logic [31:0] value;
    string wrong;
    wait_cycles(10);
    #(COUNTER_AGE_NS);
    wrong = "";
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(counter_address(i), value);
      if (value !== counter_reference(i))
        wrong = {wrong, $sformatf(" 0x%03h=%0d(expected %0d)", counter_address(i), value, counter_reference(i))};
    end
    if (wrong != "")
      fail($sformatf("counters %s:%s", when, wrong));
    counter_reads_checked = 1;
  endtask

  // STIMULUS

  Random stimulus;
  Random channel_random[NUM_CHANNELS];

  function automatic void push_beat(int c, logic header, logic [3:0] count, logic [83:0] data, int gap = 0);
    beat_t beat;
    beat.gap = 16'(gap);
    beat.header = header;
    beat.count = count;
    beat.data = data;
    beat_queue[c].push_back(beat);
  endfunction

  function automatic void push_header(int c, int profile, int shortened, int punctured, int gap = 0);
    logic [3:0] count;
    logic [83:0] filler;
    count = channel_random[c].next()[3:0];
    filler = channel_random[c].bits84();
    push_beat(c, 1'b1, count, header_data(profile, shortened, punctured, filler), gap);
  endfunction

  function automatic void push_data(int c, int count, int gap = 0);
    push_beat(c, 1'b0, 4'(count), channel_random[c].bits84(), gap);
  endfunction

  // Data beats with counts from the pattern, where 0 stands for a random count from 1 to 14
  // and an empty pattern for 14. Returns the number of beats.
  function automatic int push_soft_bits(int c, int bits, int pattern[$], int gap_percent = 0, int limit = 0);
    int count;
    int index;
    int beats;
    index = 0;
    beats = 0;
    while (bits > 0 && (limit == 0 || beats < limit)) begin
      count = pattern.size() == 0 ? 14 : pattern[index % pattern.size()];
      index++;
      if (count == 0)
        count = channel_random[c].range(1, 14);
      if (count > bits)
        count = bits;
      push_data(c, count, gap_percent > 0 && channel_random[c].chance(gap_percent) ? channel_random[c].range(1, 3) : 0);
      bits -= count;
      beats++;
    end
    return beats;
  endfunction

  function automatic void push_codeword(int c, int profile, int shortened, int punctured, int pattern[$] = {},
                                        int gap_percent = 0, int header_gap = 0);
    push_header(c, profile, shortened, punctured, header_gap);
    void'(push_soft_bits(c, transmitted_bits(shortened, punctured), pattern, gap_percent));
  endfunction

  function automatic void push_random_codeword(int c, int smallest_bits, int largest_bits, int gap_percent,
                                               int profiles = 15);
    int bits;
    int shortened;
    int punctured;
    int pattern[$];
    bits = channel_random[c].range(smallest_bits, largest_bits);
    punctured = channel_random[c].range(0, PARITY);
    if (punctured > POSITIONS - bits)
      punctured = POSITIONS - bits;
    shortened = POSITIONS - bits - punctured;
    if (shortened > INFORMATION) begin
      shortened = INFORMATION;
      punctured = POSITIONS - bits - shortened;
    end
    pattern = {};
    if (channel_random[c].chance(50))
      pattern.push_back(0);
    push_codeword(c, channel_random[c].range(0, profiles - 1), shortened, punctured, pattern, gap_percent);
  endfunction

  task automatic wait_queue_empty(int c);
    while (beat_queue[c].size() > 0 || dm_valid[c])
      @(negedge core_clk);
  endtask

  task automatic wait_accepted(int c, int beats_left);
    while (beat_queue[c].size() > beats_left)
      @(negedge core_clk);
  endtask

  function automatic bit quiet();
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (beat_queue[c].size() > 0 || dm_valid[c] || model[c].outstanding > 0)
        return 0;
    for (int p = 0; p < PORTS; p++)
      if (port_busy[p] || dec_valid[p])
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(string what, int limit_cycles = 40000);
    longint limit;
    limit = cycle + limit_cycles;
    while (!quiet()) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: traffic did not drain", what));
        for (int c = 0; c < NUM_CHANNELS; c++)
          $display("  channel %0d queued %0d outstanding %0d waiting %0d dm_ready %b", c, beat_queue[c].size(),
                   model[c].outstanding, model[c].waiting.size(), dm_ready[c]);
        finish_run();
      end
    end
    repeat (4) @(negedge core_clk);
  endtask

  task automatic wait_channel_delivered(int c);
    while (beat_queue[c].size() > 0 || dm_valid[c] || model[c].outstanding > 0)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // RESETS

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    if (!core_reset_active) begin
      core_reset_active = 1;
      core_reset_start = cycle;
    end
  endtask

  // Low for the minimum length, released at a random phase
  task automatic pulse_core_reset();
    assert_core_reset();
    #(CORE_RESET_CYCLES * core_period_ns + stimulus.range(0, 99) * 0.01 * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_hclk_reset();
    logic [15:0] defaults[NUM_CHANNELS];
    hresetn = 1'b0;
    hclk_reset_active = 1;
    for (int c = 0; c < NUM_CHANNELS; c++)
      defaults[c] = 16'hFFFF;
    enable_target = 0;
    config_changed(32'h0, defaults, cycle + crossing_cycles());
  endtask

  // Released on the hclk edge after the eighth low one, where the master may start a transfer
  task automatic release_hclk_reset_after_minimum();
    repeat (HCLK_RESET_CYCLES - 1) @(posedge hclk);
    @(negedge hclk);
    release_hclk_reset = 1;
    @(posedge hclk);
    #0.01;
  endtask

  task automatic pulse_hclk_reset();
    assert_hclk_reset();
    release_hclk_reset_after_minimum();
  endtask

  // Start of every run: both resets held past their minimum, then the channels configured
  task automatic start_up(logic [31:0] enable, logic [15:0] mask = 16'hFFFF);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_active = 1;
    core_reset_start = 0;
    hclk_reset_active = 1;
    started = 1;
    repeat (CORE_RESET_CYCLES + 8) @(posedge core_clk);
    #(0.3 * core_period_ns);
    core_rst_n = 1'b1;
    release_hclk_reset_after_minimum();
    repeat (20) @(negedge core_clk);
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (mask != 16'hFFFF)
        set_mask(c, mask);
    set_enable(enable);
    wait_crossing();
  endtask

  // RUNS

  // Every channel offers a beat in every cycle
  task automatic run_workload();
    longint start;
    int profile;
    int shortened;
    int punctured;
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int n = 0; n < 3; n++) begin
        profile = channel_random[c].range(0, 15);
        shortened = channel_random[c].range(0, 24);
        punctured = channel_random[c].range(0, 24);
        push_codeword(c, profile, shortened, punctured);
      end
    start = cycle;
    window_start = start + 300;
    window_end = window_start + 2400;
    while (cycle < window_end)
      @(negedge core_clk);
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (beat_queue[c].size() == 0)
        fail($sformatf("workload: channel %0d ran out of beats inside the window", c));
    $display("FIGURE subcarriers_per_cycle %0.4f", real'(window_data_beats) / real'(window_end - window_start));
    if (real'(window_data_beats) / real'(window_end - window_start) < 7.9)
      fail("workload: fewer than 7.9 subcarriers a cycle");
    wait_quiet("workload");
    check_counters("after workload");
  endtask

  // One codeword at a time on each channel, so every one is without contention
  localparam int LATENCY_CASES = 18;
  localparam int LATENCY_TABLE[LATENCY_CASES][3] = '{
    '{0, 350, 14}, '{0, 710, 14}, '{0, 1070, 14}, '{0, 1430, 14}, '{0, 1790, 14}, '{14397, 1790, 14},
    '{14390, 1795, 14}, '{14037, 1797, 14}, '{14400, 1799, 14}, '{14400, 1080, 14}, '{14040, 1800, 14},
    '{13680, 1800, 14}, '{14394, 1788, 4}, '{14395, 1786, 0}, '{14380, 1793, 3}, '{13990, 1796, 14},
    '{14000, 1785, 14}, '{14363, 1795, 1}};
  localparam int LONG_CASE_CHANNEL[5] = '{0, 1, 6, 7, 1};

  // Short codewords that end their parts at chosen lanes, given as information and parity lengths. Beats
  // carry 14 soft bits and either end at the information end (split) or run across it (joined), and the
  // last case leads with a beat of 2. Each split codeword turns the staging buffers by two, so a case given
  // three times in a row ends each part in every buffer.
  typedef enum int {SPLIT, JOINED, LEAD} beats_t;

  localparam int ALIGNMENT_CASES = 16;
  localparam int ALIGNMENT_TABLE[ALIGNMENT_CASES][3] = '{
    '{28, 42, SPLIT}, '{28, 42, SPLIT}, '{28, 42, SPLIT}, '{56, 98, SPLIT}, '{56, 98, SPLIT}, '{56, 98, SPLIT},
    '{112, 28, SPLIT}, '{112, 28, SPLIT}, '{112, 28, SPLIT}, '{108, 108, SPLIT}, '{108, 108, SPLIT},
    '{108, 108, SPLIT}, '{10, 3, JOINED}, '{2, 12, JOINED}, '{400, 4, JOINED}, '{363, 3, LEAD}};

  function automatic void push_counts(ref int counts[$], input int bits);
    for (; bits > 0; bits -= 14)
      counts.push_back(bits < 14 ? bits : 14);
  endfunction

  // A codeword of one soft bit may follow the case after a gap, so that it commits while the reader starts
  task automatic latency_case(int c, int profile, int shortened, int punctured, int count_pattern[$],
                              int follower_gap = -1);
    push_codeword(c, profile, shortened, punctured, count_pattern);
    if (follower_gap >= 0)
      push_codeword(c, (profile + 8) % 16, INFORMATION, PARITY - 1, {1}, 0, follower_gap);
    wait_channel_delivered(c);
    wait_cycles(3);
  endtask

  task automatic latency_channel(int c, int first_case, bit long_cases);
    int count_pattern[$];
    int index;
    int trial;
    trial = 0;
    for (int n = 0; n < LATENCY_CASES; n++) begin
      index = (first_case + n) % LATENCY_CASES;
      // Each long codeword runs on one channel only
      if (index < 5 && (!long_cases || LONG_CASE_CHANNEL[index] != c))
        continue;
      count_pattern = {};
      if (LATENCY_TABLE[index][2] == 4)
        count_pattern = {4, 14};
      else
        count_pattern.push_back(LATENCY_TABLE[index][2]);
      // Followers 0 to 4 cycles behind the last beat
      latency_case(c, (index + c) % 16, LATENCY_TABLE[index][0], LATENCY_TABLE[index][1], count_pattern,
                   trial % 5);
      trial++;
    end

    for (int n = 0; n < ALIGNMENT_CASES; n++) begin
      count_pattern = {};
      case (ALIGNMENT_TABLE[n][2])
        SPLIT: begin
          push_counts(count_pattern, ALIGNMENT_TABLE[n][0]);
          push_counts(count_pattern, ALIGNMENT_TABLE[n][1]);
        end
        JOINED: push_counts(count_pattern, ALIGNMENT_TABLE[n][0] + ALIGNMENT_TABLE[n][1]);
        default: begin
          count_pattern.push_back(2);
          push_counts(count_pattern, ALIGNMENT_TABLE[n][0] + ALIGNMENT_TABLE[n][1] - 2);
        end
      endcase
      latency_case(c, (n + c) % 16, INFORMATION - ALIGNMENT_TABLE[n][0], PARITY - ALIGNMENT_TABLE[n][1],
                   count_pattern);
    end

    for (int gap = 0; gap < 2; gap++)
      discard_case(c, gap);

    for (int trial = 0; trial < REFILL_TRIALS; trial++)
      refill_case(c, trial, (c + trial) % 4);
  endtask

  // Codeword X closes three groups on its last beat or its last two beats, and Y follows 0 to 3 cycles
  // later with beats of 14 from position 0. Y's first group goes to the buffer that X's first closed group
  // left, while the bank may still be writing it. X ends with groups 0, 1 and 40 on one beat (information
  // 352 to 362 and parity 14400 to 14402, two bits held), or with groups 0 and 1 on the beat before
  // and group 40 on the last. Y has two groups in the first two trials and three in the last, so X starts
  // in another buffer each time.
  localparam int REFILL_TRIALS = 3;

  task automatic refill_case(int c, int trial, int header_gap);
    int counts[$];
    counts = {};
    if (trial == 1) begin
      push_counts(counts, 350);
      counts.push_back(13);
      counts.push_back(14);
      push_codeword(c, (c + 2) % 16, 14037, 1786, counts);
    end else begin
      counts.push_back(2);
      push_counts(counts, 364);
      push_codeword(c, (c + 2) % 16, 14037, 1797, counts);
    end
    push_codeword(c, (c + 7) % 16, 14000, trial == 2 ? 1700 : 1800, {14}, 0, header_gap);
    wait_channel_delivered(c);
    wait_cycles(3);
  endtask

  // Codeword X completes group 0 on its last beat and is ended by the header of Y, a protocol error. Y's
  // only beat holds groups 0 and 40 and follows at once, so X's staged group must be dropped unwritten for
  // Y's words to leave in time.
  task automatic discard_case(int c, int header_gap);
    push_header(c, c, 0, 0);
    void'(push_soft_bits(c, 364, {14}));
    push_codeword(c, (c + 4) % 16, 14395, 1791, {14}, 0, header_gap);
    wait_channel_delivered(c);
    wait_cycles(3);
  endtask

  // Rows 0 and 3 first, and a channel of rows 1 and 2 after each of them, so that at most four channels
  // stream at a time and a port is always free
  task automatic run_latency();
    measure_latency = 1;
    fork
      begin
        latency_channel(0, 0, 1);
        latency_channel(3, 11, 0);
      end
      begin
        latency_channel(1, 5, 1);
        latency_channel(2, 7, 0);
      end
      begin
        latency_channel(6, 9, 1);
        latency_channel(5, 17, 0);
      end
      begin
        latency_channel(7, 13, 1);
        latency_channel(4, 15, 0);
      end
    join
    wait_quiet("latency");
    $display("FIGURE first_word_latency %0d", largest_latency);
    if (latency_samples < 20)
      fail($sformatf("latency: only %0d codewords measured", latency_samples));
    if (largest_latency > FIRST_WORD_LATENCY)
      fail($sformatf("latency: first word %0d cycles after the last beat", largest_latency));
    check_counters("after latency");
  endtask

  // Cases written by the reference model
  localparam int VECTOR_BEATS = 32768;
  localparam int VECTOR_WORDS = 8192;
  logic [95:0] vector_beat_file[VECTOR_BEATS];
  logic [447:0] vector_word_file[VECTOR_WORDS];

  task automatic run_vectors();
    int file;
    string name;
    string names[$];
    int case_count;
    int c;

    file = $fopen("tests/cases/cases.txt", "r");
    if (file == 0) begin
      fail("vectors: tests/cases/cases.txt cannot be read");
      return;
    end
    while ($fscanf(file, "%s", name) == 1)
      names.push_back(name);
    $fclose(file);
    if (names.size() == 0) begin
      fail("vectors: no cases listed");
      return;
    end

    vectors_active = 1;
    foreach (names[n]) begin
      c = n % NUM_CHANNELS;
      for (int i = 0; i < VECTOR_BEATS; i++)
        vector_beat_file[i] = '1;
      for (int i = 0; i < VECTOR_WORDS; i++)
        vector_word_file[i] = '1;
      $readmemh({"tests/cases/", names[n], ".beats.hex"}, vector_beat_file);
      $readmemh({"tests/cases/", names[n], ".words.hex"}, vector_word_file);

      // Each case waits for the last one on its channel, so the files stay in step
      if (n >= NUM_CHANNELS)
        wait_channel_delivered(c);
      case_count = 0;
      for (int i = 0; i < VECTOR_BEATS && vector_beat_file[i] !== '1; i++) begin
        push_beat(c, vector_beat_file[i][95], vector_beat_file[i][91:88], vector_beat_file[i][83:0]);
        case_count++;
      end
      if (case_count == 0)
        fail($sformatf("vectors: case %s has no beats", names[n]));
      for (int i = 0; i < VECTOR_WORDS && vector_word_file[i] !== '1; i++)
        vector_words[c].push_back(vector_word_file[i]);
    end
    wait_quiet("vectors", 200000);
    for (int i = 0; i < NUM_CHANNELS; i++)
      if (vector_words[i].size() != 0)
        fail($sformatf("vectors: channel %0d left %0d words of its cases undelivered", i, vector_words[i].size()));
    $display("vectors: %0d cases", names.size());
    check_counters("after vectors");
  endtask

  // A short codeword is read while the next one waits in the other slot and a third header waits for a
  // slot. The third codeword has another profile and all its parity, so a slot record that it overwrites
  // too early shows in the last words of the first.
  task automatic ports_slot_reuse(int c);
    int counts[$];
    counts = {2};
    push_counts(counts, transmitted_bits(14037, 1797) - 2);
    push_codeword(c, c, 14037, 1797, counts);
    push_codeword(c, (c + 5) % 16, 14390, 1800, {10});
    push_codeword(c, (c + 9) % 16, 14000, 0, {14});
  endtask

  // Both slots are full when header H arrives, one codeword being read and the next committed, so H waits at
  // the head of the input queue, its first data beat fills the second register and the second beat waits at
  // the pin. H's two beats have different counts, so beats that are swapped, lost or taken twice show in its
  // words or leave it uncommitted.
  bit blocked_beat_watch[NUM_CHANNELS];
  bit blocked_beat_seen[NUM_CHANNELS];

  always @(posedge core_clk)
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (blocked_beat_watch[c] && dm_valid[c] && dm_ready[c] === 1'b0 && beat_queue[c].size() == 1)
        blocked_beat_seen[c] = 1;

  task automatic ports_blocked_header(int c);
    int counts[$];
    counts = {2};
    push_counts(counts, transmitted_bits(14037, 1797) - 2);
    push_codeword(c, c, 14037, 1797, counts);
    push_codeword(c, (c + 3) % 16, INFORMATION, PARITY - 10, {10});
    push_header(c, (c + 6) % 16, INFORMATION, PARITY - 20);
    push_data(c, 6);
    push_data(c, 14);
    blocked_beat_watch[c] = 1;
  endtask

  // One channel alone requests while every port is free, one channel of each row in turn. The port checks
  // fail if the arbiter opens a second port for the same codeword.
  localparam int SINGLE_REQUEST_CHANNELS[4] = '{2, 7, 0, 5};

  task automatic run_ports();
    foreach (SINGLE_REQUEST_CHANNELS[n]) begin
      push_codeword(SINGLE_REQUEST_CHANNELS[n], n, INFORMATION, PARITY - 1, {1});
      wait_quiet("ports, single request");
    end

    // Short codewords back to back, so the channels trade ports
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int n = 0; n < 6; n++)
        push_random_codeword(c, 2600, 3600, 0);
    wait_quiet("ports");

    for (int c = 0; c < NUM_CHANNELS; c++)
      ports_slot_reuse(c);
    wait_quiet("ports, slot reuse");

    for (int c = 0; c < NUM_CHANNELS; c++)
      ports_blocked_header(c);
    wait_quiet("ports, blocked header", 4000);
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (!blocked_beat_seen[c])
        fail($sformatf("ports: channel %0d never held back the beat behind a waiting header", c));
    for (int p = 0; p < PORTS; p++)
      if (delivered_model[p] == 0)
        fail($sformatf("ports: port %0d carried nothing", p));
    check_counters("after ports");
  endtask

  // Events in the ten cycles after a last beat leave the codeword committed.
  // One disable reaches every channel in the same cycle, and the last beats are staggered by a cycle, so one
  // trial covers eight distances.
  task automatic commit_trial_disable(int lead);
    int bits;
    longint start;
    longint posted;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      bits = channel_random[c].range(300, 700);
      push_header(c, 1, INFORMATION - bits + 20, PARITY - 20);
      void'(push_soft_bits(c, bits - 1, {14}));
    end
    for (int c = 0; c < NUM_CHANNELS; c++)
      wait_queue_empty(c);
    start = cycle;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      push_data(c, 1, 60 + c);
      ready_fall_cycle[c] = -1;
    end
    while (cycle < start + 62 - lead)
      @(negedge core_clk);
    posted = cycle;
    set_enable(32'h0);
    wait_crossing();
    wait_cycles(4);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (verbose)
        $display("disable trial channel %0d: start %0d posted %0d last beat %0d fall %0d committed %0d", c, start,
                 posted, last_accept_cycle[c], ready_fall_cycle[c], last_commit_cycle[c] > start);
      if (ready_fall_cycle[c] <= posted)
        fail($sformatf("commit: channel %0d dm_ready did not fall after its disable", c));
      else if (last_commit_cycle[c] > start && ready_fall_cycle[c] > last_commit_cycle[c])
        disable_distances[int'(ready_fall_cycle[c] - last_commit_cycle[c])] = 1;
    end
    set_enable(32'hFF);
    wait_crossing();
  endtask

  task automatic commit_trial_mask(int c, int delay);
    int bits;
    longint penultimate;
    bits = channel_random[c].range(300, 700);
    push_header(c, 2, INFORMATION - bits + 20, PARITY - 20);
    void'(push_soft_bits(c, bits - 1, {14}));
    wait_queue_empty(c);
    penultimate = last_accept_cycle[c];
    push_data(c, 1, 40);
    while (cycle < penultimate + delay)
      @(negedge core_clk);
    set_mask(c, 16'hFFFB);
    wait_crossing();
    set_mask(c, 16'hFFFF);
    wait_crossing();
  endtask

  task automatic commit_trial_stray(int c, int offset);
    int bits;
    bits = channel_random[c].range(300, 700);
    push_header(c, 3, INFORMATION - bits, PARITY);
    void'(push_soft_bits(c, bits, {0}));
    push_data(c, channel_random[c].range(1, 14), offset - 1);
  endtask

  task automatic run_commit();
    int trial;
    // Stray beats at each offset, on every channel
    for (int offset = 1; offset <= 10; offset++) begin
      commit_trial_stray(offset % NUM_CHANNELS, offset);
      commit_trial_stray((offset + 3) % NUM_CHANNELS, offset);
    end
    wait_quiet("commit stray beats");

    for (int distance = 1; distance <= 10; distance++)
      if (!stray_distances.exists(distance))
        fail($sformatf("commit: no stray beat taken %0d cycles after a last beat", distance));

    // Disables landing in each cycle after the last beat
    for (int lead = 6; lead <= 24; lead += 3)
      commit_trial_disable(lead);
    for (int distance = 1; distance <= 10; distance++)
      if (!disable_distances.exists(distance))
        fail($sformatf("commit: no disable seen %0d cycles after a last beat", distance));

    // Mask writes swept across the last beat
    trial = 0;
    for (int delay = 0; delay <= 56; delay += 4) begin
      commit_trial_mask(trial % NUM_CHANNELS, delay);
      trial++;
    end

    // Every port must still serve every channel
    wait_quiet("commit");
    for (int c = 0; c < NUM_CHANNELS; c++)
      push_random_codeword(c, 200, 600, 0);
    wait_quiet("commit final round");
    check_counters("after commit");
  endtask

  // Decoder ready changes on every cycle
  task automatic run_ready();
    ready_always_high = 0;
    ready_percent = '{50, 80, 30, 65};
    ready_pattern = '{1, 2, 1, 3};
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int n = 0; n < 4; n++)
        push_random_codeword(c, 2000, 5000, 10);
    wait_cycles(3000);
    ready_pattern = '{2, 1, 3, 1};
    wait_quiet("ready");
    check_counters("after ready");
  endtask

  // Core and hclk resets in mid-traffic, alone and together
  task automatic keep_traffic(int codewords);
    for (int c = 0; c < NUM_CHANNELS; c++)
      while (beat_queue[c].size() < 100 && codewords > 0) begin
        push_random_codeword(c, 500, 3000, 10, 15);
        codewords--;
      end
  endtask

  task automatic access_after_reset(int c, logic [15:0] value);
    logic [31:0] rdata;
    int write_tag;
    int read_tag;
    logic resp;
    write_tag = ahb_post(1'b1, PROFILE_MASK + 12'(4 * c), {16'h0000, value});
    read_tag = ahb_post(1'b0, PROFILE_MASK + 12'(4 * c), '0);
    ahb_collect(write_tag, resp, rdata);
    ahb_collect(read_tag, resp, rdata);
    if (rdata !== {16'h0000, value})
      fail($sformatf("resets: read after the first write gave 0x%08h", rdata));
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    longint limit;
    int c;
    ready_always_high = 0;
    ready_pattern = '{1, 1, 1, 1};
    ready_percent = '{70, 90, 60, 80};

    // Core reset alone
    keep_traffic(40);
    wait_cycles(stimulus.range(300, 500));
    pulse_core_reset();
    enable_target = 32'hFB;
    void'(ahb_post(1'b1, CHANNEL_ENABLE, 32'hFB));
    void'(ahb_post(1'b0, CHANNEL_ENABLE, '0));
    access_after_reset(3, 16'h7FFF);
    for (c = 0; c < NUM_CHANNELS; c++)
      read_register(PROFILE_MASK + 12'(4 * c), rdata);
    wait_crossing();
    wait_cycles(100);
    check_counters("after the core reset");
    set_enable(32'hFF);
    wait_crossing();

    // hclk reset alone, with the first write in the cycle after it
    keep_traffic(40);
    wait_cycles(stimulus.range(200, 400));
    #(stimulus.range(0, 99) * 0.025);
    assert_hclk_reset();
    fork
      release_hclk_reset_after_minimum();
      begin
        wait (release_hclk_reset);
        void'(ahb_post(1'b1, PROFILE_MASK + 12'(4 * 5), 32'h7FFF));
        void'(ahb_post(1'b0, PROFILE_MASK + 12'(4 * 5), '0));
      end
    join
    read_register(CHANNEL_ENABLE, rdata);
    for (c = 0; c < NUM_CHANNELS; c++)
      read_register(PROFILE_MASK + 12'(4 * c), rdata);
    wait_crossing();
    wait_cycles(50);
    check_counters("after the hclk reset");
    set_enable(32'hFF);
    set_mask(5, 16'hFFFF);
    wait_crossing();

    // Both together
    keep_traffic(40);
    wait_cycles(stimulus.range(200, 400));
    assert_hclk_reset();
    fork
      pulse_core_reset();
      release_hclk_reset_after_minimum();
      begin
        wait (release_hclk_reset);
        void'(ahb_post(1'b1, PROFILE_MASK + 12'(4 * 2), 32'hFFFF));
        void'(ahb_post(1'b0, PROFILE_MASK + 12'(4 * 2), '0));
      end
    join
    @(posedge hclk);
    access_after_reset(4, 16'hFFFF);
    wait_crossing();
    wait_cycles(50);
    check_counters("after both resets");
    set_enable(32'hFF);
    wait_crossing();

    // Core reset while every channel holds two committed codewords, a header that waits for a slot and words
    // at stalled decoder ports. None of them may come out after the reset.
    ready_low_all = 1;
    for (c = 0; c < NUM_CHANNELS; c++) begin
      push_codeword(c, c, 14100, 1700, {0});
      push_codeword(c, c + 1, 14200, 1750, {0});
      push_codeword(c, c + 2, 14300, 1790, {0});
    end
    limit = cycle + 3000;
    for (c = 0; c < NUM_CHANNELS; c++)
      while (model[c].waiting.size() < 2 && cycle < limit)
        @(negedge core_clk);
    for (c = 0; c < NUM_CHANNELS; c++)
      if (model[c].waiting.size() < 2)
        fail($sformatf("resets: channel %0d holds %0d committed codewords, expected 2", c, model[c].waiting.size()));
    wait_cycles(20);
    pulse_core_reset();
    ready_low_all = 0;
    wait_crossing();
    for (c = 0; c < NUM_CHANNELS; c++)
      push_codeword(c, c + 3, 14000, 1600, {0});
    wait_quiet("resets, codewords held at the reset");
    check_counters("after the reset with codewords held");

    // Resets in each cycle of a write's crossing to the core
    for (int offset = 0; offset < 24; offset++) begin
      keep_traffic(8);
      wait_cycles(stimulus.range(20, 60));
      set_enable(offset % 2 == 0 ? 32'h5F : 32'hFA);
      wait_cycles(offset);
      pulse_core_reset();
      @(posedge hclk);
      set_enable(32'hFF);
      wait_crossing();
    end
    for (int offset = 0; offset < 24; offset++) begin
      keep_traffic(8);
      wait_cycles(stimulus.range(20, 60));
      set_enable(offset % 2 == 0 ? 32'h3F : 32'hF5);
      wait_cycles(offset);
      pulse_hclk_reset();
      read_register(CHANNEL_ENABLE, rdata);
      wait_crossing();
      set_enable(32'hFF);
      wait_crossing();
    end

    ready_pattern = '{0, 0, 0, 0};
    wait_quiet("resets", 60000);
    check_counters("after resets");
  endtask

  // Core resets alone while the counters are read back to back. A read returns the shadow as it was at the
  // edge that ends its address phase. Until the release every counter must read its value from before the
  // reset, and after it each may change once, to 0, and must read 0 from 400 ns after the release.
  bit counter_watch;
  bit counter_reader_running;
  bit counter_reader_done;
  realtime counter_fall_ns;                        // below 0 until core_rst_n falls
  realtime counter_release_ns;                     // below 0 until core_rst_n rises
  realtime counter_last_clear_ns;
  logic [31:0] counter_before[COUNTERS];
  bit counter_cleared[COUNTERS];                   // read 0 since the release
  bit counter_final[COUNTERS];                     // read after the copy deadline
  bit counter_wrong[COUNTERS];
  int reads_in_reset[COUNTERS];                    // in this reset
  int reads_in_any_reset[COUNTERS];
  int counter_rotation;                            // last counter other than 0x100 read in reset
  string counter_faults;
  bit monitor_pending;
  int monitor_index;
  realtime monitor_sample_ns;

  function automatic void counter_misread(int i, string what);
    if (counter_wrong[i])
      return;
    counter_wrong[i] = 1;
    counter_faults = {counter_faults, $sformatf(" 0x%03h %s;", counter_address(i), what)};
  endfunction

  function automatic void check_counter_read(int i, logic [31:0] value, realtime sample_ns);
    realtime after_release;
    if (counter_release_ns < 0.0 || sample_ns < counter_release_ns) begin
      if (counter_fall_ns >= 0.0 && sample_ns >= counter_fall_ns) begin
        reads_in_reset[i]++;
        reads_in_any_reset[i]++;
        if (value !== counter_before[i])
          counter_misread(i, $sformatf("read 0x%08h in reset %0.1f ns after the fall, expected 0x%08h", value,
                                       sample_ns - counter_fall_ns, counter_before[i]));
      end else if (value !== counter_before[i]) begin
        counter_misread(i, $sformatf("read 0x%08h before the reset, expected 0x%08h", value, counter_before[i]));
      end
      return;
    end

    after_release = sample_ns - counter_release_ns;
    if (value === 32'h0) begin
      if (!counter_cleared[i] && after_release > counter_last_clear_ns)
        counter_last_clear_ns = after_release;
      counter_cleared[i] = 1;
    end else if (counter_cleared[i]) begin
      counter_misread(i, $sformatf("read 0x%08h %0.1f ns after the release, after it had read 0", value,
                                   after_release));
    end else if (value !== counter_before[i]) begin
      counter_misread(i, $sformatf("read 0x%08h %0.1f ns after the release, expected 0x%08h or 0", value,
                                   after_release, counter_before[i]));
    end
    if (after_release > COUNTER_AGE_NS + HCLK_PERIOD_NS) begin
      counter_final[i] = 1;
      if (value !== 32'h0)
        counter_misread(i, $sformatf("read 0x%08h %0.1f ns after the release, expected 0", value, after_release));
    end
  endfunction

  always @(posedge hclk) begin : counter_monitor
    if (monitor_pending && ahb_readyout === 1'b1) begin
      monitor_pending = 0;
      check_counter_read(monitor_index, ahb_rdata, monitor_sample_ns);
    end
    if (counter_watch && ahb_sel === 1'b1 && ahb_ready === 1'b1 && ahb_trans[1] === 1'b1 && ahb_write === 1'b0 &&
        counter_index(ahb_addr) >= 0) begin
      monitor_pending = 1;
      monitor_index = counter_index(ahb_addr);
      monitor_sample_ns = $realtime;
    end
  end

  // Four reads stay posted, so the master has one for every address phase. In reset every other read is
  // STORED_COUNT 0, and the rest take the other counters in turn across the resets.
  task automatic read_counters_back_to_back();
    int tags[$];
    int sweep;
    int reset_step;
    int index;
    logic resp;
    logic [31:0] rdata;
    sweep = 0;
    reset_step = 0;
    while (counter_reader_running || tags.size() > 0) begin
      while (counter_reader_running && tags.size() < 4) begin
        if (core_rst_n === 1'b0) begin
          reset_step++;
          index = 0;
          if (reset_step % 2 == 0) begin
            counter_rotation = counter_rotation % (COUNTERS - 1) + 1;
            index = counter_rotation;
          end
        end else begin
          index = sweep;
          sweep = (sweep + 1) % COUNTERS;
        end
        tags.push_back(ahb_post(1'b0, counter_address(index), '0));
      end
      ahb_collect(tags.pop_front(), resp, rdata);
    end
    counter_reader_done = 1;
  endtask

  // Every counter counts: one stored codeword and one delivered on each port at least, a stray beat, one to
  // three filtered headers of profile 15 and an illegal header
  task automatic counter_events(int round);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      push_codeword(c, c, INFORMATION, PARITY - 1, {1});
      push_data(c, 1);
      repeat (1 + (c + round) % 3)
        push_header(c, 15, 14000, 1000);
      push_header(c, 1, INFORMATION + 1, 0);
    end
    wait_quiet("counter_resets, events");
  endtask

  // Length in core_clk cycles, delay after the reference read in ns, so that the falls spread over the
  // round robin of copies, and the fall's phase in percent of a core_clk cycle
  localparam int COUNTER_RESETS = 8;
  localparam int COUNTER_RESET_TABLE[COUNTER_RESETS][3] = '{
    '{32, 0, 10}, '{120, 215, 73}, '{48, 86, 35}, '{32, 301, 91}, '{96, 43, 54}, '{40, 258, 17}, '{72, 129, 80},
    '{32, 172, 42}};

  task automatic run_counter_resets();
    int length;
    int failed;
    longint limit;
    failed = 0;
    counter_rotation = 0;
    for (int i = 0; i < COUNTERS; i++)
      reads_in_any_reset[i] = 0;
    set_all_masks(16'h7FFF);

    for (int trial = 0; trial < COUNTER_RESETS; trial++) begin
      // New counts and their reference
      length = COUNTER_RESET_TABLE[trial][0];
      counter_events(trial);
      check_counters($sformatf("before core reset %0d", trial));
      for (int i = 0; i < COUNTERS; i++) begin
        counter_before[i] = counter_reference(i);
        counter_cleared[i] = 0;
        counter_final[i] = 0;
        counter_wrong[i] = 0;
        reads_in_reset[i] = 0;
        if (counter_before[i] == 0)
          fail($sformatf("stimulus: counter 0x%03h is 0 before core reset %0d", counter_address(i), trial));
      end
      counter_faults = "";
      counter_fall_ns = -1.0;
      counter_release_ns = -1.0;
      counter_last_clear_ns = 0.0;

      // Reads from before the fall to the copy deadline
      counter_watch = 1;
      counter_reader_running = 1;
      counter_reader_done = 0;
      fork
        read_counters_back_to_back();
      join_none

      // Core reset alone
      #(COUNTER_RESET_TABLE[trial][1] * 1.0);
      @(posedge core_clk);
      #(COUNTER_RESET_TABLE[trial][2] * 0.01 * core_period_ns);
      counter_fall_ns = $realtime;
      assert_core_reset();
      #((length + stimulus.range(0, 99) * 0.01) * core_period_ns);
      core_rst_n = 1'b1;
      counter_release_ns = $realtime;

      // Every counter read once more after the copy deadline
      #(COUNTER_AGE_NS + HCLK_PERIOD_NS);
      limit = cycle + 400;
      for (int i = 0; i < COUNTERS; i++)
        while (!counter_final[i] && cycle < limit)
          @(negedge hclk);
      counter_reader_running = 0;
      wait (counter_reader_done);
      counter_watch = 0;

      // Checks of this reset
      if (verbose)
        $display("counter_resets: core reset %0d of %0d cycles, 0x100 read %0d times in it, all 0 after %0.1f ns",
                 trial, length, reads_in_reset[0], counter_last_clear_ns);
      for (int i = 0; i < COUNTERS; i++)
        if (!counter_final[i])
          counter_misread(i, "not read after the copy deadline");
      if (reads_in_reset[0] == 0)
        fail($sformatf("counter_resets: STORED_COUNT 0 was not read inside core reset %0d", trial));
      if (counter_faults != "") begin
        failed++;
        fail($sformatf("counter_resets: core reset %0d of %0d cycles:%s", trial, length, counter_faults));
      end
    end

    for (int i = 0; i < COUNTERS; i++)
      if (reads_in_any_reset[i] == 0)
        fail($sformatf("counter_resets: 0x%03h was never read inside a core reset", counter_address(i)));
    $display("counter_resets: %0d core resets, %0d with a wrong counter read", COUNTER_RESETS, failed);
  endtask

  // Protocol errors and profile drops, each followed by a good codeword
  task automatic errors_channel(int c);
    int bits;
    int shortened;
    case (c)
      0: begin
        push_header(c, 1, 14401, 0);
        push_data(c, 5);
        push_data(c, 14);
        push_codeword(c, 2, 14000, 1700);
        push_header(c, 1, 0, 1801);
        push_data(c, 9);
        push_codeword(c, 3, 14200, 1790);
        push_header(c, 1, 14400, 1800);
        push_codeword(c, 4, 14100, 1750, {0});
        push_header(c, 1, 16383, 2047);
        push_data(c, 15);
        push_data(c, 0);
        push_codeword(c, 5, 13900, 1800);
      end
      1: begin
        push_header(c, 1, 13000, 1000);
        void'(push_soft_bits(c, 700, {14}));
        push_data(c, 0);
        void'(push_soft_bits(c, 1500, {14}));
        push_codeword(c, 6, 14000, 1700);
        push_header(c, 1, 14000, 1000);
        void'(push_soft_bits(c, 100, {10}));
        push_data(c, 15);
        void'(push_soft_bits(c, 50, {10}));
        push_codeword(c, 7, 14200, 1500, {0});
      end
      2: begin
        push_header(c, 1, 14200, 1795);
        void'(push_soft_bits(c, 200, {10}));
        push_data(c, 9);
        push_codeword(c, 8, 14300, 1700);
        push_header(c, 1, 14300, 1790);
        void'(push_soft_bits(c, 108, {12}));
        push_data(c, 14);
        push_codeword(c, 9, 14000, 1790, {0});
      end
      3: begin
        push_header(c, 1, 14000, 1000);
        void'(push_soft_bits(c, 600, {14}));
        push_codeword(c, 10, 14100, 1800);
        push_header(c, 2, 14300, 1799);
        push_codeword(c, 11, 14395, 1797);
        push_header(c, 3, 14000, 1500);
        void'(push_soft_bits(c, 100, {0}));
        push_header(c, 4, 100, 1801);
        void'(push_soft_bits(c, 40, {0}));
        push_codeword(c, 12, 14300, 1780);
      end
      4: begin
        // Beats before the first header are hunted without an error
        push_data(c, 14);
        push_data(c, 0);
        push_data(c, 15);
        push_codeword(c, 12, 14000, 1600);
        push_data(c, 7, 3);
        push_data(c, 7);
        push_codeword(c, 13, 14200, 1800);
        push_data(c, 0, 1);
        push_codeword(c, 14, 14300, 1750);
      end
      5: begin
        push_codeword(c, 2, 14000, 1600);
        push_codeword(c, 3, 14000, 1600);
        push_header(c, 9, 14100, 1700);
        void'(push_soft_bits(c, 396, {12}));
        push_data(c, 6);
        push_codeword(c, 4, 14380, 1795);
        push_header(c, 2, 14200, 1600);
        void'(push_soft_bits(c, 100, {14}));
        push_codeword(c, 5, 14200, 1600);
        push_codeword(c, 9, 14390, 1800);
        push_data(c, 3);
        push_codeword(c, 6, 14390, 1800);
      end
      6: begin
        push_codeword(c, 7, 14000, 1700);
        push_header(c, 1, 14000, 1000);
        void'(push_soft_bits(c, 300, {14}));
        push_header(c, 1, 14100, 1000);
        void'(push_soft_bits(c, 50, {14}));
        push_data(c, 0);
        push_codeword(c, 10, 14100, 1790);
      end
      default: begin
        for (int n = 0; n < 12; n++) begin
          bits = channel_random[c].range(50, 1500);
          case (channel_random[c].range(0, 5))
            0: begin
              shortened = channel_random[c].range(14401, 16383);
              push_header(c, 1, shortened, channel_random[c].range(0, 2047));
            end
            1: begin
              push_header(c, 1, INFORMATION - bits, PARITY);
              void'(push_soft_bits(c, bits / 2, {0}));
              push_data(c, channel_random[c].chance(50) ? 0 : 15);
            end
            2: begin
              push_header(c, 1, INFORMATION - bits, PARITY);
              void'(push_soft_bits(c, bits / 2, {0}));
            end
            3: push_data(c, channel_random[c].range(1, 14));
            4: begin
              push_header(c, 2, INFORMATION - bits, PARITY);
              void'(push_soft_bits(c, bits - 3, {0}));
              push_data(c, channel_random[c].range(4, 14));
            end
            default: push_header(c, 9, INFORMATION - bits, PARITY);
          endcase
          push_random_codeword(c, 200, 2000, 5, 9);
        end
      end
    endcase
  endtask

  // Codeword X completes group 1 on its last beat, and the header of Y follows 0 to 4 cycles later. The
  // protocol error then ends X while bank 1 writes X's group 1, before each of words 1 to 4. Y's group 1 is
  // the next write of that bank, so a write that the discard leaves half done must not leak into it.
  localparam int ERROR_WRITE_GAPS = 5;

  task automatic error_during_write(int c, int header_gap);
    push_header(c, c, 0, 0);
    void'(push_soft_bits(c, 728, {14}));
    push_codeword(c, (c + 3) % 16, 13600, 1440, {14}, 0, header_gap);
  endtask

  // A header inside an open codeword and a beat of too many soft bits are each followed at once by a
  // codeword whose only beat holds group 40 alone, so the channel hangs if the error's clean-up clears that
  // beat's chunks.
  task automatic discard_next_codeword(int c, int gap);
    push_header(c, 3, 0, 0);
    void'(push_soft_bits(c, 100, {14}));
    push_codeword(c, 4, INFORMATION, PARITY - 14, {14}, 0, gap);

    push_header(c, 5, 14390, 1795);
    push_data(c, 10);
    push_data(c, 14);
    push_codeword(c, 6, INFORMATION, PARITY - 14, {14}, 0, gap % 2);
  endtask

  // Codeword W closes group 44 on its last beat and finds the other slot empty, so the header behind it
  // opens a codeword at once. That codeword's beat of count 0 discards it while bank 0 writes W's group 44,
  // which must be written whole. Profiles 2 and 9 are filtered on some channels here, and none of these
  // codewords uses them.
  task automatic discard_after_commit(int c, int gap);
    push_codeword(c, 7, INFORMATION, 0, {14});
    push_header(c, 8, 14000, 1700, gap);
    push_data(c, 0);
    push_codeword(c, 10 + c % 4, 14000, 1700, {14});
  endtask

  task automatic run_errors();
    ready_always_high = 0;
    set_mask(5, 16'hFDFB);
    set_mask(7, 16'hFDFF);
    wait_crossing();
    for (int c = 0; c < NUM_CHANNELS; c++)
      errors_channel(c);

    // Channel 6 commits two codewords while no decoder takes anything
    ready_low_all = 1;
    wait_cycles(900);
    ready_low_all = 0;
    wait_quiet("errors");
    check_counters("after errors");

    // A header waiting for a slot when the channel is disabled
    ready_low_all = 1;
    push_codeword(2, 1, 14100, 1700);
    push_codeword(2, 2, 14100, 1700);
    push_header(2, 3, 14100, 1700);
    void'(push_soft_bits(2, 400, {14}));
    while (model[2].waiting.size() < 2)
      @(negedge core_clk);
    wait_cycles(20);
    set_channel_enable(2, 0);
    wait_crossing();
    set_channel_enable(2, 1);
    wait_crossing();
    ready_low_all = 0;
    wait_quiet("errors, disable with both slots full");
    check_counters("after the disable with both slots full");

    // Errors that meet a bank write of the codeword that they end
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int n = 0; n < ERROR_WRITE_GAPS; n++)
        error_during_write(c, (n + c) % ERROR_WRITE_GAPS);
    wait_quiet("errors during bank writes");
    check_counters("after the errors during bank writes");

    // Clean-up of errors against the beats and writes around them, 0 to 4 cycles apart
    for (int c = 0; c < NUM_CHANNELS; c++)
      discard_next_codeword(c, c % 5);
    wait_quiet("errors before a codeword of one beat", 4000);
    for (int c = 0; c < NUM_CHANNELS; c++)
      discard_after_commit(c, c % 5);
    wait_quiet("errors after a commit", 4000);
    check_counters("after the errors around commits");
  endtask

  // Enable and mask changes in mid-codeword
  task automatic run_config();
    logic [31:0] rdata;
    fork
      // Disable after 500 of 1158 beats with beat 501 held, then the next header
      begin
        hold_countdown[0] = 501;
        push_codeword(0, 3, 0, 0);
        push_codeword(0, 4, 14000, 1700);
        while (!driver_hold[0])
          @(negedge core_clk);
        wait_cycles(2);
        set_channel_enable(0, 0);
        wait_crossing();
        driver_hold[0] = 0;
        wait_cycles(40);
        if (last_accept_cycle[0] > cycle - 40)
          fail("config: channel 0 took beat 501 while disabled");
        set_channel_enable(0, 1);
        wait_channel_delivered(0);
      end

      // The same with beat 501 offered during the disable
      begin
        push_codeword(1, 5, 0, 0);
        push_codeword(1, 6, 14200, 1700);
        wait_accepted(1, beat_queue[1].size() - 500);
        wait_cycles(70);
        set_channel_enable(1, 0);
        wait_crossing();
        wait_cycles(30);
        set_channel_enable(1, 1);
        wait_channel_delivered(1);
      end

      // A mask write in mid-codeword acts at the next header
      begin
        push_codeword(2, 4, 12000, 1000);
        wait_accepted(2, 100);
        set_mask(2, 16'hFFEF);
        wait_crossing();
        push_codeword(2, 4, 14000, 1700);
        push_codeword(2, 5, 13000, 1500);
        wait_accepted(2, 50);
        set_mask(2, 16'hFFFF);
        wait_crossing();
        push_codeword(2, 4, 14100, 1700);
        wait_channel_delivered(2);
      end

      // Channel 3 streams while the other enable bits change
      begin
        push_codeword(3, 7, 10000, 300, {0});
        push_codeword(3, 8, 13000, 300, {0});
        wait_channel_delivered(3);
      end

      // Disable with two committed codewords waiting
      begin
        push_codeword(4, 9, 14000, 1600);
        push_codeword(4, 10, 14100, 1600);
        wait_queue_empty(4);
        set_channel_enable(4, 0);
        wait_crossing();
        push_data(4, 5);
        push_codeword(4, 11, 14100, 1600);
        wait_cycles(100);
        set_channel_enable(4, 1);
        wait_channel_delivered(4);
      end

      // Disable and enable while hunting, and toggles of channels with no traffic
      begin
        push_header(5, 1, 14402, 0);
        push_data(5, 8);
        wait_queue_empty(5);
        set_channel_enable(5, 0);
        wait_crossing();
        set_channel_enable(5, 1);
        push_data(5, 8);
        push_codeword(5, 12, 13500, 1700);
        wait_channel_delivered(5);
        set_channel_enable(6, 0);
        wait_crossing();
        set_channel_enable(6, 1);
        wait_crossing();
        push_codeword(6, 13, 14000, 1000);
        wait_channel_delivered(6);
      end
    join
    read_register(CHANNEL_ENABLE, rdata);
    wait_quiet("config");
    check_counters("after config");
    profile_sweep();
    check_counters("after the profile sweep");
    pulse_pauses();
    check_counters("after pulses followed by pauses");
    for (int round = 0; round < 3; round++)
      disable_paused(round == 0 ? 0 : 1);
    for (int c = 0; c < NUM_CHANNELS; c++)
      push_codeword(c, (c + 1) % 16, 14000, 1700, {0});
    wait_quiet("config, disable of paused codewords");
    check_counters("after the disable of paused codewords");
  endtask

  // Every channel is disabled while a partly filled codeword waits with no beat arriving, so the drop is
  // decided while the root gate is closed. Each channel must free its staging and resume at the next header.
  // The cut codeword has crossed 0, 1 and 1 groups in the three rounds, and each starts in the buffer where
  // the last one was cut, so the cut group sits in a different staging buffer in each round.
  task automatic disable_paused(int groups);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      push_header(c, c, 0, 0);
      void'(push_soft_bits(c, 360 * groups + 30 + 7 * c, {0}));
    end
    for (int c = 0; c < NUM_CHANNELS; c++)
      wait_queue_empty(c);
    wait_cycles(40);
    set_enable(32'h0);
    wait_crossing();
    set_enable(32'hFF);
    wait_crossing();
  endtask

  // Each drop and error pulse is followed by a pause in which the root gate closes, and must still count
  // once. Profile 15 is filtered.
  localparam int PULSE_PAUSE = 30;

  task automatic pulse_pauses();
    set_all_masks(16'h7FFF);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      push_header(c, 15, 14390, 1800);
      push_data(c, 10, PULSE_PAUSE);
      push_data(c, 5, PULSE_PAUSE);
      push_header(c, 2, 14000, 1700, PULSE_PAUSE);
      push_data(c, 12, PULSE_PAUSE);
      push_header(c, 3, 14390, 1800, PULSE_PAUSE);
      push_data(c, 10, PULSE_PAUSE);
      push_header(c, 1, INFORMATION + 1, 0, PULSE_PAUSE);
      push_data(c, 7, PULSE_PAUSE);
    end
    wait_quiet("config, pulses followed by pauses");
    wait_cycles(PULSE_PAUSE);
    set_all_masks(16'hFFFF);
  endtask

  // Every mask bit of every channel, one profile dropped in each round. A beat of count 0 follows each
  // header, so an accepted header gives one error and a filtered one a drop and an error, and the counters
  // tell the two apart without a delivery.
  task automatic profile_sweep();
    for (int k = 0; k < 16; k++) begin
      set_all_masks(~(16'h0001 << k));
      for (int c = 0; c < NUM_CHANNELS; c++)
        for (int profile = 0; profile < 16; profile++) begin
          push_header(c, profile, 14000, 1000);
          push_data(c, 0);
        end
      for (int c = 0; c < NUM_CHANNELS; c++)
        wait_queue_empty(c);
    end
    set_all_masks(16'hFFFF);
  endtask

  // Beats stop 600 beats into codewords on all channels
  task automatic run_idle();
    realtime idle_start;
    realtime idle_end;
    int remaining[NUM_CHANNELS];
    for (int c = 0; c < NUM_CHANNELS; c++)
      push_random_codeword(c, 2000, 3000, 0);
    wait_quiet("idle warm-up");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      push_header(c, c, 20 + c, 10);
      remaining[c] = transmitted_bits(20 + c, 10) - 600 * 14;
      void'(push_soft_bits(c, 600 * 14, {14}));
    end
    wait_quiet("idle entry");
    wait_cycles(100);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    wait_cycles(3000);
    idle_end = $realtime;
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    for (int c = 0; c < NUM_CHANNELS; c++)
      void'(push_soft_bits(c, remaining[c], {14}));
    wait_quiet("idle exit");

    for (int c = 0; c < NUM_CHANNELS; c++)
      idle_group_pauses(c);
    wait_quiet("idle, pauses at group ends");

    for (int c = 0; c < NUM_CHANNELS; c++)
      idle_single_beats(c);
    wait_quiet("idle, single beats");
    check_counters("after idle");
  endtask

  // Every beat, headers included, arrives alone after 1 to 3 idle cycles, so it meets an empty input queue.
  // The counts differ from beat to beat, so a beat taken twice or lost moves every later position.
  localparam int SINGLE_COUNTS[6] = '{3, 14, 1, 9, 6, 12};

  task automatic idle_single_beats(int c);
    int bits;
    int count;
    int index;
    for (int n = 0; n < 2; n++) begin
      push_header(c, (c + n) % 16, 14200, 1750, 1 + n);
      bits = transmitted_bits(14200, 1750);
      index = c + n;
      while (bits > 0) begin
        count = SINGLE_COUNTS[index % 6];
        if (count > bits)
          count = bits;
        push_data(c, count, 1 + (index + n) % 3);
        bits -= count;
        index++;
      end
    end
  endtask

  // Beats stop after each beat that completes a group or ends the information part, for long enough that
  // the root gate closes, so the group's chunks, its staged words and its last bank write must not wait
  // for the next beat. Each channel has its own beat size, so the groups close at different lanes.
  localparam int PAUSE_COUNTS[NUM_CHANNELS] = '{14, 13, 11, 9, 12, 10, 7, 6};
  localparam int PAUSE_CYCLES = 30;

  function automatic bit closes_group(int first, int count, int information);
    for (int index = first; index < first + count; index++) begin
      if (index < information && (index % 360 == 359 || index == information - 1))
        return 1;
      if (index >= information && (index - information) % 360 == 359)
        return 1;
    end
    return 0;
  endfunction

  task automatic idle_group_pauses(int c);
    int information;
    int parity;
    int index;
    int count;
    int gap;
    information = 1100 + 37 * c;
    parity = 380 + 11 * c;
    push_header(c, c, INFORMATION - information, PARITY - parity);
    index = 0;
    gap = 0;
    while (index < information + parity) begin
      count = PAUSE_COUNTS[c];
      if (count > information + parity - index)
        count = information + parity - index;
      push_data(c, count, gap);
      gap = closes_group(index, count, information) ? PAUSE_CYCLES : 0;
      index += count;
    end
  endtask

  // Register file
  task automatic expect_response(logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                                 logic [1:0] trans = NONSEQ_TRANSFER, logic sel = 1'b1);
    logic resp;
    logic [31:0] rdata;
    ahb_collect(ahb_post(write, addr, wdata, size, trans, sel), resp, rdata);
  endtask

  task automatic set_all_masks(logic [15:0] value);
    int tags[$];
    logic resp;
    logic [31:0] rdata;
    for (int c = 0; c < NUM_CHANNELS; c++)
      tags.push_back(ahb_post(1'b1, PROFILE_MASK + 12'(4 * c), {16'h0000, value}));
    foreach (tags[i])
      ahb_collect(tags[i], resp, rdata);
    wait_crossing();
  endtask

  // A filtered header inside a filtered codeword counts one drop and one error. A header in every cycle
  // therefore takes DROPPED_COUNT and ERROR_COUNT of the last channel to 0xFFFF in about 65,536 cycles, where
  // they are read, and then past 0x10000. One channel is enough, because every counter is the same block.
  task automatic counter_carry();
    int c;
    int drops;
    int errs;
    c = NUM_CHANNELS - 1;
    set_mask(c, 16'hFFFE);
    wait_crossing();
    errs = 0;
    if (model[c].mode == OPEN || model[c].mode == FILTERED) begin
      push_header(c, 0, INFORMATION + 1, 0);
      errs = 1;
    end
    drops = 32'hFFFF - model[c].dropped;
    errs = 32'hFFFF - model[c].errored - errs;
    if (drops > errs) begin
      repeat (drops - errs - 1) begin
        push_header(c, 0, INFORMATION, PARITY - 1);
        push_data(c, 1);
      end
      repeat (errs + 1)
        push_header(c, 0, INFORMATION, PARITY - 1);
    end else begin
      repeat (drops)
        push_header(c, 0, INFORMATION, PARITY - 1);
      repeat (errs - drops + 1)
        push_header(c, 0, INFORMATION + 1, 0);
    end
    wait_queue_empty(c);
    check_counters("at 0xFFFF");

    repeat (3)
      push_header(c, 0, INFORMATION, PARITY - 1);
    wait_queue_empty(c);
    check_counters("past 0x10000");
    set_mask(c, 16'hFFFF);
    wait_crossing();
  endtask

  task automatic run_registers();
    logic [31:0] rdata;
    int tags[$];
    logic resp;
    logic [11:0] bad_addresses[$];

    // Defaults
    read_register(CHANNEL_ENABLE, rdata);
    for (int c = 0; c < NUM_CHANNELS; c++)
      read_register(PROFILE_MASK + 12'(4 * c), rdata);
    check_counters("at reset");

    // Writes and reads 2.5 ns apart
    enable_target = 32'hFF;
    tags.push_back(ahb_post(1'b1, CHANNEL_ENABLE, 32'hFFFF_FFFF));
    for (int c = 0; c < NUM_CHANNELS; c++)
      tags.push_back(ahb_post(1'b1, PROFILE_MASK + 12'(4 * c), 32'hFFFF_0000 | (16'h1111 * c) ^ 16'hA5A5));
    tags.push_back(ahb_post(1'b0, CHANNEL_ENABLE, '0));
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      tags.push_back(ahb_post(1'b1, PROFILE_MASK + 12'(4 * c), 32'h0000_FFFF));
      tags.push_back(ahb_post(1'b0, PROFILE_MASK + 12'(4 * c), '0));
    end
    tags.push_back(ahb_post(1'b1, PROFILE_MASK + 12'd4, 32'h0000_1234, 3'b010, SEQ_TRANSFER));
    tags.push_back(ahb_post(1'b0, PROFILE_MASK + 12'd4, '0, 3'b010, SEQ_TRANSFER));
    tags.push_back(ahb_post(1'b1, PROFILE_MASK + 12'd4, 32'h0000_FFFF));
    foreach (tags[i])
      ahb_collect(tags[i], resp, rdata);
    tags = {};

    // Error responses, which must change nothing
    bad_addresses = {12'h004, 12'h03C, 12'h060, 12'h07C, 12'h080, 12'h0FC, 12'h120, 12'h13C, 12'h160, 12'h17C,
                     12'h1A0, 12'h1BC, 12'h1D0, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    foreach (bad_addresses[i]) begin
      tags.push_back(ahb_post(1'b1, bad_addresses[i], 32'h0));
      tags.push_back(ahb_post(1'b0, bad_addresses[i], '0));
    end
    for (int i = 0; i < 3 * NUM_CHANNELS + PORTS; i++)
      tags.push_back(ahb_post(1'b1, STORED_COUNT + 12'(4 * i), 32'h5555_5555));
    foreach (tags[i])
      ahb_collect(tags[i], resp, rdata);
    tags = {};
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_response(1'b1, CHANNEL_ENABLE, 32'h0, 3'(size));
      expect_response(1'b0, PROFILE_MASK, '0, 3'(size));
      expect_response(1'b1, PROFILE_MASK + 12'd8, 32'h0, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_response(1'b1, CHANNEL_ENABLE + 12'(offset), 32'h0, 3'b010);
      expect_response(1'b1, PROFILE_MASK + 12'(offset), 32'h0, 3'b010);
      expect_response(1'b0, STORED_COUNT + 12'(offset), '0, 3'b010);
    end

    // Transfers held while another slave inserts wait states are taken once
    tags.push_back(ahb_post(1'b1, PROFILE_MASK + 12'd12, 32'h0, 3'b010, NONSEQ_TRANSFER, 1'b0, 3));
    tags.push_back(ahb_post(1'b1, PROFILE_MASK + 12'd12, 32'h0000_0F0F));
    tags.push_back(ahb_post(1'b0, PROFILE_MASK + 12'd12, '0, 3'b010, NONSEQ_TRANSFER, 1'b0, 2));
    tags.push_back(ahb_post(1'b1, STORED_COUNT, 32'h0));
    tags.push_back(ahb_post(1'b0, PROFILE_MASK + 12'd12, '0, 3'b010, NONSEQ_TRANSFER, 1'b0, 1));
    tags.push_back(ahb_post(1'b0, PROFILE_MASK + 12'd12, '0));
    tags.push_back(ahb_post(1'b1, PROFILE_MASK + 12'd12, 32'h0000_FFFF));
    foreach (tags[i])
      ahb_collect(tags[i], resp, rdata);
    tags = {};

    // IDLE, BUSY and unselected cycles change nothing
    expect_response(1'b1, CHANNEL_ENABLE, 32'h0, 3'b010, IDLE_TRANSFER);
    expect_response(1'b1, CHANNEL_ENABLE, 32'h0, 3'b010, BUSY_TRANSFER);
    expect_response(1'b1, CHANNEL_ENABLE, 32'h0, 3'b010, NONSEQ_TRANSFER, 1'b0);
    expect_response(1'b1, 12'h001, 32'h0, 3'b000, BUSY_TRANSFER);
    read_register(CHANNEL_ENABLE, rdata);
    for (int c = 0; c < NUM_CHANNELS; c++)
      read_register(PROFILE_MASK + 12'(4 * c), rdata);

    // A little traffic for the counters
    wait_crossing();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      push_random_codeword(c, 300, 900, 0);
      push_header(c, 1, 14401, 0);
      push_data(c, 3);
    end
    wait_quiet("registers traffic");
    set_mask(6, 16'h0000);
    wait_crossing();
    push_codeword(6, 5, 14000, 1000);
    wait_quiet("registers");
    check_counters("after traffic");
    counter_carry();

    // hclk reset alone returns the defaults
    pulse_hclk_reset();
    read_register(CHANNEL_ENABLE, rdata);
    for (int c = 0; c < NUM_CHANNELS; c++)
      read_register(PROFILE_MASK + 12'(4 * c), rdata);
    check_counters("after the hclk reset");
  endtask

  // Random traffic, errors, masks and enables on every channel, with random decoder ready.
  // Each channel posts its register writes at its own small offset, so every simulator orders them alike.
  task automatic random_channel(int c, int steps);
    Random random;
    logic [15:0] mask;
    int count;
    int profile;
    int shortened;
    random = channel_random[c];
    for (int step = 0; step < steps; step++) begin
      case (random.range(0, 9))
        0: begin
          wait_queue_empty(c);
          #(0.01 * (c + 1));
          mask = 16'(random.next()) | 16'h0101;
          set_mask(c, mask);
          wait_crossing();
        end
        1: begin
          wait_accepted(c, random.range(0, 20));
          #(0.01 * (c + 1));
          set_channel_enable(c, 0);
          wait_crossing();
          wait_cycles(random.range(0, 30));
          set_channel_enable(c, 1);
          wait_crossing();
        end
        2: begin
          count = random.range(0, 15);
          push_data(c, count, random.range(0, 3));
        end
        3: begin
          profile = random.range(0, 15);
          shortened = random.range(14390, 16383);
          push_header(c, profile, shortened, random.range(1700, 2047));
        end
        4: begin
          push_header(c, random.range(0, 15), 14000, 1000);
          void'(push_soft_bits(c, random.range(1, 1100), {0}, 10));
        end
        default: push_random_codeword(c, 100, 3000, 10, 16);
      endcase
      wait_accepted(c, 200);
    end
  endtask

  task automatic run_random();
    ready_always_high = 0;
    ready_percent = '{60, 90, 40, 75};
    ready_pattern = '{3, 1, 2, 1};
    fork
      begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          automatic int channel = c;
          fork
            random_channel(channel, 14);
          join_none
        end
        wait fork;
      end
    join
    wait_quiet("random");
    check_counters("after random traffic");
  endtask

  // MAIN

  initial begin
    realtime watchdog_ns;
    errors = 0;
    cycle = 0;
    started = 0;
    ready_always_high = 1;
    measure_latency = 0;
    largest_latency = 0;
    latency_samples = 0;
    largest_span = 0;
    delivered_total = 0;
    accepted_data_beats = 0;
    window_data_beats = 0;
    window_start = -1;
    window_end = -1;
    register_enable = 0;
    enable_target = 0;
    hclk_reset_active = 0;
    core_reset_active = 0;
    core_reset_start = 0;
    next_tag = 0;
    address_busy = 0;
    data_busy = 0;
    data_waits = 0;
    release_hclk_reset = 0;
    hclk_reset_edges = 0;
    vectors_active = 0;
    ready_low_all = 0;
    counter_reads_checked = 0;
    counter_watch = 0;
    counter_reader_running = 0;
    monitor_pending = 0;
    ready_previous = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    dm_valid = '0;
    dm_header = '0;
    dm_count = '0;
    dm_data = '0;
    dec_ready = '0;
    ahb_sel = 1'b0;
    ahb_write = 1'b0;
    ahb_addr = '0;
    ahb_trans = IDLE_TRANSFER;
    ahb_size = 3'b010;
    ahb_wdata = '0;
    other_slave_wait = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_busy[p] = 0;
      port_stalled[p] = 0;
      port_word[p] = 0;
      port_held[p] = '0;
      delivered_model[p] = 0;
      ready_pattern[p] = 0;
      ready_percent[p] = 100;
      ready_step[p] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.6975;
    if (core_period_ns <= 0.0)
      core_period_ns = 0.6975;

    stimulus = new(64'(seed) * 1000 + 17);
    ready_random = new(64'(seed) * 1000 + 29);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      model[c] = new(c);
      channel_random[c] = new(64'(seed) * 1000 + 101 + c);
      register_mask[c] = 16'hFFFF;
      mask_uncertain[c] = 0;
      mask_window_end[c] = 0;
      disable_pending[c] = 0;
      disable_due[c] = 0;
      gap_count[c] = 0;
      driver_hold[c] = 0;
      hold_countdown[c] = 0;
      last_accept_cycle[c] = -1;
      last_commit_cycle[c] = -1;
      ready_fall_cycle[c] = -1;
    end

    case (test_name)
      "workload": watchdog_ns = 6000;
      "latency": watchdog_ns = 30000;
      "vectors": watchdog_ns = 60000;
      "ports": watchdog_ns = 9000;
      "commit": watchdog_ns = 12000;
      "ready": watchdog_ns = 8000;
      "resets": watchdog_ns = 45000;
      "errors": watchdog_ns = 12000;
      "config": watchdog_ns = 10000;
      "idle": watchdog_ns = 8000;
      "registers": watchdog_ns = 60000;
      "random": watchdog_ns = 10000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    start_up(32'hFF);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "vectors": run_vectors();
      "ports": run_ports();
      "commit": run_commit();
      "ready": run_ready();
      "resets": begin
        run_resets();
        run_counter_resets();
      end
      "errors": run_errors();
      "config": run_config();
      "idle": run_idle();
      "registers": run_registers();
      "random": run_random();
      default: ;
    endcase

    if (delivered_total == 0)
      fail("no codeword was delivered");
    if (!counter_reads_checked)
      fail("the counters were not read");
    if (ready_always_high && delivered_total > 0) begin
      $display("FIGURE codeword_cycles %0d", largest_span);
      if (largest_span > WORDS)
        fail($sformatf("a codeword took %0d cycles with dec_ready high", largest_span));
    end
    $display("%s: %0d codewords delivered in %0d cycles", test_name, delivered_total, cycle);
    finish_run();
  end

endmodule
