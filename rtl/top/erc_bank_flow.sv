module erc_bank_flow #(
  parameter int CACHE_DEPTH = 27
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic [CACHE_DEPTH-1:0] entry_valid,
  input  logic [3:0]             lane_valid,
  input  logic [4:0]             match_valid,
  input  logic                   inc_valid,
  input  logic                   sweep_done,

  output logic                   hold,
  output logic                   inc_credit,
  output logic [5:0]             occupancy
);

  // R: groups of four decrements that can still reach the lane registers
  // after a decision, four while hold is low and three while it is high
  localparam int R_OPEN = 16;
  localparam int R_HELD = 12;

  // Five cover the round trip from the floor of 27 up. A shallower cache gives
  // what is left after R, one more and a working set of five, but never
  // fewer than three, because the ingress keeps two credits of every bank
  // back and needs a third before it takes a descriptor.
  localparam int CREDITS = CACHE_DEPTH >= 27 ? 5 : CACHE_DEPTH - 22 > 3 ? CACHE_DEPTH - 22 : 3;
  localparam int HELD_BITS = $clog2(CREDITS + 1);

  logic [5:0]           used;
  logic [2:0]           lanes;
  logic [2:0]           match_inputs;
  logic [HELD_BITS-1:0] held;
  logic [HELD_BITS-1:0] held_after;
  logic [6:0]           committed;
  logic                 hold_next;
  logic                 grant;

  always_comb begin
    used = '0;
    for (int e = 0; e < CACHE_DEPTH; e++) begin
      used = used + 6'(entry_valid[e]);
    end
  end

  always_comb begin
    lanes = '0;
    for (int i = 0; i < 4; i++) begin
      lanes = lanes + 3'(lane_valid[i]);
    end
  end

  always_comb begin
    match_inputs = '0;
    for (int i = 0; i < 5; i++) begin
      match_inputs = match_inputs + 3'(match_valid[i]);
    end
  end

  // bound on the entries that earlier decisions may still need: every entry
  // in use, every valid input of the lane and match registers as a new
  // entry, and every credit outstanding; no issue counts as a release
  assign committed = 7'(used) + 7'(lanes) + 7'(match_inputs) + 7'(held);
  assign hold_next = hold ? committed >= 7'(CACHE_DEPTH - R_HELD) : committed >= 7'(CACHE_DEPTH - R_OPEN);

  // a credit returns when its increment loads the match register, from which
  // edge the match register counts it
  assign held_after = held - HELD_BITS'(inc_valid);
  assign grant = sweep_done & ~hold & (committed < 7'(CACHE_DEPTH - R_OPEN)) & (held_after < HELD_BITS'(CREDITS));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
      inc_credit <= 1'b0;
      held <= '0;
      occupancy <= '0;
    end else begin
      hold <= hold_next;
      inc_credit <= grant;
      held <= held_after + HELD_BITS'(grant);
      occupancy <= used;
    end
  end

endmodule
