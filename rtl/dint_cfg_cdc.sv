// Repeated transfer of the enable and mask set from hclk to the core clock.
module dint_cfg_cdc #(
  parameter int CHANNELS = 8
) (
  // hclk side
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic [CHANNELS-1:0]    channel_enable,
  input  logic [16*CHANNELS-1:0] profile_mask,

  // Core side
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  output logic [CHANNELS-1:0]    cfg_enable,
  output logic [16*CHANNELS-1:0] cfg_profiles
);

  logic                   hresetn_q;
  logic                   send_reset;
  logic                   request;
  logic                   acknowledge;
  logic                   acknowledge_sync;
  logic                   request_sync;
  logic [CHANNELS-1:0]    hold_enable;
  logic [16*CHANNELS-1:0] hold_mask;
  logic                   load;

  // HCLK SENDER
  // The set is cleared only from the second reset cycle on, because the core may still sample it for up to
  // four core cycles after the last toggle.
  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  assign send_reset = ~hresetn & ~hresetn_q;

  dint_sync u_sync_acknowledge (
    .clock    (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  always_ff @(posedge hclk) begin
    if (send_reset) begin
      request <= 1'b0;
      hold_enable <= '0;
      hold_mask <= '1;
    end else if (hresetn & hresetn_q & (acknowledge_sync == request)) begin
      request <= ~request;
      hold_enable <= channel_enable;
      hold_mask <= profile_mask;
    end
  end

  // CORE RECEIVER
  dint_sync u_sync_request (
    .clock    (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The acknowledge follows the request also in reset, which takes no load, so the first set after a reset is
  // a complete one.
  assign load = core_reset_n & (request_sync != acknowledge);

  always_ff @(posedge core_clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_enable <= '0;
    end else if (load) begin
      cfg_enable <= hold_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      cfg_profiles <= hold_mask;
    end
  end

endmodule
