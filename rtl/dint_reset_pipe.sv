// Registered delay of a synchronous reset, one flop for each stage.
module dint_reset_pipe #(
  parameter int DEPTH = 3
) (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_n [DEPTH];

  always_ff @(posedge clock) begin
    stage_n[0] <= reset_in_n;
    for (int i = 1; i < DEPTH; i++) begin
      stage_n[i] <= stage_n[i-1];
    end
  end

  assign reset_out_n = stage_n[DEPTH-1];

endmodule
