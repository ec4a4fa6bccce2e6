// Round-robin grant of free decoder ports to channels with stored codewords.
module dint_arbiter #(
  parameter int CHANNELS = 8
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic [CHANNELS-1:0] request,        // stored codeword, registered at the first stage of its rows
  input  logic [3:0]          closed,         // first stage of the port accepted the last word
  input  logic [3:0]          delivered,      // last word taken at the decoder port
  output logic                grant_valid,
  output logic [3:0]          grant_port,     // one-hot
  output logic [CHANNELS-1:0] grant_channel   // one-hot
);

  logic [CHANNELS-1:0] request_q;
  logic [1:0]          pending [CHANNELS];
  logic [CHANNELS-1:0] holding;               // channel has a port open at its first stage
  logic [CHANNELS-1:0] eligible;              // pending request and no port held
  logic [3:0]          busy;
  logic [CHANNELS-1:0] owner [4];
  logic [3:0]          closed_q;
  logic [CHANNELS-1:0] priority_mask;         // channels after the last one granted

  logic [CHANNELS-1:0] eligible_high;
  logic [CHANNELS-1:0] below_high;            // an eligible channel of higher priority lies below
  logic [CHANNELS-1:0] below_any;
  logic [CHANNELS-1:0] pick;
  logic [CHANNELS-1:0] mask_after_pick;
  logic [3:0]          free_port;
  logic                grant;
  logic [CHANNELS-1:0] granted;
  logic [CHANNELS-1:0] released;
  logic [CHANNELS-1:0] eligible_next;

  // INPUT REGISTERS
  always_ff @(posedge clock) begin
    request_q <= request;
    closed_q <= closed;
  end

  // CHANNEL AND PORT CHOICE
  // Fixed-priority trees on the masked and the full eligible set take the place of x & -x, whose carry chains
  // made the longest path of the north band. The same trees give the mask for the next round.
  assign eligible_high = eligible & priority_mask;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      below_high[c] = |(eligible_high & CHANNELS'((1 << c) - 1));
      below_any[c] = |(eligible & CHANNELS'((1 << c) - 1));
    end
  end

  always_comb begin
    if (|eligible_high) begin
      pick = eligible_high & ~below_high;
      mask_after_pick = below_high;
    end else begin
      pick = eligible & ~below_any;
      mask_after_pick = below_any;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      free_port[p] = ~busy[p] & (&(busy | ~4'((1 << p) - 1)));
    end
  end

  assign grant = (|eligible) & ~(&busy);
  assign granted = pick & {CHANNELS{grant}};

  always_comb begin
    released = '0;
    for (int p = 0; p < 4; p++) begin
      released = released | (owner[p] & {CHANNELS{closed_q[p]}});
    end
  end

  // The eligible set of the next cycle is formed from the state before this cycle's grant, which takes the
  // pending count out of the grant path without delaying a request.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      eligible_next[c] = ~granted[c] & ((pending[c] != 2'd0) | request_q[c]) & ~(holding[c] & ~released[c]);
    end
  end

  // STATE
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      holding <= '0;
      eligible <= '0;
      busy <= '0;
      priority_mask <= '1;
      grant_valid <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        pending[c] <= 2'd0;
      end
    end else begin
      holding <= (holding & ~released) | granted;
      eligible <= eligible_next;
      busy <= (busy & ~delivered) | (free_port & {4{grant}});
      grant_valid <= grant;
      if (grant) begin
        priority_mask <= mask_after_pick;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        pending[c] <= pending[c] + {1'b0, request_q[c]} - {1'b0, granted[c]};
      end
    end
  end

  always_ff @(posedge clock) begin
    grant_port <= free_port;
    grant_channel <= pick;
    for (int p = 0; p < 4; p++) begin
      if (grant & free_port[p]) begin
        owner[p] <= pick;
      end
    end
  end

endmodule
