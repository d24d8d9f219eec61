`timescale 1ns / 1ps

module erc_bank_tb;

  parameter int CACHE_DEPTH = 27;
  localparam int INC_DELAY = 7;
  localparam int WATCHDOG = 200000;

  logic             clk = 1'b0;
  logic             reset_n = 1'b0;
  logic             inc_valid = 1'b0;
  logic [13:0]      inc_handle = '0;
  logic [6:0]       inc_count = '0;
  logic             inc_credit;
  logic [3:0]       dec_valid = '0;
  logic [3:0][13:0] dec_handle = '0;
  logic [2:0]       dec_credit;
  logic             free_valid;
  logic [13:0]      free_handle;
  logic             sweep_done;
  logic [7:0]       underflow_add;
  logic [7:0]       overflow_add;
  logic [5:0]       occupancy;

  erc_bank #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .inc_valid     (inc_valid),
    .inc_handle    (inc_handle),
    .inc_count     (inc_count),
    .inc_credit    (inc_credit),
    .stage_valid   (3'b000),
    .stage_key     ('0),
    .dec_valid     (dec_valid),
    .dec_handle    (dec_handle),
    .dec_credit    (dec_credit),
    .free_valid    (free_valid),
    .free_handle   (free_handle),
    .sweep_done    (sweep_done),
    .underflow_add (underflow_add),
    .overflow_add  (overflow_add),
    .occupancy     (occupancy)
  );

  always #0.5 clk = ~clk;

  // credit maxima by depth, as the bank chapter gives them
  function automatic int credits_of(int depth);
    return depth >= 19 ? 14 : depth >= 16 ? 8 : depth >= 13 ? depth - 8 : depth >= 9 ? 4 : 3;
  endfunction

  function automatic int dec_credits_of(int depth);
    return depth >= 19 ? 12 : depth >= 16 ? 7 : 4;
  endfunction

  // decrement credits kept under way outside a burst of decrement groups
  function automatic int base_credits_of(int depth);
    return depth >= 19 ? 8 : dec_credits_of(depth);
  endfunction

  // increment credits held that the count takes
  function automatic int counted_credits_of(int depth);
    return depth >= 19 ? 1 : depth >= 13 ? credits_of(depth) : depth >= 10 ? 1 : depth - 7;
  endfunction

  localparam int CREDITS = credits_of(CACHE_DEPTH);
  localparam int DEC_CREDITS = dec_credits_of(CACHE_DEPTH);
  localparam int COUNTED_CREDITS = counted_credits_of(CACHE_DEPTH);
  localparam int BASE_CREDITS = base_credits_of(CACHE_DEPTH);

  // a burst lasts from a cycle with two or more groups in the lane registers
  // to eight cycles after the last such cycle
  localparam int BURST_CYCLES = 8;

  // how far the count may pass the depth: one, or two where at most two
  // increment credits held are left out of it
  localparam int EXCESS = CREDITS - COUNTED_CREDITS > 2 ? 1 : 2;

  // from depth 13, an idle bank never makes a decrement wait and handles in
  // turn keep the full rate
  localparam bit AT_FLOOR = CACHE_DEPTH >= 13;

  // reference: every handle's life as the buffer and queue managers see it
  bit          live [16384];
  int          owed [16384];       // decrements of copies not yet on the lanes
  longint      inc_edge [16384];   // edge at which the increment reached the lanes
  longint      last_dec_edge [16384];
  longint      prev_dec_edge [16384];
  int          surplus_owed [16384];
  int          frees_seen;
  int          live_count;
  int          frees_total;
  int          decrements_total;
  int          credit_waits;
  int          occupancy_peak;
  int          errors;
  longint      edge_count;
  longint      underflow_total;
  longint      overflow_total;
  longint      underflow_expected;
  longint      overflow_expected;
  int          credits;
  bit          wait_seen;
  int          latency_last;
  int          backlog_peak;
  int          count_peak;
  int          count_past_depth;

  // increments in flight from the ingress, and decrement groups to send
  typedef struct {
    longint      due;
    logic [13:0] handle;
    int          count;
  } pending_inc_t;

  typedef struct {
    bit          valid [4];
    logic [13:0] handle [4];
    bit          surplus [4];
  } dec_group_t;

  typedef struct {
    logic [13:0] handle;
    bit          surplus;
  } transfer_t;

  typedef struct {
    longint      due;
    logic [13:0] handle;
  } copy_t;

  pending_inc_t inc_pipe [$];
  dec_group_t   dec_plan [$];
  transfer_t    link_queue [4][$];
  logic [13:0]  pool [$];

  // the port's landing register and credit counter for this bank
  logic [2:0]   credit_landed = '0;
  int           port_credits;
  int           first_link;
  int           link_sent [4];
  int           head_wait [4];
  int           head_wait_peak;

  function automatic void fail(string message);
    $error("%0d: %s", edge_count, message);
    errors++;
  endfunction

  // The port: each planned cycle joins the links' queues, and the heads send
  // in groups of equal handles, one credit a group, in the order from the
  // first link, which loads the link of the first group refused. The skid
  // output registers are dec_valid and dec_handle.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!reset_n) begin
      credit_landed <= '0;
      port_credits <= 0;
      first_link = 0;
      dec_valid <= '0;
      inc_valid <= 1'b0;
      for (int l = 0; l < 4; l++) begin
        link_queue[l].delete();
      end
    end else begin
      logic [13:0] sent [$];
      logic [13:0] refused [$];
      int          available;
      int          first_refused;

      if (dec_plan.size() != 0) begin
        dec_group_t group;
        group = dec_plan.pop_front();
        for (int l = 0; l < 4; l++) begin
          if (group.valid[l]) begin
            link_queue[l].push_back('{handle: group.handle[l], surplus: group.surplus[l]});
          end
        end
      end

      sent.delete();
      refused.delete();
      available = port_credits + int'(credit_landed);
      first_refused = -1;
      dec_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        int          l;
        logic [13:0] h;
        bit          go;
        l = (first_link + k) % 4;
        if (link_queue[l].size() == 0) begin
          continue;
        end
        h = link_queue[l][0].handle;
        go = 1'b0;
        if (h inside {sent}) begin
          go = 1'b1;
        end else if (!(h inside {refused}) && sent.size() < available) begin
          sent.push_back(h);
          go = 1'b1;
        end else if (!(h inside {refused})) begin
          refused.push_back(h);
        end
        if (!go) begin
          if (first_refused < 0) begin
            first_refused = l;
          end
          head_wait[l]++;
          if (head_wait[l] > head_wait_peak) begin
            head_wait_peak = head_wait[l];
          end
          continue;
        end
        head_wait[l] = 0;
        link_sent[l]++;
        dec_valid[l] <= 1'b1;
        dec_handle[l] <= h;
        decrements_total++;
        if (!link_queue[l][0].surplus) begin
          if (!live[h] || inc_edge[h] >= edge_count + 1) begin
            fail($sformatf("bench sends a decrement of %0d before its increment", h));
          end
          prev_dec_edge[h] = last_dec_edge[h];
          last_dec_edge[h] = edge_count + 1;
        end
        void'(link_queue[l].pop_front());
      end
      port_credits <= available - sent.size();
      credit_landed <= dec_credit;
      if (first_refused >= 0) begin
        first_link = first_refused;
        credit_waits++;
        wait_seen = 1'b1;
      end
      for (int l = 0; l < 4; l++) begin
        if (link_queue[l].size() > backlog_peak) begin
          backlog_peak = link_queue[l].size();
        end
      end

      inc_valid <= 1'b0;
      if (inc_pipe.size() != 0 && inc_pipe[0].due <= edge_count + 1) begin
        pending_inc_t inc;
        inc = inc_pipe.pop_front();
        inc_valid <= 1'b1;
        inc_handle <= inc.handle;
        inc_count <= 7'(inc.count);
        inc_edge[inc.handle] = edge_count + 1;
      end
    end
  end

  int burst_left = 0;

  // the bank's own bounds: a free entry for every new handle, a place in the
  // free queue for every zero and one left over, a credit behind every
  // increment and every group, and a count no further past the depth than EXCESS
  always @(posedge clk) begin
    if (reset_n) begin
      if ($countones(dut.u_cache.allocate) > $countones(~dut.u_cache.entry_valid)) begin
        fail($sformatf("no free cache entry, %0d entries in use and %0d groups to place",
                       $countones(dut.u_cache.entry_valid), $countones(dut.u_cache.allocate)));
      end
      if (int'(dut.u_free_queue.count) + $countones(dut.free_push) - (dut.u_free_queue.count != 0 ? 1 : 0) > 8) begin
        fail("free queue overflow");
      end
      if (queue_places() < 1) begin
        fail($sformatf("free queue has no place, %0d handles queued and %0d RMWs in flight", dut.u_free_queue.count, flight_count()));
      end
      if (inc_valid && dut.u_flow.held == '0) begin
        fail("increment without a credit");
      end
      if (committed() > count_peak) begin
        count_peak = committed();
      end
      if (committed() > CACHE_DEPTH) begin
        count_past_depth++;
      end
      if (committed() > CACHE_DEPTH + EXCESS) begin
        fail($sformatf("%0d entries committed, more than %0d past the depth", committed(), EXCESS));
      end else if (committed() > CACHE_DEPTH && COUNTED_CREDITS == CREDITS) begin
        fail($sformatf("%0d entries committed with every increment credit counted", committed()));
      end else if (committed() > CACHE_DEPTH && EXCESS == 1 && int'(dut.u_flow.held) < COUNTED_CREDITS) begin
        fail($sformatf("%0d entries committed with %0d increment credits held", committed(), dut.u_flow.held));
      end
      if (committed() != int'(dut.u_flow.committed)) begin
        fail($sformatf("bank counts %0d entries committed, bench %0d", dut.u_flow.committed, committed()));
      end
      if (int'(dut.u_flow.owed) != int'(dec_credit) + int'(credit_landed) + port_credits + skid_groups() + lane_groups()) begin
        fail($sformatf("%0d decrement credits owed, %0d in dec_credit, %0d landed, %0d at the port, %0d groups sent, %0d in the lanes",
                       dut.u_flow.owed, dec_credit, credit_landed, port_credits, skid_groups(), lane_groups()));
      end
      if (int'(dut.u_flow.owed) - lane_groups() > DEC_CREDITS) begin
        fail($sformatf("%0d decrement credits in flight", int'(dut.u_flow.owed) - lane_groups()));
      end
      if (dut.u_flow.dec_grant != '0 && lane_groups() < 2 && burst_left == 0
          && int'(dut.u_flow.owed) - lane_groups() + int'(dut.u_flow.dec_grant) > BASE_CREDITS) begin
        fail($sformatf("%0d decrement credits granted past %0d outside a burst", dut.u_flow.dec_grant, BASE_CREDITS));
      end
      burst_left = lane_groups() >= 2 ? BURST_CYCLES : burst_left > 0 ? burst_left - 1 : 0;
      check_entries();
      check_allocation();
    end
  end

  // the allocating groups take the free entries in index order, and the
  // issue select sees exactly the entries that take no merge
  function automatic void check_allocation();
    logic [CACHE_DEPTH-1:0][4:0] expected;
    int                          group;
    expected = '0;
    group = 0;
    for (int e = 0; e < CACHE_DEPTH; e++) begin
      while (group < 5 && !dut.u_cache.allocate[group]) begin
        group++;
      end
      if (group < 5 && !dut.u_cache.entry_valid[e]) begin
        expected[e][group] = 1'b1;
        group++;
      end
    end
    if (dut.u_cache.take != expected) begin
      fail($sformatf("entries taken %h, expected %h", dut.u_cache.take, expected));
    end
    if (dut.u_cache.eligible != (dut.u_cache.entry_valid & ~dut.u_cache.merging)) begin
      fail("merge hint differs from the merges on a waiting entry");
    end
  endfunction

  // the count from the bank's registers: entries, increment credits held up
  // to the counted ones, decrement credits owed and the groups of the match
  // register
  function automatic int committed();
    int held;
    held = int'(dut.u_flow.held) < COUNTED_CREDITS ? int'(dut.u_flow.held) : COUNTED_CREDITS;
    return $countones(dut.u_cache.entry_valid) + held + int'(dut.u_flow.owed) + $countones(dut.u_cache.match_leader);
  endfunction

  function automatic int flight_count();
    int count;
    count = 0;
    for (int s = 0; s < 4; s++) begin
      count += in_flight_of(s);
    end
    return count;
  endfunction

  // places left for RMWs issued now, one kept back while the queue is empty
  function automatic int queue_places();
    return 8 - int'(dut.u_free_queue.count) - flight_count() - (dut.u_free_queue.count == 0 ? 1 : 0);
  endfunction

  function automatic int distinct(logic [3:0] valid, logic [3:0][13:0] handle);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      bit first;
      first = valid[i];
      for (int j = 0; j < i; j++) begin
        if (valid[j] && handle[j] == handle[i]) begin
          first = 1'b0;
        end
      end
      count += first;
    end
    return count;
  endfunction

  function automatic int skid_groups();
    return distinct(dec_valid, dec_handle);
  endfunction

  function automatic int lane_groups();
    return distinct(dut.lane_valid, dut.lane_handle);
  endfunction

  // one waiting entry per handle at most, and none while its RMW is in flight
  function automatic void check_entries();
    for (int a = 0; a < CACHE_DEPTH; a++) begin
      if (!dut.u_cache.entry_valid[a]) begin
        continue;
      end
      for (int b = a + 1; b < CACHE_DEPTH; b++) begin
        if (dut.u_cache.entry_valid[b] && dut.u_cache.entry_key[a] == dut.u_cache.entry_key[b] && dut.u_cache.entry_sram[a] == dut.u_cache.entry_sram[b]) begin
          fail($sformatf("entries %0d and %0d wait for one handle", a, b));
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (!in_flight_of(s)) begin
        continue;
      end
      for (int e = 0; e < CACHE_DEPTH; e++) begin
        if (dut.u_cache.entry_valid[e] && dut.u_cache.entry_sram[e][s] && dut.u_cache.entry_key[e] == pending_key_of(s)) begin
          fail($sformatf("entry %0d waits while its RMW is in flight in file %0d", e, s));
        end
      end
    end
  endfunction

  function automatic bit in_flight_of(int s);
    case (s)
      0: return dut.g_sram[0].u_rmw.pending_valid;
      1: return dut.g_sram[1].u_rmw.pending_valid;
      2: return dut.g_sram[2].u_rmw.pending_valid;
      default: return dut.g_sram[3].u_rmw.pending_valid;
    endcase
  endfunction

  function automatic logic [9:0] pending_key_of(int s);
    case (s)
      0: return dut.g_sram[0].u_rmw.pending_key;
      1: return dut.g_sram[1].u_rmw.pending_key;
      2: return dut.g_sram[2].u_rmw.pending_key;
      default: return dut.g_sram[3].u_rmw.pending_key;
    endcase
  endfunction

  // credits, frees and error counts
  always @(posedge clk) begin
    if (reset_n) begin
      if (inc_credit) begin
        credits++;
      end
      if (credits > CREDITS) begin
        fail("more increment credits than the maximum");
      end
      if (port_credits > DEC_CREDITS) begin
        fail("more decrement credits at the port than the maximum");
      end
      if (int'(occupancy) > occupancy_peak) begin
        occupancy_peak = int'(occupancy);
      end
      underflow_total += underflow_add;
      overflow_total += overflow_add;
      if (free_valid) begin
        logic [13:0] h;
        h = free_handle;
        frees_seen++;
        frees_total++;
        if (h[1:0] != 2'd0) begin
          fail($sformatf("freed handle %0d is not of bank 0", h));
        end else if (!live[h]) begin
          fail($sformatf("handle %0d freed twice or never allocated", h));
        end else if (owed[h] != 0 || still_planned(h)) begin
          fail($sformatf("handle %0d freed with %0d decrements still owed", h, owed[h]));
        end else begin
          live[h] = 1'b0;
          live_count--;
          latency_last = int'(edge_count - last_dec_edge[h]) + 3;
        end
      end
    end
  end

  function automatic bit still_planned(logic [13:0] h);
    for (int l = 0; l < 4; l++) begin
      foreach (link_queue[l][k]) begin
        if (link_queue[l][k].handle == h && !link_queue[l][k].surplus) begin
          return 1'b1;
        end
      end
    end
    foreach (dec_plan[g]) begin
      for (int l = 0; l < 4; l++) begin
        if (dec_plan[g].valid[l] && dec_plan[g].handle[l] == h && !dec_plan[g].surplus[l]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // a descriptor from the ingress, with a credit of this bank
  task automatic take_descriptor(logic [13:0] h, int count);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits--;
    if (live[h]) begin
      fail($sformatf("bench reuses live handle %0d", h));
    end
    live[h] = 1'b1;
    live_count++;
    owed[h] = count;
    inc_edge[h] = 64'h7fff_ffff_ffff;
    inc_pipe.push_back('{due: edge_count + INC_DELAY, handle: h, count: count});
  endtask

  task automatic plan_group(logic [13:0] handles [4], int lanes, bit surplus [4]);
    dec_group_t group;
    for (int l = 0; l < 4; l++) begin
      group.valid[l] = l < lanes;
      group.handle[l] = handles[l];
      group.surplus[l] = surplus[l];
      if (l < lanes && !surplus[l]) begin
        owed[handles[l]]--;
      end
    end
    dec_plan.push_back(group);
  endtask

  task automatic plan_one(logic [13:0] h, bit surplus);
    logic [13:0] handles [4];
    bit          flags [4];
    handles = '{h, h, h, h};
    flags = '{surplus, 1'b0, 1'b0, 1'b0};
    plan_group(handles, 1, flags);
  endtask

  // one decrement on a chosen lane, or an empty cycle with no lane
  task automatic plan_on_lane(logic [13:0] h, int lane);
    dec_group_t group;
    for (int l = 0; l < 4; l++) begin
      group.valid[l] = l == lane;
      group.handle[l] = h;
      group.surplus[l] = 1'b0;
    end
    if (lane >= 0) begin
      owed[h]--;
    end
    dec_plan.push_back(group);
  endtask

  function automatic bit increment_in(logic [13:0] h);
    foreach (inc_pipe[k]) begin
      if (inc_pipe[k].handle == h) begin
        return 1'b1;
      end
    end
    return inc_edge[h] > edge_count;
  endfunction

  task automatic wait_edges(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit links_busy();
    for (int l = 0; l < 4; l++) begin
      if (link_queue[l].size() != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // every decrement sent and every handle freed, then every credit granted
  task automatic drain(string phase);
    longint start;
    start = edge_count;
    while (dec_plan.size() != 0 || links_busy() || inc_pipe.size() != 0 || occupancy != 0 || live_count != 0) begin
      @(negedge clk);
      if (edge_count - start > 20000) begin
        fail($sformatf("%s: bank does not drain", phase));
        break;
      end
    end
    wait_edges(12);
    if (credits != CREDITS || port_credits < BASE_CREDITS || port_credits > DEC_CREDITS) begin
      fail($sformatf("%s: drained bank leaves %0d increment and %0d decrement credits granted, expected %0d and %0d to %0d",
                     phase, credits, port_credits, CREDITS, BASE_CREDITS, DEC_CREDITS));
    end
    if (underflow_total != underflow_expected) begin
      fail($sformatf("%s: underflow count %0d, expected %0d", phase, underflow_total, underflow_expected));
    end
    if (overflow_total != overflow_expected) begin
      fail($sformatf("%s: overflow count %0d, expected %0d", phase, overflow_total, overflow_expected));
    end
  endtask

  function automatic logic [13:0] handle_of(int lane, int word, int sram);
    return {3'(lane), 7'(word), 2'(sram), 2'b00};
  endfunction

  // random increments and decrements against the reference
  task automatic random_traffic(int cycles);
    for (int t = 0; t < cycles; t++) begin
      if ($urandom_range(1) == 1 && credits != 0) begin
        logic [13:0] h;
        h = pool[$urandom_range(pool.size() - 1)];
        if (!live[h]) begin
          take_descriptor(h, $urandom_range(4));
        end
      end
      if ($urandom_range(3) != 0) begin
        logic [13:0] handles [4];
        bit          flags [4];
        int          lanes;
        lanes = 0;
        flags = '{1'b0, 1'b0, 1'b0, 1'b0};
        for (int l = 0; l < 4; l++) begin
          logic [13:0] h;
          h = pool[$urandom_range(pool.size() - 1)];
          // a lane may repeat the last lane's handle
          if (l > 0 && $urandom_range(2) == 0) begin
            h = handles[l - 1];
          end
          if (live[h] && owed[h] > 0 && !increment_in(h)) begin
            handles[lanes] = h;
            owed[h]--;
            lanes++;
          end
        end
        for (int l = 0; l < lanes; l++) begin
          owed[handles[l]]++;
        end
        if (lanes != 0) begin
          plan_group(handles, lanes, flags);
        end
      end
      @(negedge clk);
      while (dec_plan.size() > 2 || links_busy()) begin
        @(negedge clk);
      end
    end
    // finish every life
    foreach (pool[k]) begin
      while (live[pool[k]] && owed[pool[k]] > 0) begin
        while (increment_in(pool[k])) begin
          @(negedge clk);
        end
        plan_one(pool[k], 1'b0);
      end
    end
    drain("random");
  endtask

  // latency of the last decrement, bank idle and after a decrement one and
  // two cycles ahead
  task automatic latency_runs();
    logic [13:0] h;
    h = handle_of(2, 17, 1);
    take_descriptor(h, 1);
    wait_edges(INC_DELAY + 3);
    plan_one(h, 1'b0);
    drain("latency idle");
    $display("FIGURE bank_txd_to_free_cycles %0d", latency_last);
    if (latency_last != 9) begin
      fail($sformatf("idle latency %0d, expected 9", latency_last));
    end

    for (int gap = 1; gap <= 2; gap++) begin
      take_descriptor(h, 2);
      wait_edges(INC_DELAY + 3);
      plan_on_lane(h, 0);
      for (int k = 1; k < gap; k++) begin
        plan_on_lane(h, -1);
      end
      plan_on_lane(h, 1);
      drain("latency back to back");
      $display("FIGURE bank_txd_to_free_cycles_after_%0d %0d", gap, latency_last);
      if (last_dec_edge[h] - prev_dec_edge[h] != gap) begin
        fail($sformatf("decrements were not %0d cycles apart", gap));
      end
      if (latency_last != 9) begin
        fail($sformatf("latency %0d with the previous decrement %0d cycles ahead, expected 9", latency_last, gap));
      end
      if (latency_last > 10) begin
        fail($sformatf("latency %0d with the previous decrement %0d cycles ahead, bound 10", latency_last, gap));
      end
    end
  endtask

  // 16 cycles of decrements of one handle, on one lane and then on all
  // four: with the bank idle each cycle's group must be sent in the cycle
  // after the one before, at every depth, and the handle freed 9 cycles
  // after the last
  task automatic one_handle_stream();
    logic [13:0] h;
    h = handle_of(6, 90, 1);
    for (int lanes = 1; lanes <= 4; lanes += 3) begin
      logic [13:0] handles [4];
      bit          flags [4];
      longint      first;
      int          waits_before;
      int          span;
      take_descriptor(h, 16 * lanes);
      wait_edges(INC_DELAY + 3);
      handles = '{h, h, h, h};
      flags = '{1'b0, 1'b0, 1'b0, 1'b0};
      waits_before = credit_waits;
      first = edge_count + 1;
      repeat (16) begin
        plan_group(handles, lanes, flags);
      end
      drain($sformatf("one handle a cycle on %0d lanes", lanes));
      span = int'(last_dec_edge[h] - first) + 1;
      $display("FIGURE bank_stream_%0d_lanes_cycles %0d", lanes, span);
      $display("FIGURE bank_stream_%0d_lanes_txd_to_free_cycles %0d", lanes, latency_last);
      if (span != 16 || credit_waits != waits_before) begin
        fail($sformatf("16 cycles of decrements of one handle on %0d lanes took %0d cycles, %0d credit waits",
                       lanes, span, credit_waits - waits_before));
      end
      if (latency_last != 9) begin
        fail($sformatf("latency %0d after 16 cycles of decrements on %0d lanes, expected 9", latency_last, lanes));
      end
    end
  endtask

  // decrements of one handle spaced one to four cycles apart, each on
  // another lane, with the bank idle
  task automatic spaced_decrements();
    logic [13:0] h;
    h = handle_of(3, 33, 2);
    for (int gap = 1; gap <= 4; gap++) begin
      take_descriptor(h, 4);
      wait_edges(INC_DELAY + 3);
      for (int d = 0; d < 4; d++) begin
        plan_on_lane(h, (d + gap) % 4);
        for (int k = 1; k < gap && d < 3; k++) begin
          plan_on_lane(h, -1);
        end
      end
      drain($sformatf("decrements %0d cycles apart", gap));
    end
  endtask

  // An entry waits a cycle behind an older entry of its file and issues at
  // the edge between the compare and the merge of a later decrement of its
  // handle; the gaps around the failing one are run as well.
  task automatic issue_between();
    logic [13:0] older_handle;
    logic [13:0] h;
    older_handle = handle_of(5, 70, 0);
    h = handle_of(1, 71, 0);
    for (int gap = 1; gap <= 5; gap++) begin
      dec_group_t group;
      take_descriptor(older_handle, 1);
      take_descriptor(h, 2);
      wait_edges(INC_DELAY + 3);
      for (int l = 0; l < 4; l++) begin
        group.valid[l] = l < 2;
        group.surplus[l] = 1'b0;
        group.handle[l] = l == 0 ? older_handle : h;
      end
      owed[older_handle]--;
      owed[h]--;
      dec_plan.push_back(group);
      for (int k = 1; k < gap; k++) begin
        plan_on_lane(h, -1);
      end
      plan_on_lane(h, 2);
      drain($sformatf("decrement %0d cycles behind an entry that waits", gap));
    end
  endtask

  // one handle decremented in every cycle, on one lane and on all four
  task automatic back_to_back();
    logic [13:0] h;
    h = handle_of(0, 5, 2);
    take_descriptor(h, 40);
    wait_edges(INC_DELAY + 3);
    repeat (20) begin
      plan_one(h, 1'b0);
    end
    repeat (5) begin
      logic [13:0] handles [4];
      bit          flags [4];
      handles = '{h, h, h, h};
      flags = '{1'b0, 1'b0, 1'b0, 1'b0};
      plan_group(handles, 4, flags);
    end
    drain("back to back");
  endtask

  // decrements past zero, merged and alone, and a count of zero
  task automatic past_zero();
    logic [13:0] a;
    logic [13:0] b;
    logic [13:0] c;
    logic [13:0] handles [4];
    bit          flags [4];
    a = handle_of(1, 9, 0);
    b = handle_of(4, 9, 0);
    c = handle_of(4, 9, 3);

    // a counter at 1 meets a merged change of -2
    take_descriptor(a, 1);
    wait_edges(INC_DELAY + 3);
    handles = '{a, a, a, a};
    flags = '{1'b0, 1'b1, 1'b0, 1'b0};
    plan_group(handles, 2, flags);
    underflow_expected += 1;
    drain("merged past zero");

    // a surplus decrement of a zero counter frees nothing
    plan_one(a, 1'b1);
    underflow_expected += 1;
    drain("decrement of zero");

    // a counter at 2 taken to -1 over back-to-back cycles
    take_descriptor(b, 2);
    wait_edges(INC_DELAY + 3);
    plan_one(b, 1'b0);
    plan_one(b, 1'b0);
    plan_one(b, 1'b1);
    underflow_expected += 1;
    drain("back to back past zero");

    // a descriptor with no copies frees its handle at once
    take_descriptor(c, 0);
    drain("no copies");
  endtask

  // counts above 255 saturate and are counted
  task automatic overflow();
    logic [13:0] h;
    h = handle_of(6, 100, 1);
    // the same handle three times, as a faulty buffer manager would send it
    for (int k = 0; k < 3; k++) begin
      take_descriptor(h, 124);
      live[h] = k == 2;
      live_count -= k == 2 ? 0 : 1;
    end
    owed[h] = 255;
    overflow_expected += 3 * 124 - 255;
    wait_edges(INC_DELAY + 3);
    for (int k = 0; k < 255; k += 4) begin
      logic [13:0] handles [4];
      bit          flags [4];
      int          lanes;
      lanes = 255 - k < 4 ? 255 - k : 4;
      handles = '{h, h, h, h};
      flags = '{1'b0, 1'b0, 1'b0, 1'b0};
      plan_group(handles, lanes, flags);
    end
    drain("overflow");
  endtask

  // last decrements four a cycle to 128 handles, with increments alongside
  task automatic burst(bit one_file);
    logic [13:0] last [$];
    for (int k = 0; k < 128; k++) begin
      logic [13:0] h;
      h = handle_of(k % 8, k / 8 + 40, one_file ? 2 : k % 4);
      pool.push_back(h);
      take_descriptor(h, 1);
      last.push_back(h);
    end
    wait_edges(INC_DELAY + 3);
    wait_seen = 1'b0;
    frees_seen = 0;
    while (last.size() != 0) begin
      logic [13:0] handles [4];
      bit          flags [4];
      for (int l = 0; l < 4; l++) begin
        handles[l] = last.pop_front();
      end
      flags = '{1'b0, 1'b0, 1'b0, 1'b0};
      plan_group(handles, 4, flags);
    end
    // new descriptors keep coming during the burst
    for (int k = 0; k < 16; k++) begin
      logic [13:0] h;
      h = handle_of(7, k + 2, 3 - k % 4);
      pool.push_back(h);
      take_descriptor(h, 0);
      @(negedge clk);
    end
    drain("burst");
    if (!wait_seen) begin
      fail("no decrement of the burst waited for a credit");
    end
    if (frees_seen != 144) begin
      fail($sformatf("burst freed %0d handles, expected 144", frees_seen));
    end
  endtask

  // this bank's share of the sustained workload: one descriptor with four
  // copies every four cycles, whose four transmit-dones return together
  task automatic sustained();
    logic [13:0] ring [$];
    int          waits_in_workload;
    int          waits_before;
    occupancy_peak = 0;
    for (int k = 0; k < 400; k++) begin
      if (k % 4 == 0) begin
        logic [13:0] h;
        h = handle_of(k / 64 % 8, k / 4 % 16 + 64, k / 16 % 4);
        if (live[h]) begin
          fail("sustained: handle still live when reused");
        end
        pool.push_back(h);
        if (k == 64) begin
          waits_before = credit_waits;
        end
        if (credits == 0 && AT_FLOOR) begin
          fail("sustained: no increment credit");
        end
        take_descriptor(h, 4);
        ring.push_back(h);
      end
      if (k % 4 == 2 && ring.size() > 3) begin
        logic [13:0] handles [4];
        bit          flags [4];
        logic [13:0] h;
        h = ring.pop_front();
        handles = '{h, h, h, h};
        flags = '{1'b0, 1'b0, 1'b0, 1'b0};
        plan_group(handles, 4, flags);
      end
      @(negedge clk);
    end

    // the workload ends with its last group on the lanes; the handles left
    // in the ring then follow back to back, which may wait for credits
    while (dec_plan.size() != 0 || links_busy()) begin
      @(negedge clk);
    end
    waits_in_workload = credit_waits - waits_before;
    while (ring.size() != 0) begin
      logic [13:0] handles [4];
      bit          flags [4];
      logic [13:0] h;
      h = ring.pop_front();
      while (increment_in(h)) begin
        @(negedge clk);
      end
      handles = '{h, h, h, h};
      flags = '{1'b0, 1'b0, 1'b0, 1'b0};
      plan_group(handles, 4, flags);
    end
    drain("sustained");
    $display("FIGURE bank_sustained_occupancy_peak %0d", occupancy_peak);
    $display("FIGURE bank_sustained_credit_waits %0d", waits_in_workload);
    if (waits_in_workload != 0 && AT_FLOOR) begin
      fail($sformatf("sustained: %0d credit waits after warm-up", waits_in_workload));
    end
  endtask

  // one handle with more decrements in one credit loop than DEC_CREDITS,
  // four a cycle, then five and eight copies as one and two rounds
  task automatic one_handle_many();
    int copies [4];
    logic [13:0] h;
    copies = '{5, 8, 16, 4 * DEC_CREDITS + 4};
    h = handle_of(2, 90, 3);
    foreach (copies[n]) begin
      int waits_before;
      take_descriptor(h, copies[n]);
      wait_edges(INC_DELAY + 3);
      waits_before = credit_waits;
      for (int left = copies[n]; left > 0; left -= 4) begin
        logic [13:0] handles [4];
        bit          flags [4];
        handles = '{h, h, h, h};
        flags = '{1'b0, 1'b0, 1'b0, 1'b0};
        plan_group(handles, left < 4 ? left : 4, flags);
      end
      drain($sformatf("one handle, %0d copies", copies[n]));
      $display("FIGURE bank_one_handle_%0d_copies_latency %0d", copies[n], latency_last);
      if (credit_waits != waits_before && AT_FLOOR) begin
        fail($sformatf("one handle, %0d copies: %0d credit waits with the bank idle", copies[n], credit_waits - waits_before));
      end
      if (latency_last != 9 && AT_FLOOR) begin
        fail($sformatf("one handle, %0d copies: latency %0d, expected 9", copies[n], latency_last));
      end
    end
  endtask

  // This bank's share of handles in random bank order: in every cycle the
  // ingress offers a descriptor with four copies, which is this bank's with
  // a chance of one in four and waits for an increment credit, and whose
  // copies return at equal delays or at 0, 16, 32 and 48 cycles. Only the
  // rates and waits are recorded, against the estimates of the chapter.
  task automatic random_order(bit staggered_delays);
    int          cycles;
    int          start;
    int          accepted;
    int          ingress_waits;
    int          sent_before;
    int          waits_before;
    int          d;
    bit          offered;
    dec_group_t  schedule [];
    string       name;
    cycles = 4000;
    start = 12;
    accepted = 0;
    ingress_waits = 0;
    offered = 1'b0;
    d = 0;
    schedule = new[cycles + start + 64];
    foreach (schedule[t]) begin
      for (int c = 0; c < 4; c++) begin
        schedule[t].valid[c] = 1'b0;
        schedule[t].surplus[c] = 1'b0;
        schedule[t].handle[c] = '0;
      end
    end
    sent_before = decrements_total;
    waits_before = credit_waits;
    for (int t = 0; t < cycles; t++) begin
      if (!offered) begin
        offered = $urandom_range(3) == 0;
      end
      if (offered && credits == 0) begin
        ingress_waits++;
      end else if (offered) begin
        logic [13:0] h;
        h = handle_of(d % 8, d / 8 % 128, $urandom_range(3));
        d++;
        take_descriptor(h, 4);
        accepted++;
        offered = 1'b0;
        for (int c = 0; c < 4; c++) begin
          int due;
          due = t + start + (staggered_delays ? 16 * c : 0);
          schedule[due].valid[c] = 1'b1;
          schedule[due].handle[c] = h;
          owed[h]--;
        end
      end
      dec_plan.push_back(schedule[t]);
      @(negedge clk);
    end
    for (int t = cycles; t < schedule.size(); t++) begin
      dec_plan.push_back(schedule[t]);
      @(negedge clk);
    end
    name = staggered_delays ? "staggered" : "equal";
    $display("FIGURE bank_random_%s_descriptors_per_1000_cycles %0d", name, accepted * 1000 / cycles);
    $display("FIGURE bank_random_%s_ingress_waits %0d", name, ingress_waits);
    $display("FIGURE bank_random_%s_decrements_per_1000_cycles %0d", name, (decrements_total - sent_before) * 1000 / cycles);
    $display("FIGURE bank_random_%s_credit_waits %0d", name, credit_waits - waits_before);
    drain($sformatf("random bank order, %s delays", name));
  endtask

  // Four links offer distinct handles of one file in every cycle, as surplus
  // decrements of zero counters, while they hold fewer than three transfers.
  // The file takes one RMW a cycle, so most offers wait for credits, and
  // every link must still make progress.
  task automatic four_links_one_file();
    int sent_before [4];
    int fewest;
    int total;
    head_wait_peak = 0;
    for (int l = 0; l < 4; l++) begin
      sent_before[l] = link_sent[l];
      head_wait[l] = 0;
    end
    for (int t = 0; t < 400; t++) begin
      dec_group_t group;
      for (int l = 0; l < 4; l++) begin
        group.valid[l] = link_queue[l].size() < 2;
        group.handle[l] = handle_of(l, t % 128, 1);
        group.surplus[l] = 1'b1;
        underflow_expected += group.valid[l];
      end
      dec_plan.push_back(group);
      @(negedge clk);
    end
    total = 0;
    fewest = 1 << 30;
    for (int l = 0; l < 4; l++) begin
      int sent;
      sent = link_sent[l] - sent_before[l];
      total += sent;
      fewest = sent < fewest ? sent : fewest;
    end
    drain("four links, one file");
    $display("FIGURE bank_one_file_decrements_per_1000_cycles %0d", total * 1000 / 400);
    $display("FIGURE bank_one_file_slowest_link_per_1000_cycles %0d", fewest * 1000 / 400);
    $display("FIGURE bank_one_file_longest_head_wait %0d", head_wait_peak);
    if (fewest * 8 < total) begin
      fail($sformatf("four links, one file: slowest link sent %0d of %0d", fewest, total));
    end
  endtask

  // Descriptors of one file offered one a cycle, with four copies each,
  // which the four links return at delays of 0, 16, 32 and 48 cycles while
  // they hold fewer than three transfers. Increments and decrements then
  // share the file's one RMW a cycle. An increment granted without room
  // would keep the count full, and no decrement credit would follow while
  // descriptors came, so both kinds of credit must keep flowing and every
  // link must make progress.
  task automatic one_file_descriptors();
    localparam int CYCLES = 1000;
    localparam int START = 12;
    // The chapter gives no cycle bound here. 64 is more than twice the longest
    // wait seen at any depth, and a fraction of the window.
    localparam int WAIT_BOUND = 64;
    copy_t  copies [4][$];
    int     sent_before [4];
    int     key;
    int     accepted;
    int     ingress_wait;
    int     ingress_wait_peak;
    int     grant_gap;
    int     grant_gap_peak;
    int     granted;
    int     sent_total;
    int     fewest;
    longint decrements_before;
    head_wait_peak = 0;
    for (int l = 0; l < 4; l++) begin
      sent_before[l] = link_sent[l];
      head_wait[l] = 0;
    end
    key = 0;
    accepted = 0;
    ingress_wait = 0;
    ingress_wait_peak = 0;
    grant_gap = 0;
    grant_gap_peak = 0;
    granted = 0;
    decrements_before = decrements_total;

    for (int t = 0; t < CYCLES; t++) begin
      dec_group_t group;

      // one descriptor offered in every cycle
      if (credits != 0) begin
        logic [13:0] h;
        int          tries;
        tries = 0;
        h = handle_of(key / 128 % 8, key % 128, 1);
        while (live[h] && tries < 1024) begin
          key++;
          tries++;
          h = handle_of(key / 128 % 8, key % 128, 1);
        end
        if (live[h]) begin
          fail("one file: every handle of the file is live");
        end
        key++;
        take_descriptor(h, 4);
        accepted++;
        ingress_wait = 0;
        for (int c = 0; c < 4; c++) begin
          copies[c].push_back('{due: t + START + 16 * c, handle: h});
          owed[h]--;
        end
      end else begin
        ingress_wait++;
        ingress_wait_peak = ingress_wait > ingress_wait_peak ? ingress_wait : ingress_wait_peak;
      end

      // copies join their link while it has a place
      for (int l = 0; l < 4; l++) begin
        group.valid[l] = link_queue[l].size() < 2 && copies[l].size() != 0 && copies[l][0].due <= t;
        group.handle[l] = group.valid[l] ? copies[l][0].handle : '0;
        group.surplus[l] = 1'b0;
        if (group.valid[l]) begin
          void'(copies[l].pop_front());
        end
      end
      dec_plan.push_back(group);

      if (dec_credit != '0) begin
        granted += int'(dec_credit);
        grant_gap = 0;
      end else begin
        grant_gap++;
        grant_gap_peak = grant_gap > grant_gap_peak ? grant_gap : grant_gap_peak;
      end
      @(negedge clk);
    end

    sent_total = 0;
    fewest = 1 << 30;
    for (int l = 0; l < 4; l++) begin
      int sent;
      sent = link_sent[l] - sent_before[l];
      sent_total += sent;
      fewest = sent < fewest ? sent : fewest;
    end
    $display("FIGURE bank_one_file_descriptors_per_1000_cycles %0d", accepted * 1000 / CYCLES);
    $display("FIGURE bank_one_file_descriptor_decrements_per_1000_cycles %0d", int'(decrements_total - decrements_before) * 1000 / CYCLES);
    $display("FIGURE bank_one_file_descriptor_slowest_link_per_1000_cycles %0d", fewest * 1000 / CYCLES);
    $display("FIGURE bank_one_file_descriptor_longest_head_wait %0d", head_wait_peak);
    $display("FIGURE bank_one_file_descriptor_longest_decrement_grant_gap %0d", grant_gap_peak);
    $display("FIGURE bank_one_file_descriptor_longest_ingress_wait %0d", ingress_wait_peak);
    if (granted == 0 || grant_gap_peak > WAIT_BOUND) begin
      fail($sformatf("one file: %0d decrement credits granted, longest gap %0d cycles", granted, grant_gap_peak));
    end
    if (head_wait_peak > WAIT_BOUND || fewest == 0) begin
      fail($sformatf("one file: a link waited %0d cycles, slowest link sent %0d", head_wait_peak, fewest));
    end
    if (accepted == 0 || ingress_wait_peak > WAIT_BOUND) begin
      fail($sformatf("one file: %0d descriptors taken, longest ingress wait %0d cycles", accepted, ingress_wait_peak));
    end

    // the copies still owed, then the drain
    for (int t = CYCLES; copies[0].size() != 0 || copies[1].size() != 0 || copies[2].size() != 0 || copies[3].size() != 0; t++) begin
      dec_group_t group;
      for (int l = 0; l < 4; l++) begin
        group.valid[l] = link_queue[l].size() < 2 && copies[l].size() != 0 && copies[l][0].due <= t;
        group.handle[l] = group.valid[l] ? copies[l][0].handle : '0;
        group.surplus[l] = 1'b0;
        if (group.valid[l]) begin
          void'(copies[l].pop_front());
        end
      end
      dec_plan.push_back(group);
      @(negedge clk);
    end
    drain("one file, descriptors one a cycle");
  endtask

  // Handles in turn with the queue managers answering at delays of 0, 16, 32
  // and 48 cycles: in every fourth cycle the lanes hold four handles of one
  // file, from four descriptors.
  task automatic staggered();
    int          count;
    int          start;
    logic [13:0] handles [$];
    int          waits_before;
    int          sent_before;
    longint      window_start;
    count = 200;
    start = 12;
    backlog_peak = 0;
    for (int t = 0; t < 4 * count + start + 48; t++) begin
      dec_group_t group;
      if (t % 4 == 0 && t / 4 < count) begin
        logic [13:0] h;
        int          d;
        d = t / 4;
        h = handle_of(d / 4 % 8, d / 32 + 20, d % 4);
        if (credits == 0 && AT_FLOOR) begin
          fail("staggered: no increment credit");
        end
        take_descriptor(h, 4);
        handles.push_back(h);
      end
      if (t == 100) begin
        waits_before = credit_waits;
        sent_before = decrements_total;
        window_start = edge_count;
      end
      for (int c = 0; c < 4; c++) begin
        int s;
        s = t - start - 16 * c;
        group.valid[c] = s >= 0 && s % 4 == 0 && s / 4 < count;
        group.surplus[c] = 1'b0;
        group.handle[c] = group.valid[c] ? handles[s / 4] : '0;
        if (group.valid[c]) begin
          owed[group.handle[c]]--;
        end
      end
      dec_plan.push_back(group);
      // credit waits are allowed here, the rate is not lost
      if (t == 4 * count) begin
        int rate;
        rate = (decrements_total - sent_before) * 1000 / int'(edge_count - window_start);
        $display("FIGURE bank_staggered_decrements_per_1000_cycles %0d", rate);
        $display("FIGURE bank_staggered_credit_waits %0d", credit_waits - waits_before);
        if (rate < 1000 && AT_FLOOR) begin
          fail($sformatf("staggered: %0d decrements per 1000 cycles", rate));
        end
      end
      @(negedge clk);
    end
    drain("staggered");
    $display("FIGURE bank_staggered_backlog_peak %0d", backlog_peak);
    if (backlog_peak > 3 && AT_FLOOR) begin
      fail($sformatf("staggered: %0d transfers wait on one link, beyond the port's three places", backlog_peak));
    end
  endtask

  // The top entry, D - 1, is taken only while an uncounted increment holds
  // the count one past the depth and every group of the match register takes
  // an entry. From rest the links send distinct handles of file 0, two in
  // cycle 0 at depth 19, and offer four a cycle from then on, while an
  // increment of another handle of file 0 arrives in every cycle from 3 to
  // 14. The file takes one RMW a cycle, so nothing merges and the cache
  // fills. Each decrement meets a counter at one and frees its handle, and
  // the increments' counters are read back before their own decrements.
  task automatic top_entry();
    localparam int FIRST_INC = 3;
    localparam int INCREMENTS = 12;
    localparam int DECREMENTS = 94;
    // The count can pass the depth only in a cycle without a waiting entry,
    // here cycle 3, when it holds the decrement credits, the counted credit and
    // the groups of cycle 0, and a grant of up to four fills the room. Cycle 0
    // therefore sends the depth less DEC_CREDITS, COUNTED_CREDITS and four.
    localparam int FIRST_LINKS = CACHE_DEPTH - DEC_CREDITS - COUNTED_CREDITS - 4 < 2 ? 2
                               : CACHE_DEPTH - DEC_CREDITS - COUNTED_CREDITS - 4 > 4 ? 4
                               : CACHE_DEPTH - DEC_CREDITS - COUNTED_CREDITS - 4;
    localparam bit TARGET = CREDITS - COUNTED_CREDITS >= INCREMENTS && CACHE_DEPTH <= DEC_CREDITS + COUNTED_CREDITS + 8;
    logic [13:0] decremented [$];
    logic [13:0] incremented [$];
    int          offered;
    int          top;
    int          top_edge;
    logic [13:0] primer [4];
    bit          primer_surplus [4];

    // Two groups in one cycle start a burst, in which the bank grants every
    // decrement credit, and the port keeps them after it.
    for (int l = 0; l < 4; l++) begin
      primer[l] = handle_of(l, 120, 1);
      primer_surplus[l] = 1'b0;
    end
    take_descriptor(primer[0], 1);
    take_descriptor(primer[1], 1);
    while (inc_pipe.size() != 0 || occupancy != 0) begin
      @(negedge clk);
    end
    plan_group(primer, 2, primer_surplus);

    // the handles to decrement hold a count of one, and the bank comes to rest
    for (int k = 0; k < DECREMENTS; k++) begin
      logic [13:0] h;
      h = handle_of(k / 64, k % 64, 0);
      take_descriptor(h, 1);
      decremented.push_back(h);
      @(negedge clk);
    end
    while (inc_pipe.size() != 0 || occupancy != 0 || credits != CREDITS || port_credits != DEC_CREDITS) begin
      @(negedge clk);
    end
    wait_edges(12);
    if ($countones(dut.u_cache.entry_valid) != 0 || int'(dut.u_flow.held) != CREDITS || int'(dut.u_flow.owed) != DEC_CREDITS) begin
      fail("top entry: bank not at rest");
    end

    // the port sends in cycle t of the loop and the skid output registers
    // load at edge t + 1, and an increment taken in cycle t reaches inc_valid
    // in cycle t + INC_DELAY
    top = -1;
    top_edge = -1;
    offered = 0;
    for (int t = FIRST_INC - INC_DELAY; offered < DECREMENTS || links_busy() || inc_pipe.size() != 0 || t < 40; t++) begin
      dec_group_t group;
      int         inc_cycle;

      inc_cycle = t + INC_DELAY;
      if (inc_cycle >= FIRST_INC && inc_cycle < FIRST_INC + INCREMENTS) begin
        logic [13:0] h;
        h = handle_of(inc_cycle % 8, 64 + inc_cycle / 8, 0);
        if (credits != 0) begin
          take_descriptor(h, 1 + inc_cycle % 3);
          incremented.push_back(h);
        end else if (TARGET) begin
          fail($sformatf("top entry: no increment credit for cycle %0d", inc_cycle));
        end
      end

      for (int l = 0; l < 4; l++) begin
        group.valid[l] = t >= 0 && (t > 0 || l < FIRST_LINKS) && offered < DECREMENTS && link_queue[l].size() < 2;
        group.handle[l] = group.valid[l] ? decremented[offered] : '0;
        group.surplus[l] = 1'b0;
        if (group.valid[l]) begin
          owed[decremented[offered]]--;
          offered++;
        end
      end
      dec_plan.push_back(group);
      @(negedge clk);

      // an entry first seen here was taken at edge t + 1
      for (int e = 0; e < CACHE_DEPTH; e++) begin
        if (dut.u_cache.entry_valid[e] && e > top) begin
          top = e;
          top_edge = t + 1;
        end
      end
      if ($countones(dut.u_cache.entry_valid) + $countones(dut.u_cache.allocate) > CACHE_DEPTH) begin
        fail($sformatf("top entry: %0d entries in use and %0d groups to place", $countones(dut.u_cache.entry_valid), $countones(dut.u_cache.allocate)));
      end
    end

    // every decremented handle freed once, and every increment on its counter
    for (int t = 0; (occupancy != 0 || live_count != incremented.size()) && t < 1000; t++) begin
      @(negedge clk);
    end
    if (live_count != incremented.size()) begin
      fail($sformatf("top entry: %0d handles live, expected the %0d incremented", live_count, incremented.size()));
    end
    wait_edges(4);
    foreach (incremented[k]) begin
      logic [13:0] h;
      logic [7:0]  counter;
      h = incremented[k];
      counter = dut.g_sram[0].u_rmw.u_counters.u_regfile.memory[h[10:4]][8 * h[13:11] +: 8];
      if (!live[h] || int'(counter) != owed[h]) begin
        fail($sformatf("top entry: counter of %0d holds %0d, expected %0d", h, counter, owed[h]));
      end
      while (owed[h] > 0) begin
        plan_one(h, 1'b0);
      end
    end
    drain("top entry");

    $display("FIGURE bank_top_entry %0d", top);
    $display("FIGURE bank_top_entry_edge %0d", top_edge);
    if (TARGET && top != CACHE_DEPTH - 1) begin
      fail($sformatf("top entry: highest entry %0d, expected %0d", top, CACHE_DEPTH - 1));
    end
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    edge_count = 0;
    credits = 0;
    errors = 0;
    live_count = 0;
    frees_total = 0;
    decrements_total = 0;
    credit_waits = 0;
    port_credits = 0;
    count_peak = 0;
    count_past_depth = 0;

    // reset, then the sweep
    repeat (4) @(negedge clk);
    reset_n <= 1'b1;
    @(negedge clk);
    for (int t = 0; t < 140 && !sweep_done; t++) begin
      if (credits != 0) begin
        fail("credit granted during the sweep");
      end
      @(negedge clk);
    end
    if (!sweep_done) begin
      fail("sweep did not end");
    end
    wait_edges(CACHE_DEPTH);

    latency_runs();
    past_zero();
    back_to_back();
    one_handle_stream();
    spaced_decrements();
    issue_between();
    one_handle_many();
    top_entry();
    for (int lane = 0; lane < 8; lane += 3) begin
      for (int word = 0; word < 128; word += 63) begin
        for (int sram = 0; sram < 4; sram++) begin
          pool.push_back(handle_of(lane, word, sram));
        end
      end
    end
    random_traffic(3000);
    overflow();
    burst(1'b0);
    // in one file the entries issue one a cycle, so the cache fills fastest
    burst(1'b1);
    sustained();
    staggered();
    four_links_one_file();
    one_file_descriptors();
    random_order(1'b0);
    random_order(1'b1);

    $display("FIGURE bank_decrements %0d", decrements_total);
    $display("FIGURE bank_frees %0d", frees_total);
    $display("FIGURE bank_credit_waits %0d", credit_waits);
    $display("FIGURE bank_cycles %0d", edge_count);
    $display("FIGURE bank_count_peak %0d", count_peak);
    $display("FIGURE bank_count_past_depth_cycles %0d", count_past_depth);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
