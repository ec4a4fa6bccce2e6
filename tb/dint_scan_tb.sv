module dint_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter bit TOP_LEVEL = 0;                    // dint_top with its partitions, else dint_channel alone
  parameter int NUM_CHANNELS = 8;

  localparam int CHAINS = TOP_LEVEL ? 4 * NUM_CHANNELS + 5 : 4;
  localparam real SHIFT_PERIOD_NS = 10.0;         // shift mode, 100 MHz on both clocks
  localparam int COMPARED_BITS = 64;              // bits compared after a chain's first known output
  localparam int EXTRA_CYCLES = 256;              // room for a chain longer than its list

  // DESIGN PORTS
  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  if (TOP_LEVEL) begin : gen_top
    dint_top dut (
      .core_clk     (clock),
      .core_rst_n   (1'b1),
      .hclk         (clock),
      .hresetn      (1'b1),
      .dm_valid     ('0),
      .dm_header    ('0),
      .dm_count     ('0),
      .dm_data      ('0),
      .dm_ready     (),
      .dec_valid    (),
      .dec_first    (),
      .dec_last     (),
      .dec_channel  (),
      .dec_profile  (),
      .dec_data     (),
      .dec_ready    ('0),
      .ahb_sel      (1'b0),
      .ahb_write    (1'b0),
      .ahb_ready    (1'b1),
      .ahb_addr     ('0),
      .ahb_trans    ('0),
      .ahb_size     (3'b010),
      .ahb_wdata    ('0),
      .ahb_rdata    (),
      .ahb_readyout (),
      .ahb_resp     (),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else begin : gen_channel
    dint_channel dut (
      .core_clk     (clock),
      .core_rst_n   (1'b1),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .dm_valid     (1'b0),
      .dm_header    (1'b0),
      .dm_count     ('0),
      .dm_data      ('0),
      .dm_ready     (),
      .cw_valid     (),
      .cw_first     (),
      .cw_last      (),
      .cw_profile   (),
      .cw_data      (),
      .cw_ready     (1'b0),
      .cw_req       (),
      .cfg_enable   (1'b0),
      .cfg_profiles ('0),
      .stat_dropped (),
      .stat_errored ()
    );
  end

  // EXPECTED LENGTHS
  // A chain list has one line per flop, its chain (or scan bit) and its name. In the top, bit 4c+k is
  // chain k of channel c, and the spine's chains are listed under their own bits.
  int expected [CHAINS];
  int errors;

  function automatic void fail(string why);
    errors++;
    $display("SCAN FAIL %s", why);
    $error("%s", why);
  endfunction

  function automatic void count_list(string file_name, bit per_channel);
    int file;
    int chain;
    string name;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read chain list %s", file_name));
      return;
    end
    while ($fscanf(file, "%d %s\n", chain, name) == 2) begin
      if (per_channel && chain >= 0 && chain < 4) begin
        for (int c = 0; c < (TOP_LEVEL ? NUM_CHANNELS : 1); c++)
          expected[4 * c + chain]++;
      end else if (!per_channel && chain >= 0 && chain < CHAINS) begin
        expected[chain]++;
      end else begin
        fail($sformatf("%s names scan bit %0d", file_name, chain));
      end
    end
    $fclose(file);
  endfunction

  // PATTERN
  // Each chain gets its own xorshift sequence, so that two chains swapped or joined can't match.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] state [CHAINS];
  bit pattern [CHAINS][$];                        // bit taken at edge n + 1, at index n
  logic response [CHAINS][$];                     // scan_out after edge n, at index n

  // SHIFT
  initial begin
    clock = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2) clock = ~clock;
  end

  initial begin
    string channel_list;
    string top_list;
    int longest;
    int cycles;

    if (TOP_LEVEL) begin
      if (!$value$plusargs("channel_chains=%s", channel_list))
        fail("no +channel_chains= given");
      else
        count_list(channel_list, 1);
      if (!$value$plusargs("chains=%s", top_list))
        fail("no +chains= given");
      else
        count_list(top_list, 0);
    end else if (!$value$plusargs("chains=%s", channel_list)) begin
      fail("no +chains= given");
    end else begin
      count_list(channel_list, 1);
    end

    longest = 0;
    for (int b = 0; b < CHAINS; b++) begin
      if (expected[b] == 0)
        fail($sformatf("chain %0d has no flop in its list", b));
      longest = expected[b] > longest ? expected[b] : longest;
    end
    cycles = longest + COMPARED_BITS + EXTRA_CYCLES;

    for (int b = 0; b < CHAINS; b++) begin
      state[b] = 32'h9E37_79B9 ^ (b + 1);
      pattern[b].push_back(state[b][0]);
      response[b].push_back(scan_out[b]);
      scan_in[b] = state[b][0];
    end

    // Inputs change and outputs are read in the middle of the cycle, away from the rising edge.
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clock);
      #(SHIFT_PERIOD_NS / 2);
      for (int b = 0; b < CHAINS; b++) begin
        response[b].push_back(scan_out[b]);
        state[b] = next_state(state[b]);
        pattern[b].push_back(state[b][0]);
        scan_in[b] = state[b][0];
      end
    end

    judge(cycles);
    if (errors == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d checks failed", errors);
    $finish(0);
  end

  // JUDGEMENT
  // Every flop starts unknown, so a chain of length L first shows a known bit after edge L. Each scan flop
  // stores its scan input inverted at QN, so the chain inverts when L is odd.
  task automatic judge(int cycles);
    for (int b = 0; b < CHAINS; b++) begin
      int measured;
      int direct;
      int inverted;
      int unknown;
      bit expect_inverted;
      string inversion;

      measured = -1;
      for (int n = 0; n <= cycles; n++) begin
        if (!$isunknown(response[b][n])) begin
          measured = n;
          break;
        end
      end
      if (measured < 0) begin
        fail($sformatf("chain %0d shows no known bit in %0d cycles, expected length %0d", b, cycles, expected[b]));
        continue;
      end

      direct = 0;
      inverted = 0;
      unknown = 0;
      for (int n = measured; n < measured + COMPARED_BITS && n <= cycles; n++) begin
        if ($isunknown(response[b][n]))
          unknown++;
        else if (response[b][n] == pattern[b][n - measured])
          direct++;
        else
          inverted++;
      end
      inversion = direct == COMPARED_BITS ? "no" : inverted == COMPARED_BITS ? "yes" : "mixed";
      expect_inverted = expected[b] % 2;

      $display("SCAN chain %0d length %0d expected %0d inverted %s expected %s", b, measured, expected[b],
               inversion, expect_inverted ? "yes" : "no");
      if (measured != expected[b])
        fail($sformatf("chain %0d is %0d flops long, expected %0d", b, measured, expected[b]));
      else if (unknown > 0)
        fail($sformatf("chain %0d shows %0d unknown bits after its first known one", b, unknown));
      else if ((expect_inverted ? inverted : direct) != COMPARED_BITS)
        fail($sformatf("chain %0d gives %0d of %0d bits as expected", b,
                       expect_inverted ? inverted : direct, COMPARED_BITS));
    end
  endtask

endmodule
