// Core reset synchronizer, asserted at once and released on the clock.
module dint_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_first_n;
  logic stage_last_n;

  // These are the only asynchronous flops of the core domain and are kept out of the scan chains.
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first_n <= 1'b0;
      stage_last_n <= 1'b0;
    end else begin
      stage_first_n <= 1'b1;
      stage_last_n <= stage_first_n;
    end
  end

  assign reset_out_n = stage_last_n;

endmodule
