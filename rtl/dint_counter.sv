// Event counter of 32 bits on its own clock gate.
module dint_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic gated_clock;
  logic carry;                // lower half is all ones

  dint_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (increment),
    .reset       (~reset_n),
    .scan_en     (scan_en),
    .gated_clock (gated_clock)
  );

  // The gate opens only for a reset or an event, so every gated edge counts.
  // The carry into the upper half is registered one event ahead, so each half has its own 16-bit increment.
  // Both halves change at the same edge, so a snapshot of count never sees a half-finished carry.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      count <= '0;
      carry <= 1'b0;
    end else begin
      count[15:0] <= count[15:0] + 16'd1;
      count[31:16] <= count[31:16] + {15'd0, carry};
      carry <= (count[15:0] == 16'hFFFE);
    end
  end

endmodule
