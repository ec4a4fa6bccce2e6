package dint_tb_pkg;

  // CODE SIZES
  localparam int POSITIONS = 16200;
  localparam int INFORMATION = 14400;
  localparam int PARITY = 1800;
  localparam int WORDS = 225;
  localparam int LANES = 72;
  localparam logic [5:0] SHORTENED_VALUE = 6'b011111;
  localparam logic [5:0] PUNCTURED_VALUE = 6'b000000;

  // Beat as queued for the demapper driver, with idle cycles ahead of it
  typedef struct packed {
    logic [15:0] gap;
    logic        header;
    logic [3:0]  count;
    logic [83:0] data;
  } beat_t;

  function automatic logic [83:0] header_data(int profile, int shortened, int punctured, logic [83:0] filler);
    logic [83:0] data;
    data = filler;
    data[3:0] = 4'(profile);
    data[17:4] = 14'(shortened);
    data[28:18] = 11'(punctured);
    return data;
  endfunction

  function automatic int transmitted_bits(int shortened, int punctured);
    return POSITIONS - shortened - punctured;
  endfunction

  function automatic bit header_legal(int shortened, int punctured);
    return shortened <= INFORMATION && punctured <= PARITY && !(shortened == INFORMATION && punctured == PARITY);
  endfunction

  // SMALL PSEUDORANDOM GENERATOR
  // Each stimulus stream owns one, so both simulators see the same stimulus for a seed.
  class Random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Calls in sequence, because the order of operands is free
    function logic [83:0] bits84();
      logic [83:0] value;
      value[31:0] = next();
      value[63:32] = next();
      value[83:64] = next()[19:0];
      return value;
    endfunction
  endclass

  // CODEWORD AS STORED
  class Codeword;
    int channel;
    int serial;
    int profile;
    int shortened;
    int punctured;
    logic [5:0] soft_bits[POSITIONS];
    longint last_beat_cycle;
    bit uncontended;
    longint first_seen_cycle;
    longint first_taken_cycle;

    function new(int channel, int serial, int profile, int shortened, int punctured);
      this.channel = channel;
      this.serial = serial;
      this.profile = profile;
      this.shortened = shortened;
      this.punctured = punctured;
      last_beat_cycle = -1;
      uncontended = 0;
      first_seen_cycle = -1;
      first_taken_cycle = -1;
      for (int position = INFORMATION - shortened; position < INFORMATION; position++)
        soft_bits[position] = SHORTENED_VALUE;
      for (int position = POSITIONS - punctured; position < POSITIONS; position++)
        soft_bits[position] = PUNCTURED_VALUE;
    endfunction

    function int position_of(int index);
      return index < INFORMATION - shortened ? index : index + shortened;
    endfunction

    function void receive(int index, logic [5:0] value);
      soft_bits[position_of(index)] = value;
    endfunction

    // Word w = 5g + k, lane j holds position 360g + 5j + k
    function logic [431:0] word(int number);
      logic [431:0] data;
      int group;
      int phase;
      group = number / 5;
      phase = number % 5;
      for (int lane = 0; lane < LANES; lane++)
        data[6*lane +: 6] = soft_bits[360*group + 5*lane + phase];
      return data;
    endfunction
  endclass

  // CHANNEL REFERENCE
  // Follows the beats that the channel's port accepted and decides each codeword's outcome.
  typedef enum int {IDLE, OPEN, FILTERED, HUNT} mode_t;

  class ChannelModel;
    int channel;
    mode_t mode;
    bit enabled;
    int remaining;
    int received;
    int serial;
    Codeword current;
    int current_profile;
    int current_shortened;
    int current_punctured;
    int stored;
    int dropped;
    int errored;
    Codeword waiting[$];      // committed, first word not yet taken
    int outstanding;          // committed and not completely delivered
    string last_event;

    function new(int channel);
      this.channel = channel;
      serial = 0;
      clear();
      enabled = 0;
    endfunction

    function void clear();
      mode = HUNT;
      current = null;
      remaining = 0;
      received = 0;
      stored = 0;
      dropped = 0;
      errored = 0;
      waiting.delete();
      outstanding = 0;
      last_event = "";
    endfunction

    function void protocol_error(string what);
      errored++;
      current = null;
      mode = HUNT;
      last_event = what;
    endfunction

    function void disable_channel();
      if (mode == OPEN) begin
        dropped++;
        last_event = "dropped by disable";
      end
      current = null;
      mode = HUNT;
      enabled = 0;
    endfunction

    function void enable_channel();
      if (!enabled)
        mode = HUNT;
      enabled = 1;
    endfunction

    // Returns the codeword that this beat committed, else null
    function Codeword accept(logic header, logic [3:0] count, logic [83:0] data, logic [15:0] mask, longint cycle);
      Codeword committed;
      int profile;
      int shortened;
      int punctured;
      committed = null;
      last_event = "";

      if (header) begin
        profile = int'(data[3:0]);
        shortened = int'(data[17:4]);
        punctured = int'(data[28:18]);
        // One error for a beat, so an illegal header inside a codeword counts once
        if (!header_legal(shortened, punctured)) begin
          protocol_error("illegal header");
          return null;
        end
        if (mode == OPEN || mode == FILTERED)
          protocol_error("header while open");
        if (!mask[profile]) begin
          dropped++;
          mode = FILTERED;
          remaining = transmitted_bits(shortened, punctured);
          last_event = "filtered";
        end else begin
          mode = OPEN;
          remaining = transmitted_bits(shortened, punctured);
          received = 0;
          current = new(channel, serial, profile, shortened, punctured);
          serial++;
        end
        return null;
      end

      case (mode)
        HUNT: begin
          last_event = "hunted";
        end
        IDLE: begin
          protocol_error("stray beat");
        end
        OPEN, FILTERED: begin
          if (count == 0 || count == 15)
            protocol_error("bad count");
          else if (int'(count) > remaining)
            protocol_error("count over remaining");
          else begin
            if (mode == OPEN) begin
              for (int i = 0; i < int'(count); i++)
                current.receive(received + i, data[6*i +: 6]);
            end
            received += int'(count);
            remaining -= int'(count);
            if (remaining == 0) begin
              if (mode == OPEN) begin
                committed = current;
                committed.last_beat_cycle = cycle;
                waiting.push_back(committed);
                outstanding++;
                stored++;
                last_event = "committed";
              end
              current = null;
              mode = IDLE;
            end
          end
        end
      endcase
      return committed;
    endfunction
  endclass

endpackage
