module dint_reset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  parameter bit TOP_LEVEL = 1;                    // dint_top, else dint_channel alone
  parameter int NUM_CHANNELS = 8;

  // DOCUMENTED TIMING
  localparam real CORE_PERIOD_NS = 0.6975;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.1234;
  localparam int CORE_RESET_CYCLES = 32;          // minimum core_rst_n length
  localparam int HCLK_RESET_CYCLES = 8;           // minimum hresetn length

  // RUN SETTINGS
  // The ready inputs stay low for the first half of the run, so that a valid flag that is unknown
  // can't be cleared by a transfer, and high for the second half.
  localparam real RUN_NS = 1000.0;
  localparam logic [11:0] CHANNEL_ENABLE = 12'h000;
  localparam logic [1:0] IDLE_TRANSFER = 2'b00;
  localparam logic [1:0] NONSEQ_TRANSFER = 2'b10;

  // DESIGN PORTS
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic ready;
  logic ahb_sel;
  logic ahb_write;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic [31:0] ahb_wdata;

  logic [NUM_CHANNELS-1:0] dm_ready;
  logic [3:0] dec_valid;
  logic [3:0] dec_first;
  logic [3:0] dec_last;
  logic [11:0] dec_channel;
  logic [15:0] dec_profile;
  logic ahb_readyout;
  logic ahb_resp;
  logic [4*NUM_CHANNELS+4:0] top_scan_out;

  logic channel_dm_ready;
  logic cw_valid;
  logic cw_first;
  logic cw_last;
  logic [3:0] cw_profile;
  logic cw_req;
  logic stat_dropped;
  logic stat_errored;
  logic [3:0] channel_scan_out;

  // Data outputs (dec_data, ahb_rdata, cw_data) are left out: they are meaningful only with their valid.
  if (TOP_LEVEL) begin : gen_top
    dint_top #(.NUM_CHANNELS(NUM_CHANNELS)) dut (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .hclk         (hclk),
      .hresetn      (hresetn),
      .dm_valid     ('0),
      .dm_header    ('0),
      .dm_count     ('0),
      .dm_data      ('0),
      .dm_ready     (dm_ready),
      .dec_valid    (dec_valid),
      .dec_first    (dec_first),
      .dec_last     (dec_last),
      .dec_channel  (dec_channel),
      .dec_profile  (dec_profile),
      .dec_data     (),
      .dec_ready    ({4{ready}}),
      .ahb_sel      (ahb_sel),
      .ahb_write    (ahb_write),
      .ahb_ready    (ahb_readyout),
      .ahb_addr     (ahb_addr),
      .ahb_trans    (ahb_trans),
      .ahb_size     (3'b010),
      .ahb_wdata    (ahb_wdata),
      .ahb_rdata    (),
      .ahb_readyout (ahb_readyout),
      .ahb_resp     (ahb_resp),
      .scan_en      (1'b0),
      .scan_in      ('0),
      .scan_out     (top_scan_out)
    );
  end else begin : gen_channel
    dint_channel dut (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (1'b0),
      .scan_in      ('0),
      .scan_out     (channel_scan_out),
      .dm_valid     (1'b0),
      .dm_header    (1'b0),
      .dm_count     ('0),
      .dm_data      ('0),
      .dm_ready     (channel_dm_ready),
      .cw_valid     (cw_valid),
      .cw_first     (cw_first),
      .cw_last      (cw_last),
      .cw_profile   (cw_profile),
      .cw_data      (),
      .cw_ready     (ready),
      .cw_req       (cw_req),
      .cfg_enable   (1'b1),
      .cfg_profiles (16'hFFFF),
      .stat_dropped (stat_dropped),
      .stat_errored (stat_errored)
    );
  end

  // FAILURES
  // Each output is reported once, at the first cycle in which it is unknown.
  int errors;
  int checked_cycles;
  bit reported [string];

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        $display("RESET FAIL %s is %h at %0.3f ns", name, value, $realtime);
        $error("%s unknown after reset", name);
      end
    end
  endtask

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // RESETS
  // Both resets fall at the start, are held for their minimum lengths and rise just after a rising edge
  // of their own clock.
  bit core_released;
  bit hclk_released;

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge core_clk);
    core_released = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge hclk);
    hclk_released = 1'b1;
  end

  // AHB MASTER
  // One write enables every channel, so that the enable crossing and the channels' ready take part.
  initial begin
    ahb_sel = 1'b0;
    ahb_write = 1'b0;
    ahb_addr = '0;
    ahb_trans = IDLE_TRANSFER;
    ahb_wdata = '0;
    if (TOP_LEVEL) begin
      wait (hclk_released);
      @(posedge hclk);
      ahb_sel <= 1'b1;
      ahb_write <= 1'b1;
      ahb_addr <= CHANNEL_ENABLE;
      ahb_trans <= NONSEQ_TRANSFER;
      @(posedge hclk);
      ahb_sel <= 1'b0;
      ahb_write <= 1'b0;
      ahb_trans <= IDLE_TRANSFER;
      ahb_wdata <= 32'((1 << NUM_CHANNELS) - 1);
    end
  end

  // CHECKS
  always @(negedge core_clk) begin
    if (core_released && (hclk_released || !TOP_LEVEL)) begin
      checked_cycles++;
      if (TOP_LEVEL) begin
        expect_known("dm_ready", 64'(dm_ready));
        expect_known("dec_valid", 64'(dec_valid));
        expect_known("dec_first", 64'(dec_first));
        expect_known("dec_last", 64'(dec_last));
        expect_known("dec_channel", 64'(dec_channel));
        expect_known("dec_profile", 64'(dec_profile));
        expect_known("scan_out", 64'(top_scan_out));
      end else begin
        expect_known("dm_ready", 64'(channel_dm_ready));
        expect_known("cw_valid", 64'(cw_valid));
        expect_known("cw_first", 64'(cw_first));
        expect_known("cw_last", 64'(cw_last));
        expect_known("cw_profile", 64'(cw_profile));
        expect_known("cw_req", 64'(cw_req));
        expect_known("stat_dropped", 64'(stat_dropped));
        expect_known("stat_errored", 64'(stat_errored));
        expect_known("scan_out", 64'(channel_scan_out));
      end
    end
  end

  always @(negedge hclk) begin
    if (TOP_LEVEL && hclk_released) begin
      expect_known("ahb_readyout", 64'(ahb_readyout));
      expect_known("ahb_resp", 64'(ahb_resp));
    end
  end

  // RUN
  initial begin
    ready = 1'b0;
    wait (core_released && (hclk_released || !TOP_LEVEL));
    #(RUN_NS / 2);
    ready = 1'b1;
    #(RUN_NS / 2);

    // An idle enabled channel takes beats, which shows that the clocks, the resets and the write acted.
    if (TOP_LEVEL ? dm_ready !== '1 : channel_dm_ready !== 1'b1) begin
      errors++;
      $display("RESET FAIL dm_ready is not high at the end of the run");
      $error("dm_ready not high");
    end

    if (errors == 0)
      $display("RESET PASS %s, no control output unknown in %0d cycles after reset", TOP_LEVEL ? "dint_top" : "dint_channel",
               checked_cycles);
    else
      $display("RESET FAIL %s, %0d unknown samples in %0d cycles after reset", TOP_LEVEL ? "dint_top" : "dint_channel",
               errors, checked_cycles);
    $finish(0);
  end

endmodule
