module erc_bank_flow #(
  parameter int CACHE_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic [CACHE_DEPTH-1:0] entry_valid,
  input  logic [2:0]             allocating,
  input  logic [2:0]             issuing,
  input  logic [3:0]             dec_valid,
  input  logic                   inc_valid,
  input  logic                   sweep_done,

  output logic                   hold,
  output logic                   inc_credit,
  output logic [5:0]             occupancy
);

  // R: two groups of four decrements can still arrive after a decision while
  // hold is low, one group while it is already high
  localparam int R_OPEN = 8;
  localparam int R_HELD = 4;

  // five cover the credit round trip; a shallower cache gives what is left
  // after R, one more and a working set of two
  localparam int CREDITS = CACHE_DEPTH > 15 ? 5 : CACHE_DEPTH > 12 ? CACHE_DEPTH - 11 : 1;
  localparam int HELD_BITS = $clog2(CREDITS + 1);

  logic [5:0]           used;
  logic [HELD_BITS-1:0] held;
  logic [HELD_BITS-1:0] held_after;
  logic [6:0]           committed;
  logic [6:0]           committed_bound;
  logic [2:0]           lanes;
  logic                 hold_next;
  logic                 grant;

  always_comb begin
    used = '0;
    for (int e = 0; e < CACHE_DEPTH; e++) begin
      used = used + 6'(entry_valid[e]);
    end
  end

  // entries in use after this edge's issues, held for credits, or taken by
  // the decrements now on the lanes; entries leaving at this edge are counted
  // out because they are certain, and no later retirement is
  assign committed = 7'(used) - 7'(issuing) + 7'(held) + 7'(allocating);
  assign hold_next = hold ? committed >= 7'(CACHE_DEPTH - R_HELD) : committed >= 7'(CACHE_DEPTH - R_OPEN);

  // A credit only while more than R entries are neither used nor held. The
  // grant counts every decrement lane as a new entry and no issue as a
  // retirement, a bound above the committed count that needs no cache match,
  // because the exact count missed the cycle by 60 ps on its way to the
  // credit registers.
  assign lanes = 3'(dec_valid[0]) + 3'(dec_valid[1]) + 3'(dec_valid[2]) + 3'(dec_valid[3]);
  assign committed_bound = 7'(used) + 7'(held) + 7'(lanes);
  assign held_after = held - HELD_BITS'(inc_valid);
  assign grant = sweep_done & ~hold & (committed_bound < 7'(CACHE_DEPTH - R_OPEN)) & (held_after < HELD_BITS'(CREDITS));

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
