// Two-flop synchronizer for one signal entering the domain of clock.
module dint_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clock) begin
    stage_first <= data_in;
    stage_last <= stage_first;
  end

  assign data_out = stage_last;

endmodule
