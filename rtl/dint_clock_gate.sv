// Clock gate built from the kit's integrated gate cell.
module dint_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clock
);

  // Reset opens every gate so that gated registers see it.
  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clock),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .CLK  (clock)
  );

endmodule
