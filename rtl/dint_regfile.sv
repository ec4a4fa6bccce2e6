// AHB-Lite register file with channel enables, profile masks and counter shadows.
module dint_regfile #(
  parameter int CHANNELS = 8,
  parameter int COUNTERS = 3 * CHANNELS + 4
) (
  input  logic                   hclk,
  input  logic                   hresetn,

  // AHB-Lite slave
  input  logic                   ahb_sel,
  input  logic                   ahb_write,
  input  logic                   ahb_ready,
  input  logic [11:0]            ahb_addr,
  input  logic [1:0]             ahb_trans,
  input  logic [2:0]             ahb_size,
  input  logic [31:0]            ahb_wdata,
  output logic [31:0]            ahb_rdata,
  output logic                   ahb_readyout,
  output logic                   ahb_resp,

  // Registers
  output logic [CHANNELS-1:0]    channel_enable,
  output logic [16*CHANNELS-1:0] profile_mask,
  input  logic [32*COUNTERS-1:0] shadow,         // stored, dropped, errored per channel, delivered per port
  input  logic [COUNTERS-1:0]    shadow_valid
);

  localparam int INDEX_WIDTH = $clog2(COUNTERS);

  logic                   transfer;
  logic                   word_access;
  logic [5:0]             block;
  logic [3:0]             slot;
  logic                   hit_enable;
  logic                   hit_mask;
  logic                   hit_channel_counter;
  logic                   hit_port_counter;
  logic                   hit_counter;
  logic [INDEX_WIDTH-1:0] counter_index;
  logic                   read_ok;
  logic                   write_ok;
  logic                   error_start;

  logic                   write_enable_q;
  logic [CHANNELS-1:0]    write_mask_q;
  logic [CHANNELS-1:0]    enable_next;
  logic [16*CHANNELS-1:0] mask_next;
  logic [31:0]            read_value;

  // ADDRESS PHASE DECODE
  assign transfer = ahb_sel & ahb_ready & ahb_trans[1];
  assign word_access = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);
  assign block = ahb_addr[11:6];
  assign slot = ahb_addr[5:2];

  assign hit_enable = (block == 6'd0) & (slot == 4'd0);
  assign hit_mask = (block == 6'd1) & (32'(slot) < CHANNELS);
  assign hit_channel_counter = (block >= 6'd4) & (block <= 6'd6) & (32'(slot) < CHANNELS);
  assign hit_port_counter = (block == 6'd7) & (slot < 4'd4);
  assign hit_counter = hit_channel_counter | hit_port_counter;

  always_comb begin
    case (block[1:0])
      2'd0: counter_index = INDEX_WIDTH'(slot);
      2'd1: counter_index = INDEX_WIDTH'(CHANNELS) + INDEX_WIDTH'(slot);
      2'd2: counter_index = INDEX_WIDTH'(2 * CHANNELS) + INDEX_WIDTH'(slot);
      default: counter_index = INDEX_WIDTH'(3 * CHANNELS) + INDEX_WIDTH'(slot);
    endcase
  end

  assign read_ok = transfer & word_access & ~ahb_write & (hit_enable | hit_mask | hit_counter);
  assign write_ok = transfer & word_access & ahb_write & (hit_enable | hit_mask);
  assign error_start = transfer & ~read_ok & ~write_ok;

  // WRITE DATA PHASE
  always_comb begin
    enable_next = channel_enable;
    mask_next = profile_mask;
    if (write_enable_q) begin
      enable_next = ahb_wdata[CHANNELS-1:0];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (write_mask_q[c]) begin
        mask_next[16*c +: 16] = ahb_wdata[15:0];
      end
    end
  end

  // READ MUX
  // Reads see the value after a write in its data phase, so a read right behind a write returns the new value.
  always_comb begin
    read_value = {32{hit_enable}} & 32'(enable_next);
    for (int c = 0; c < CHANNELS; c++) begin
      read_value = read_value | ({32{hit_mask & (32'(slot) == c)}} & {16'h0, mask_next[16*c +: 16]});
    end
    for (int i = 0; i < COUNTERS; i++) begin
      read_value = read_value | ({32{hit_counter & (32'(counter_index) == i) & shadow_valid[i]}} & shadow[32*i +: 32]);
    end
  end

  // REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      channel_enable <= '0;
      profile_mask <= '1;
      write_enable_q <= 1'b0;
      write_mask_q <= '0;
      ahb_rdata <= '0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else begin
      channel_enable <= enable_next;
      profile_mask <= mask_next;
      write_enable_q <= write_ok & hit_enable;
      for (int c = 0; c < CHANNELS; c++) begin
        write_mask_q[c] <= write_ok & hit_mask & (32'(slot) == c);
      end
      ahb_rdata <= read_ok ? read_value : 32'h0;

      // Two-cycle ERROR response
      if (error_start) begin
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b1;
      end else if (!ahb_readyout) begin
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b1;
      end else begin
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b0;
      end
    end
  end

endmodule
