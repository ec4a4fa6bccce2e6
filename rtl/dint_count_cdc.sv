// Round-robin copy of the core counters into hclk shadows by a toggle handshake.
module dint_count_cdc #(
  parameter int COUNTERS = 28
) (
  // Core side
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   core_late_reset_n,   // core reset delayed by 16 cycles
  input  logic [32*COUNTERS-1:0] count,

  // hclk side
  input  logic                   hclk,
  input  logic                   hresetn,
  output logic [32*COUNTERS-1:0] shadow,
  output logic [COUNTERS-1:0]    shadow_valid         // copied since the last hclk reset
);

  localparam int INDEX_WIDTH = $clog2(COUNTERS);

  logic                   request;
  logic                   acknowledge;
  logic                   acknowledge_sync;
  logic                   request_sync;
  logic                   hold_valid;           // the held word is a count, not the late reset's
  logic [INDEX_WIDTH-1:0] hold_index;
  logic [INDEX_WIDTH-1:0] next_index;
  logic [31:0]            hold_count;
  logic [31:0]            next_count;
  logic                   load;

  // CORE SENDER
  // No transfer starts while either reset is asserted, and the held word is cleared only by the late reset,
  // when hclk has long finished sampling the last one. The late reset may toggle the request, so it also
  // clears hold_valid, and the receiver loads nothing from that toggle.
  dint_sync u_sync_acknowledge (
    .clock    (core_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign next_index = (hold_index == INDEX_WIDTH'(COUNTERS - 1)) ? '0 : hold_index + 1'b1;

  always_comb begin
    next_count = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (next_index == INDEX_WIDTH'(i)) begin
        next_count = count[32*i +: 32];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_late_reset_n) begin
      request <= 1'b0;
      hold_valid <= 1'b0;
      hold_index <= '0;
      hold_count <= '0;
    end else if (core_reset_n & (acknowledge_sync == request)) begin
      request <= ~request;
      hold_valid <= 1'b1;
      hold_index <= next_index;
      hold_count <= next_count;
    end
  end

  // HCLK RECEIVER
  dint_sync u_sync_request (
    .clock    (hclk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The acknowledge follows the request also in reset, which takes no load. A shadow reads 0 from an hclk
  // reset until its next copy.
  assign load = hresetn & hold_valid & (request_sync != acknowledge);

  always_ff @(posedge hclk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge hclk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!hresetn) begin
        shadow_valid[i] <= 1'b0;
      end else if (load & (hold_index == INDEX_WIDTH'(i))) begin
        shadow_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (load & (hold_index == INDEX_WIDTH'(i))) begin
        shadow[32*i +: 32] <= hold_count;
      end
    end
  end

endmodule
