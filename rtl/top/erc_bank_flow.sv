module erc_bank_flow #(
  parameter int CACHE_DEPTH = 27
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic [CACHE_DEPTH-1:0] entry_valid,
  input  logic [2:0]             allocations,
  input  logic [3:0]             issue,
  input  logic [3:0]             lane_leader,
  input  logic [4:0]             match_leader,
  input  logic                   inc_valid,
  input  logic                   sweep_done,

  output logic                   inc_credit,
  output logic [2:0]             dec_credit,
  output logic [5:0]             occupancy
);

  // Credit maxima by depth. Never fewer than three increment credits, because
  // the ingress keeps two of every bank back and needs a third before it
  // takes a descriptor, and never fewer than four decrement credits, which
  // one decrement a cycle and the latency bound need.
  localparam int CREDITS = CACHE_DEPTH >= 19 ? 14 : CACHE_DEPTH >= 16 ? 8 : CACHE_DEPTH >= 13 ? CACHE_DEPTH - 8 : CACHE_DEPTH >= 9 ? 4 : 3;
  localparam int DEC_CREDITS = CACHE_DEPTH >= 19 ? 12 : CACHE_DEPTH >= 16 ? 7 : 4;

  // From depth 19 only BASE_CREDITS decrement credits are kept under way
  // while the transmit-dones come one group a cycle, and the rest up to
  // DEC_CREDITS while they come in bursts: in a cycle in which two or more
  // groups reach the lane registers and for BURST_CYCLES cycles after. The
  // credits wait at the transmit-done port until a transfer spends them and
  // count as entries all the while, so 12 of them at one group a cycle left
  // one bank's increments without room in about 2% of cycles.
  localparam int BASE_CREDITS = CACHE_DEPTH >= 19 ? 8 : DEC_CREDITS;
  localparam int BURST_CYCLES = 8;

  // Below depth 13 and from depth 19 only COUNTED_CREDITS of the increment
  // credits held take room. A stream of one handle then still finds room for
  // its entry, its group and four decrement credits, and the cache drains
  // because each waiting entry issues or takes a merge.
  localparam int COUNTED_CREDITS = CACHE_DEPTH >= 19 ? 1 : CACHE_DEPTH >= 13 ? CREDITS : CACHE_DEPTH >= 10 ? 1 : CACHE_DEPTH - 7;
  localparam int UNCOUNTED_CREDITS = CREDITS - COUNTED_CREDITS;
  localparam int HELD_BITS = $clog2(CREDITS + 1);
  localparam int OWED_BITS = $clog2(DEC_CREDITS + 1);

  if (CREDITS < 3 || DEC_CREDITS < 4 || COUNTED_CREDITS + DEC_CREDITS > CACHE_DEPTH) begin : g_credit_check
    $error("erc_bank_flow: %0d and %0d credits do not fit CACHE_DEPTH %0d", COUNTED_CREDITS, DEC_CREDITS, CACHE_DEPTH);
  end

  // drain bound, or the smaller margin that a search of the count's states
  // allows with two credits at most left out
  if (UNCOUNTED_CREDITS > 0 && (COUNTED_CREDITS < 1 || CACHE_DEPTH < DEC_CREDITS + COUNTED_CREDITS + (UNCOUNTED_CREDITS > 2 ? 5 : 1))) begin : g_drain_check
    $error("erc_bank_flow: CACHE_DEPTH %0d is too small to count %0d of %0d increment credits", CACHE_DEPTH, COUNTED_CREDITS, CREDITS);
  end

  logic [5:0]           used;
  logic [5:0]           used_next;
  logic [5:0]           used_q;
  logic [3:0]           issue_q;
  logic [2:0]           released;
  logic [2:0]           lane_groups;
  logic [2:0]           match_groups;
  logic [HELD_BITS-1:0] held;
  logic [HELD_BITS-1:0] held_after;
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] in_flight;
  logic [HELD_BITS-1:0] counted;
  logic                 counted_grant;
  logic                 counted_inc;
  logic [6:0]           committed;
  logic signed [7:0]    room;
  logic                 inc_grant;
  logic [2:0]           dec_grant;
  logic [3:0]           burst_left;
  logic                 burst;
  logic [OWED_BITS-1:0] dec_limit;

  always_comb begin
    used = '0;
    for (int e = 0; e < CACHE_DEPTH; e++) begin
      used = used + 6'(entry_valid[e]);
    end
  end

  // groups, one per handle, in the lane and match registers
  always_comb begin
    lane_groups = '0;
    for (int i = 0; i < 4; i++) begin
      lane_groups = lane_groups + 3'(lane_leader[i]);
    end
  end

  always_comb begin
    match_groups = '0;
    for (int i = 0; i < 5; i++) begin
      match_groups = match_groups + 3'(match_leader[i]);
    end
  end

  // Entries in use are counted from registers, so that the popcount stays
  // off the grant path: the valid entries of the last cycle and the groups
  // that allocated at the last edge, less one for each file that issued at
  // that edge.
  assign used_next = used + 6'(allocations);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used_q <= '0;
      issue_q <= '0;
    end else begin
      used_q <= used_next;
      issue_q <= issue;
    end
  end

  always_comb begin
    released = '0;
    for (int s = 0; s < 4; s++) begin
      released = released + 3'(issue_q[s]);
    end
  end

  // entries that earlier grants may still need, all from registers: a group
  // counts once while its decrement credit is owed and once as a new entry
  // in the match register, and no issue counts as a release
  assign counted = held < HELD_BITS'(COUNTED_CREDITS) ? held : HELD_BITS'(COUNTED_CREDITS);
  assign committed = 7'(used_q) - 7'(released) + 7'(counted) + 7'(owed) + 7'(match_groups);

  // Uncounted increments can take the count past the depth, so the room is
  // signed.
  assign room = $signed(8'(CACHE_DEPTH)) - $signed({1'b0, committed});

  // a group returns its decrement credit when it reaches the lane registers,
  // and an increment its credit when it loads the match register
  assign in_flight = owed - OWED_BITS'(lane_groups);
  assign held_after = held - HELD_BITS'(inc_valid);

  // increment first, then as many decrement groups as the room and the
  // credit maximum allow
  // Every increment grant needs room, counted or not: uncounted increments
  // granted into a full count would keep it full and starve the decrements.
  assign counted_grant = held_after < HELD_BITS'(COUNTED_CREDITS);
  assign counted_inc = inc_grant & counted_grant;
  assign inc_grant = sweep_done & (held_after < HELD_BITS'(CREDITS)) & (room > 0);

  // credits past the base only in a burst of decrement groups
  assign burst = lane_groups >= 3'd2 || burst_left != '0;
  assign dec_limit = burst ? OWED_BITS'(DEC_CREDITS) : OWED_BITS'(BASE_CREDITS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_left <= '0;
    end else if (lane_groups >= 3'd2) begin
      burst_left <= 4'(BURST_CYCLES);
    end else if (burst_left != '0) begin
      burst_left <= burst_left - 1'b1;
    end
  end

  always_comb begin
    dec_grant = '0;
    for (int g = 1; g <= 4; g++) begin
      if (sweep_done && int'(in_flight) + g <= int'(dec_limit) && int'(counted_inc) + g <= int'(room)) begin
        dec_grant = 3'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inc_credit <= 1'b0;
      dec_credit <= '0;
      held <= '0;
      owed <= '0;
      occupancy <= '0;
    end else begin
      inc_credit <= inc_grant;
      dec_credit <= dec_grant;
      held <= held_after + HELD_BITS'(inc_grant);
      owed <= in_flight + OWED_BITS'(dec_grant);
      occupancy <= used;
    end
  end

endmodule
