// One 256 x 128 storage macro.
module dint_sram
  import dint_pkg::*;
(
  input  logic                   clock,
  input  logic                   enable,
  input  logic                   write,
  input  logic [ROW_WIDTH-1:0]   row,
  input  logic [MACRO_WIDTH-1:0] write_data,
  output logic [MACRO_WIDTH-1:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (enable)
  );

endmodule
