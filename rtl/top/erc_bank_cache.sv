module erc_bank_cache #(
  parameter int CACHE_DEPTH = 27
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   inc_valid,
  input  logic [11:0]            inc_key,
  input  logic [6:0]             inc_count,
  input  logic [3:0]             lane_valid,
  input  logic [3:0][11:0]       lane_key,

  input  logic [3:0]             queue_room,

  output logic [3:0]             read_request,
  output logic [3:0][6:0]        read_word,
  output logic [3:0]             issue,
  output logic [3:0][9:0]        issue_key,
  output logic [3:0][9:0]        issue_delta,
  output logic [3:0]             issue_has_inc,

  output logic [CACHE_DEPTH-1:0] entry_valid,
  output logic [2:0]             allocations,
  output logic [3:0]             lane_leader,
  output logic [4:0]             match_leader,
  output logic                   match_inc_valid,
  output logic [11:0]            match_inc_key
);

  // inputs 0 to 3 are the lane registers, input 4 the increment
  localparam int INPUTS = 5;
  localparam int INC = 4;
  localparam logic signed [10:0] DELTA_TOP = 11'sd511;
  localparam logic signed [10:0] DELTA_BOTTOM = -11'sd512;

  logic [INPUTS-1:0]                  input_valid;
  logic [INPUTS-1:0][11:0]            input_key;
  logic [INPUTS-1:0][3:0]             input_sram;
  logic [INPUTS-1:0][INPUTS-1:0]      same_key;
  logic [INPUTS-1:0]                  leader;
  logic [INPUTS-1:0][2:0]             group_decrements;
  logic [INPUTS-1:0]                  group_has_inc;
  logic [INPUTS-1:0][7:0]             group_delta;
  logic [INPUTS-1:0][CACHE_DEPTH-1:0] hit;
  logic [INPUTS-1:0][INPUTS-1:0]      forward;

  logic [INPUTS-1:0]                  match_valid;
  logic [INPUTS-1:0][11:0]            match_key;
  logic [INPUTS-1:0][7:0]             match_delta;
  logic [INPUTS-1:0]                  match_has_inc;
  logic [INPUTS-1:0][CACHE_DEPTH-1:0] match_hit;
  logic [INPUTS-1:0][INPUTS-1:0]      match_forward;
  logic [INPUTS-1:0][CACHE_DEPTH-1:0] landed_q;
  logic [CACHE_DEPTH-1:0]             issued_q;
  logic [CACHE_DEPTH-1:0]             hit_any_q;
  logic [INPUTS-1:0]                  forwarded_to_q;

  logic [INPUTS-1:0][CACHE_DEPTH-1:0] target;
  logic [INPUTS-1:0]                  allocate;
  logic [INPUTS-1:0][2:0]             allocate_rank;

  logic [CACHE_DEPTH-1:0][9:0]        entry_key;
  logic [CACHE_DEPTH-1:0][3:0]        entry_sram;
  logic [CACHE_DEPTH-1:0][9:0]        entry_delta;
  logic [CACHE_DEPTH-1:0]             entry_has_inc;
  logic [CACHE_DEPTH-1:0]             available;
  logic [CACHE_DEPTH-1:0][4:0]        free_below;
  logic [CACHE_DEPTH-1:0][4:0]        free_below_q;
  logic [CACHE_DEPTH-1:0][4:0]        free_rank;
  logic [CACHE_DEPTH-1:0][4:0]        free_rank_q;
  logic [CACHE_DEPTH-1:0][4:0]        rank_is;
  logic [CACHE_DEPTH-1:0][3:0]        issued_below;
  logic [CACHE_DEPTH-1:0][3:0]        issued_below_q;
  logic [3:0]                         issue_q;
  logic [4:0]                         allocations_q;
  logic [CACHE_DEPTH-1:0][INPUTS-1:0] take;
  logic [CACHE_DEPTH-1:0][INPUTS-1:0] merge_from;
  logic [CACHE_DEPTH-1:0]             allocated;
  logic [CACHE_DEPTH-1:0]             merging;
  logic [CACHE_DEPTH-1:0]             merge_hint;
  logic [CACHE_DEPTH-1:0]             eligible;
  logic [CACHE_DEPTH-1:0]             selected;
  logic [CACHE_DEPTH-1:0]             issued;
  logic [CACHE_DEPTH-1:0]             age [CACHE_DEPTH];
  logic [CACHE_DEPTH-1:0]             older [CACHE_DEPTH];
  logic [3:0][CACHE_DEPTH-1:0]        in_sram;
  logic [3:0]                         candidate;
  logic [1:0]                         first_sram;

  // a key is handle[13:2]: key[1:0] the file, key[8:2] the word, key[11:9] the
  // lane. An entry keeps its file one-hot, which keeps compares off the
  // select paths.
  assign input_valid = {inc_valid, lane_valid};
  assign input_key = {inc_key, lane_key};

  for (genvar i = 0; i < INPUTS; i++) begin : g_input_sram
    assign input_sram[i] = 4'b0001 << input_key[i][1:0];
  end

  // match stage: grouping of the inputs of one handle
  for (genvar i = 0; i < INPUTS; i++) begin : g_combine
    for (genvar j = 0; j < INPUTS; j++) begin : g_pair
      assign same_key[i][j] = input_valid[j] & (input_key[i] == input_key[j]);
    end

    always_comb begin
      leader[i] = input_valid[i];
      for (int j = 0; j < i; j++) begin
        if (same_key[i][j]) begin
          leader[i] = 1'b0;
        end
      end
    end

    always_comb begin
      group_decrements[i] = '0;
      for (int j = 0; j < 4; j++) begin
        group_decrements[i] = group_decrements[i] + 3'(same_key[i][j]);
      end
    end

    assign group_has_inc[i] = same_key[i][INC];
    assign group_delta[i] = (group_has_inc[i] ? {1'b0, inc_count} : 8'd0) - {5'd0, group_decrements[i]};
  end

  assign lane_leader = leader[3:0];

  // match stage: compare against the waiting entries and against the groups
  // of the match register, which reach their entries at the coming edge
  for (genvar i = 0; i < INPUTS; i++) begin : g_match
    for (genvar e = 0; e < CACHE_DEPTH; e++) begin : g_entry
      assign hit[i][e] = leader[i] & entry_valid[e] & |(input_sram[i] & entry_sram[e]) & (input_key[i][11:2] == entry_key[e]);
    end

    for (genvar j = 0; j < INPUTS; j++) begin : g_group
      assign forward[i][j] = leader[i] & match_leader[j] & (input_key[i] == match_key[j]);
    end
  end

  // match register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= '0;
      match_leader <= '0;
    end else begin
      match_valid <= input_valid;
      match_leader <= leader;
    end
  end

  always_ff @(posedge clk) begin
    match_key <= input_key;
    match_delta <= group_delta;
    match_has_inc <= group_has_inc;
    match_hit <= hit;
    match_forward <= forward;
  end

  assign match_inc_valid = match_valid[INC];
  assign match_inc_key = match_key[INC];

  // summaries for the issue select
  always_ff @(posedge clk) begin
    for (int e = 0; e < CACHE_DEPTH; e++) begin
      hit_any_q[e] <= hit[0][e] | hit[1][e] | hit[2][e] | hit[3][e] | hit[4][e];
    end
    for (int j = 0; j < INPUTS; j++) begin
      forwarded_to_q[j] <= forward[0][j] | forward[1][j] | forward[2][j] | forward[3][j] | forward[4][j];
    end
  end

  // cache stage: a forward names the entry that its group reached at the
  // last edge and wins over a hit; a hit on an entry that issued at the last
  // edge is dropped, so the group takes a new entry
  for (genvar i = 0; i < INPUTS; i++) begin : g_target
    logic [CACHE_DEPTH-1:0] forwarded;

    always_comb begin
      forwarded = '0;
      for (int j = 0; j < INPUTS; j++) begin
        if (match_forward[i][j]) begin
          forwarded = forwarded | landed_q[j];
        end
      end
    end

    assign target[i] = |match_forward[i] ? forwarded : match_hit[i] & ~issued_q;

    // a forward always lands, because its group was a leader with an entry
    // of its own, so the allocate term skips the forwarded vector
    assign allocate[i] = match_leader[i] & ~|match_forward[i] & ~|(match_hit[i] & ~issued_q);
  end

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      allocate_rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        allocate_rank[i] = allocate_rank[i] + 3'(allocate[j]);
      end
    end
  end

  always_comb begin
    allocations = '0;
    for (int i = 0; i < INPUTS; i++) begin
      allocations = allocations + 3'(allocate[i]);
    end
  end

  // The rank of a free entry is the count of free entries below it, kept
  // in a register per entry instead of a count over the valid bits. The
  // entries free in this cycle are those free in the last cycle less the
  // ones taken at the last edge, which had the lowest ranks, plus the ones
  // that issued at the last edge. For the allocation select the small
  // counts are also held as thermometer codes (bit k set when the count
  // exceeds k), in which a minimum is an AND and a sum or difference a
  // small AND-OR.
  assign available = ~entry_valid;

  for (genvar e = 0; e < CACHE_DEPTH; e++) begin : g_rank
    logic [4:0] taken_below;
    logic [5:0] taken_is;
    logic [4:0] kept_below;
    logic [3:0] released_file;
    logic [3:0] released_below;
    logic [2:0] taken_count;
    logic [2:0] released_count;

    logic [9:0] free_above;

    for (genvar k = 0; k < 10; k++) begin : g_above
      assign free_above[k] = free_below_q[e] > 5'(k);
    end

    assign taken_below = allocations_q & free_rank_q[e];
    assign taken_is = {taken_below, 1'b1} & ~{1'b0, taken_below};

    always_comb begin
      kept_below = '0;
      for (int k = 0; k < 5; k++) begin
        for (int j = 0; j < 6; j++) begin
          kept_below[k] = kept_below[k] | (taken_is[j] & free_above[k + j]);
        end
      end
    end

    // at most one entry of each file issued at the last edge
    assign released_file = issued_below_q[e] & issue_q;

    always_comb begin
      released_below[0] = |released_file;
      released_below[1] = 1'b0;
      released_below[2] = 1'b0;
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          released_below[1] = released_below[1] | (released_file[a] & released_file[b]);
          for (int c = b + 1; c < 4; c++) begin
            released_below[2] = released_below[2] | (released_file[a] & released_file[b] & released_file[c]);
          end
        end
      end
      released_below[3] = &released_file;
    end

    // sum above m: either part above m, or the kept above j - 1 and the
    // released above m - j
    always_comb begin
      for (int m = 0; m < 5; m++) begin
        free_rank[e][m] = kept_below[m];
        if (m < 4) begin
          free_rank[e][m] = free_rank[e][m] | released_below[m];
        end
        for (int j = 1; j <= m; j++) begin
          if (m - j < 4) begin
            free_rank[e][m] = free_rank[e][m] | (kept_below[j - 1] & released_below[m - j]);
          end
        end
      end
    end

    assign rank_is[e] = {free_rank[e][3:0], 1'b1} & ~free_rank[e];

    // the same count in binary, for the next cycle
    assign taken_count = 3'($countones(taken_below));
    assign released_count = 3'($countones(released_file));
    assign free_below[e] = free_below_q[e] - 5'(taken_count) + 5'(released_count);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocations_q <= '0;
      for (int e = 0; e < CACHE_DEPTH; e++) begin
        free_below_q[e] <= 5'(e);
        free_rank_q[e] <= 5'((1 << (e < 5 ? e : 5)) - 1);
      end
    end else begin
      for (int k = 0; k < 5; k++) begin
        allocations_q[k] <= allocations > 3'(k);
      end
      free_below_q <= free_below;
      free_rank_q <= free_rank;
    end
  end

  // entries
  for (genvar e = 0; e < CACHE_DEPTH; e++) begin : g_entry
    logic [7:0]         merge_add;
    logic               merge_inc;
    logic signed [10:0] merge_sum;
    logic [9:0]         merged_delta;
    logic [9:0]         new_key;
    logic [3:0]         new_sram;
    logic [9:0]         new_delta;
    logic               new_has_inc;
    logic               entry_clk;
    logic [9:0]         key_q;
    logic [3:0]         sram_q;
    logic [9:0]         delta_q;
    logic               has_inc_q;

    for (genvar i = 0; i < INPUTS; i++) begin : g_take
      assign take[e][i] = available[e] & allocate[i] & rank_is[e][allocate_rank[i]];
      assign merge_from[e][i] = target[i][e];
    end

    assign allocated[e] = |take[e];
    assign merging[e] = |merge_from[e];

    always_comb begin
      new_key = '0;
      new_sram = '0;
      new_delta = '0;
      new_has_inc = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        if (take[e][i]) begin
          new_key = new_key | match_key[i][11:2];
          new_sram = new_sram | (4'b0001 << match_key[i][1:0]);
          new_delta = new_delta | {{2{match_delta[i][7]}}, match_delta[i]};
          new_has_inc = new_has_inc | match_has_inc[i];
        end
      end
    end

    // at most one group merges into an entry
    always_comb begin
      merge_add = '0;
      merge_inc = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        if (merge_from[e][i]) begin
          merge_add = merge_add | match_delta[i];
          merge_inc = merge_inc | match_has_inc[i];
        end
      end
    end

    // saturation keeps the change within 10 bits, beyond which no outcome differs
    assign merge_sum = $signed({entry_delta[e][9], entry_delta[e]}) + $signed({{3{merge_add[7]}}, merge_add});
    assign merged_delta = merge_sum > DELTA_TOP ? DELTA_TOP[9:0] : merge_sum < DELTA_BOTTOM ? DELTA_BOTTOM[9:0] : merge_sum[9:0];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= allocated[e] | (entry_valid[e] & ~issued[e]);
      end
    end

    // the gate opens for a merge, or for a free entry that a group of the
    // match register may take; both come from registers, so the allocation
    // select ends at the data inputs instead of the gate
    erc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (merging[e] | (available[e] & ~free_rank[e][4] & |match_valid)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (allocated[e]) begin
        key_q <= new_key;
        sram_q <= new_sram;
        delta_q <= new_delta;
        has_inc_q <= new_has_inc;
      end else begin
        delta_q <= merged_delta;
        has_inc_q <= has_inc_q | merge_inc;
      end
    end

    assign entry_key[e] = key_q;
    assign entry_sram[e] = sram_q;
    assign entry_delta[e] = delta_q;
    assign entry_has_inc[e] = has_inc_q;
  end

  // entry that each group merged into or took, for the forwards of the next cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int e = 0; e < CACHE_DEPTH; e++) begin
        landed_q[i][e] <= take[e][i] | (match_leader[i] & target[i][e]);
      end
    end
  end

  // age: older[a][b] is set when entry a was allocated before entry b; entries
  // allocated together count as allocated in index order
  for (genvar a = 0; a < CACHE_DEPTH; a++) begin : g_age_row
    for (genvar b = a + 1; b < CACHE_DEPTH; b++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (allocated[b]) begin
          age[a][b] <= 1'b1;
        end else if (allocated[a]) begin
          age[a][b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < CACHE_DEPTH; a++) begin
      for (int b = 0; b < CACHE_DEPTH; b++) begin
        if (a < b) begin
          older[a][b] = age[a][b];
        end else if (a > b) begin
          older[a][b] = ~age[b][a];
        end else begin
          older[a][b] = 1'b0;
        end
      end
    end
  end

  // An entry that takes a merge in this cycle waits for the next. The hint
  // comes from registered summaries of the hits and forwards, and it equals
  // the merge set on every waiting entry.
  for (genvar e = 0; e < CACHE_DEPTH; e++) begin : g_hint
    logic [INPUTS-1:0] landing_here;

    for (genvar j = 0; j < INPUTS; j++) begin : g_group
      assign landing_here[j] = forwarded_to_q[j] & landed_q[j][e];
    end

    assign merge_hint[e] = hit_any_q[e] | |landing_here;
  end

  assign eligible = entry_valid & ~merge_hint;

  for (genvar s = 0; s < 4; s++) begin : g_sram_map
    for (genvar e = 0; e < CACHE_DEPTH; e++) begin : g_entry
      assign in_sram[s][e] = entry_sram[e][s];
    end

    assign candidate[s] = |(eligible & in_sram[s]);
  end

  // oldest eligible entry of each register file
  for (genvar e = 0; e < CACHE_DEPTH; e++) begin : g_select
    logic [CACHE_DEPTH-1:0] blocker;

    for (genvar b = 0; b < CACHE_DEPTH; b++) begin : g_blocker
      assign blocker[b] = eligible[b] & |(entry_sram[b] & entry_sram[e]) & older[b][e];
    end

    assign selected[e] = eligible[e] & ~|blocker;
  end

  // free queue rule: the register files issue, in a rotating order, only as
  // many RMWs as the queue has places left after those in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_sram <= '0;
    end else begin
      first_sram <= first_sram + 2'd1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_grant
    logic [2:0] ahead;

    always_comb begin
      ahead = '0;
      for (int t = 0; t < 4; t++) begin
        if (2'(t - int'(first_sram)) < 2'(s - int'(first_sram))) begin
          ahead = ahead + 3'(candidate[t]);
        end
      end
    end

    assign issue[s] = candidate[s] & ({1'b0, ahead} < queue_room);
    assign read_request[s] = candidate[s];
  end

  for (genvar e = 0; e < CACHE_DEPTH; e++) begin : g_issued
    assign issued[e] = selected[e] & |(entry_sram[e] & issue);
  end

  // files whose selected entry lies below each entry, for the next ranks
  for (genvar s = 0; s < 4; s++) begin : g_issued_below
    for (genvar e = 0; e < CACHE_DEPTH; e++) begin : g_entry
      localparam logic [CACHE_DEPTH-1:0] BELOW = CACHE_DEPTH'((64'd1 << e) - 64'd1);

      assign issued_below[e][s] = |(selected & in_sram[s] & BELOW);
    end
  end

  // entries issued at the last edge, which turn away the hits compared before it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_q <= '0;
      issued_below_q <= '0;
      issue_q <= '0;
    end else begin
      issued_q <= issued;
      issued_below_q <= issued_below;
      issue_q <= issue;
    end
  end

  // selected entry of each file
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      issue_key[s] = '0;
      issue_delta[s] = '0;
      issue_has_inc[s] = 1'b0;
      for (int e = 0; e < CACHE_DEPTH; e++) begin
        if (selected[e] && in_sram[s][e]) begin
          issue_key[s] = issue_key[s] | entry_key[e];
          issue_delta[s] = issue_delta[s] | entry_delta[e];
          issue_has_inc[s] = issue_has_inc[s] | entry_has_inc[e];
        end
      end
      read_word[s] = issue_key[s][6:0];
    end
  end

endmodule
