module erc_top_smoke_tb #(
  parameter int CACHE_DEPTH = 19
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        desc_valid = 1'b0;
  logic [47:0] desc_data = '0;
  logic        desc_ready;

  logic [3:0]        free_valid;
  logic [3:0][13:0]  free_handle;
  logic [3:0]        copy_valid;
  logic [3:0][61:0]  copy_data;
  logic [3:0]        copy_credit = '0;
  logic [3:0]        txd_valid = '0;
  logic [3:0][13:0]  txd_handle = '0;
  logic [3:0]        txd_ready;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [19:0] scan_out;

  int cycle = 0;
  int errors = 0;
  bit judging = 1'b0;

  erc_top #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .free0_valid    (free_valid[0]),
    .free0_handle   (free_handle[0]),
    .free1_valid    (free_valid[1]),
    .free1_handle   (free_handle[1]),
    .free2_valid    (free_valid[2]),
    .free2_handle   (free_handle[2]),
    .free3_valid    (free_valid[3]),
    .free3_handle   (free_handle[3]),
    .copy0_valid    (copy_valid[0]),
    .copy0_data     (copy_data[0]),
    .copy0_credit   (copy_credit[0]),
    .copy1_valid    (copy_valid[1]),
    .copy1_data     (copy_data[1]),
    .copy1_credit   (copy_credit[1]),
    .copy2_valid    (copy_valid[2]),
    .copy2_data     (copy_data[2]),
    .copy2_credit   (copy_credit[2]),
    .copy3_valid    (copy_valid[3]),
    .copy3_data     (copy_data[3]),
    .copy3_credit   (copy_credit[3]),
    .txd0_valid     (txd_valid[0]),
    .txd0_handle    (txd_handle[0]),
    .txd0_ready     (txd_ready[0]),
    .txd1_valid     (txd_valid[1]),
    .txd1_handle    (txd_handle[1]),
    .txd1_ready     (txd_ready[1]),
    .txd2_valid     (txd_valid[2]),
    .txd2_handle    (txd_handle[2]),
    .txd2_ready     (txd_ready[2]),
    .txd3_valid     (txd_valid[3]),
    .txd3_handle    (txd_handle[3]),
    .txd3_ready     (txd_ready[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'b0),
    .scan_out       (scan_out)
  );

  // clocks
  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // table contents the bench writes, one 64-bit word per address
  logic [63:0] head_word [4][int];
  logic [63:0] node_word [4][int];

  function automatic logic [31:0] entry(input logic [63:0] word, input int index);
    return index[0] ? word[63:32] : word[31:0];
  endfunction

  // ring host
  logic [15:0] answer [5];
  int answer_flits = 0;
  bit answer_seen = 1'b0;
  int ring_cycle = 0;
  int answer_start = 0;
  int ring_wait_max = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge ring_clk) begin
    if (judging && ring_out_valid) begin
      if (answer_flits == 0) begin
        answer_start = ring_cycle;
      end
      answer[answer_flits] = ring_out_data;
      answer_flits++;
      if (answer_flits == 5) begin
        answer_seen = 1'b1;
        answer_flits = 0;
      end
    end else begin
      answer_flits = 0;
    end
  end

  task automatic ring_access(input int node, input bit write, input int space, input int address,
                             input logic [63:0] data, output logic [15:0] header, output logic [63:0] word);
    logic [15:0] flits [5];
    int waited;
    int last_flit_at;
    flits[0] = {1'b0, 3'(node), write, 2'(space), 9'(address)};
    for (int f = 1; f < 5; f++) begin
      flits[f] = write ? data[16*(f-1) +: 16] : 16'h0;
    end
    answer_seen = 1'b0;
    for (int f = 0; f < 5; f++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = flits[f];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    last_flit_at = ring_cycle;
    waited = 0;
    while (!answer_seen && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!answer_seen) begin
      $error("ring access to node %0d address %0d got no answer", node, address);
      errors++;
    end else if (answer_start - last_flit_at > ring_wait_max) begin
      ring_wait_max = answer_start - last_flit_at;
    end
    header = answer[0];
    word = {answer[4], answer[3], answer[2], answer[1]};
    if (header != (flits[0] | 16'h8000)) begin
      $error("ring answer header %h for request %h", header, flits[0]);
      errors++;
    end
  endtask

  task automatic table_write(input int slice, input int space, input int address, input logic [63:0] data);
    logic [15:0] header;
    logic [63:0] word;
    ring_access(slice, 1'b1, space, address, data, header, word);
    if (word != data) begin
      $error("slice %0d space %0d word %0d write answered %h", slice, space, address, word);
      errors++;
    end
    if (space == 0) begin
      head_word[slice][address] = data;
    end else begin
      node_word[slice][address] = data;
    end
  endtask

  task automatic register_read(input int address, input logic [15:0] expected);
    logic [15:0] header;
    logic [63:0] word;
    ring_access(4, 1'b0, 2, address, 64'h0, header, word);
    if (word != {48'h0, expected}) begin
      $error("register %0d read %h, expected %h", address, word, expected);
      errors++;
    end
  endtask

  // descriptors and the copies they must make
  typedef struct packed {
    logic        last;
    logic [9:0]  group;
    logic [15:0] tag;
    logic [2:0]  class_;
    logic [13:0] length;
    logic [13:0] handle;
    logic [3:0]  port;
  } copy_t;

  copy_t     expected_copy [4][$];
  logic [47:0] desc_queue [$];
  int        copies_left [int];
  int        accepted_at [int];
  int        copy_latency_max = 0;
  int        copy_latency_min = 1000;
  int        copies_seen = 0;
  bit        first_copy_seen [int];
  bit        measure = 1'b0;

  function automatic logic [47:0] descriptor(input bit mcast, input int handle, input int group, input int dport);
    return {mcast, 3'(handle % 8), 14'(64 + handle), 6'(dport), 10'(group), 14'(handle)};
  endfunction

  function automatic void expect_copies(input logic [47:0] d);
    int handle;
    int total;
    handle = d[13:0];
    total = 0;
    for (int k = 0; k < 4; k++) begin
      if (d[47]) begin
        logic [31:0] head;
        int node;
        head = entry(head_word[k][d[23:14] >> 1], d[23:14]);
        node = head[14:5];
        for (int n = 0; n < head[4:0]; n++) begin
          logic [31:0] item;
          copy_t c;
          item = entry(node_word[k][node >> 1], node);
          c.port = item[3:0];
          c.tag = item[19:4];
          c.last = n == head[4:0] - 1;
          c.group = d[23:14];
          c.class_ = d[46:44];
          c.length = d[43:30];
          c.handle = d[13:0];
          expected_copy[k].push_back(c);
          node = item[29:20];
          total++;
        end
      end else if (d[29:28] == 2'(k)) begin
        copy_t c;
        c.port = d[27:24];
        c.tag = '0;
        c.last = 1'b1;
        c.group = d[23:14];
        c.class_ = d[46:44];
        c.length = d[43:30];
        c.handle = d[13:0];
        expected_copy[k].push_back(c);
        total++;
      end
    end
    copies_left[handle] = total;
  endfunction

  // buffer manager; ready is stable from one falling edge to the next
  always @(negedge clk) begin
    desc_valid = desc_queue.size() > 0;
    desc_data = desc_valid ? desc_queue[0] : '0;
    if (desc_valid && desc_ready) begin
      accepted_at[int'(desc_data[13:0])] = cycle + 1;
      void'(desc_queue.pop_front());
    end
  end

  // queue managers: a credit and a transmit-done in the cycle after each copy
  int txd_queue [4][$];
  int credits_owed [4] = '{0, 0, 0, 0};
  bit credit_paused [4] = '{0, 0, 0, 0};
  int last_txd_at [int];
  int txds_left [int];
  int free_latency_max = 0;
  int frees_seen = 0;
  bit freed [int];
  int freed_at [int];

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      copy_credit[k] = credits_owed[k] > 0 && !credit_paused[k];
      if (copy_credit[k]) begin
        credits_owed[k]--;
      end
      txd_valid[k] = txd_queue[k].size() > 0;
      txd_handle[k] = txd_valid[k] ? 14'(txd_queue[k][0]) : '0;
      if (txd_valid[k] && txd_ready[k]) begin
        int h;
        h = txd_queue[k].pop_front();
        txds_left[h] = txds_left[h] - 1;
        if (txds_left[h] == 0) begin
          last_txd_at[h] = cycle + 1;
        end
      end
      if (judging && copy_valid[k]) begin
        copy_t c;
        copy_t e;
        int h;
        c = copy_data[k];
        h = c.handle;
        copies_seen++;
        if (expected_copy[k].size() == 0) begin
          $error("link %0d: unexpected copy %h", k, c);
          errors++;
        end else begin
          e = expected_copy[k].pop_front();
          if (c != e) begin
            $error("link %0d: copy %h, expected %h", k, c, e);
            errors++;
          end
        end
        if (measure && !first_copy_seen.exists(4 * h + k)) begin
          int latency;
          first_copy_seen[4 * h + k] = 1'b1;
          latency = cycle - accepted_at[h];
          if (latency > copy_latency_max) copy_latency_max = latency;
          if (latency < copy_latency_min) copy_latency_min = latency;
        end
        copies_left[h] = copies_left[h] - 1;
        credits_owed[k]++;
        txd_queue[k].push_back(h);
        if (!txds_left.exists(h)) begin
          txds_left[h] = 0;
        end
        txds_left[h] = txds_left[h] + 1;
      end
    end
  end

  // free list
  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (judging && free_valid[b]) begin
        int h;
        h = free_handle[b];
        frees_seen++;
        if (h % 4 != b) begin
          $error("handle %0d freed on link %0d", h, b);
          errors++;
        end
        if (freed.exists(h)) begin
          $error("handle %0d freed twice", h);
          errors++;
        end
        if (copies_left.exists(h) && copies_left[h] != 0) begin
          $error("handle %0d freed with %0d copies not yet seen", h, copies_left[h]);
          errors++;
        end
        if (txds_left.exists(h) && txds_left[h] != 0) begin
          $error("handle %0d freed with %0d transmit-dones outstanding", h, txds_left[h]);
          errors++;
        end
        freed[h] = 1'b1;
        freed_at[h] = cycle;
        if (measure && last_txd_at.exists(h) && cycle - last_txd_at[h] > free_latency_max) begin
          free_latency_max = cycle - last_txd_at[h];
        end
      end
    end
  end

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      if (desc_queue.size() == 0 && expected_copy[0].size() == 0 && expected_copy[1].size() == 0
          && expected_copy[2].size() == 0 && expected_copy[3].size() == 0 && txd_queue[0].size() == 0
          && txd_queue[1].size() == 0 && txd_queue[2].size() == 0 && txd_queue[3].size() == 0) begin
        repeat (20) @(negedge clk);
        return;
      end
    end
    $error("traffic did not drain in %0d cycles", limit);
    errors++;
  endtask

  // One case of a handle sent again: descriptors of the handle at given edges
  // (group 7 makes one copy on every link, group 8 none), transmit-dones of it
  // at given edges on the links of a mask, and the edges of its frees expected.
  // The case drives the links itself.
  task automatic reused_handle_case(input int handle, input int desc_at [int], input logic [3:0] txd_at [int],
                                    input int want [$], input string name, output bit ok);
    int start;
    int last;
    int got [$];
    int copies;
    int copies_want;

    copies = 0;
    copies_want = 0;
    foreach (desc_at[e]) begin
      copies_want += (desc_at[e] == 7) ? 4 : 0;
    end
    last = want[want.size() - 1] + 30;
    ok = 1'b1;

    // one pass a cycle, after the edge, so the bench's drivers take the
    // requests at the falling edge and transfer them at the next edge
    @(posedge clk);
    #0.25;
    start = cycle;
    for (int e = start; e < start + last; e++) begin
      for (int k = 0; k < 4; k++) begin
        if (copy_valid[k]) begin
          copy_t c;
          c = copy_data[k];
          if (c.handle != 14'(handle)) begin
            $error("%s: copy of handle %0d on link %0d", name, c.handle, k);
            ok = 1'b0;
          end
          copies++;
          credits_owed[k]++;
        end
        if (free_valid[k]) begin
          if (free_handle[k] != 14'(handle)) begin
            $error("%s: handle %0d freed", name, free_handle[k]);
            ok = 1'b0;
          end
          got.push_back(e - start);
        end
      end

      if (desc_at.exists(e + 1 - start)) begin
        desc_queue.push_back(descriptor(1'b1, handle, desc_at[e + 1 - start], 0));
      end
      if (txd_at.exists(e + 1 - start)) begin
        for (int k = 0; k < 4; k++) begin
          if (txd_at[e + 1 - start][k]) begin
            txd_queue[k].push_back(handle);
          end
        end
      end

      @(posedge clk);
      #0.25;
      if (desc_at.exists(e + 1 - start) && (desc_queue.size() != 0 || accepted_at[handle] != e + 1)) begin
        $error("%s: descriptor not accepted at edge %0d", name, e + 1 - start);
        ok = 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        if (txd_queue[k].size() != 0) begin
          $error("%s: transmit-done on link %0d not taken at edge %0d", name, k, e + 1 - start);
          ok = 1'b0;
        end
      end
    end

    if (copies != copies_want) begin
      $error("%s: %0d copies, expected %0d", name, copies, copies_want);
      ok = 1'b0;
    end
    if (got != want) begin
      string text;
      text = "";
      foreach (got[n]) begin
        text = $sformatf("%s %0d", text, got[n]);
      end
      text = {text, ", expected"};
      foreach (want[n]) begin
        text = $sformatf("%s %0d", text, want[n]);
      end
      $error("%s: frees at edges%s", name, text);
      ok = 1'b0;
    end
  endtask

  // A descriptor of a handle whose copies are still out. Descriptor A of the
  // handle at edge 2 makes four copies, three of whose transmit-dones come
  // back at edges 34 to 36. Descriptor B of the handle follows at edge t = 62,
  // and A's last transmit-done (or all four) transfers at t + offset. B counts
  // from t, so a transmit-done at t or later leaves one free, nine cycles after
  // B's last transmit-done (at t + 35 to t + 38), or 15 cycles after B when B
  // makes no copy. One before t frees A nine cycles after it, then B on its
  // own. Last, a descriptor without copies at t and one with copies k edges
  // later, which takes over its free for k up to 6. The bench's monitors are
  // off meanwhile, since they take every handle to be freed once.
  task automatic reused_handle_frees();
    localparam int T = 62;
    int trials;
    int passed;
    int handle;
    bit ok;

    trials = 0;
    passed = 0;
    handle = 7000;
    wait_quiet(1000);
    judging = 1'b0;
    for (int b_copies = 1; b_copies >= 0; b_copies--) begin
      for (int all_four = 0; all_four <= 1; all_four++) begin
        for (int offset = -3; offset <= 6; offset++) begin
          int          desc_at [int];
          logic [3:0]  txd_at [int];
          int          want [$];

          desc_at.delete();
          txd_at.delete();
          want.delete();
          desc_at[2] = 7;
          desc_at[T] = b_copies ? 7 : 8;
          if (all_four) begin
            txd_at[T + offset] = 4'b1111;
          end else begin
            txd_at[T - 28] = 4'b0001;
            txd_at[T - 27] = 4'b0010;
            txd_at[T - 26] = 4'b0100;
            txd_at[T + offset] = 4'b1000;
          end
          if (b_copies) begin
            for (int k = 0; k < 4; k++) begin
              txd_at[T + 35 + k] = 4'(1 << k);
            end
          end
          if (offset < 0) begin
            want.push_back(T + offset + 9);
          end
          want.push_back(b_copies ? T + 38 + 9 : T + 15);
          reused_handle_case(handle, desc_at, txd_at, want,
                             $sformatf("handle %0d, B %0s copies, %0s at t%0s%0d", handle,
                                       b_copies ? "with" : "without", all_four ? "all four transmit-dones" : "last transmit-done",
                                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset), ok);
          trials++;
          passed += ok;
          handle += 5;
        end
      end
    end
    for (int later = 1; later <= 8; later++) begin
      int          desc_at [int];
      logic [3:0]  txd_at [int];
      int          want [$];

      desc_at.delete();
      txd_at.delete();
      want.delete();
      desc_at[T] = 8;
      desc_at[T + later] = 7;
      for (int k = 0; k < 4; k++) begin
        txd_at[T + later + 35 + k] = 4'(1 << k);
      end
      if (later > 6) begin
        want.push_back(T + 15);
      end
      want.push_back(T + later + 38 + 9);
      reused_handle_case(handle, desc_at, txd_at, want,
                         $sformatf("handle %0d, no copies at t, four copies at t+%0d", handle, later), ok);
      trials++;
      passed += ok;
      handle += 5;
    end
    judging = 1'b1;
    $display("reused handle: %0d of %0d cases freed as specified", passed, trials);
    errors += trials - passed;
  endtask

  // packets around the end of a ring reset, at ring edges 1 to 5 after ring_rst_n rises
  // a rise 0.2 ns after an edge stands for one just before it that the synchronizer takes an edge late,
  // and edges count from that edge
  task automatic ring_reset_early_packets();
    real         rise_before [5] = '{0.2, 2.0, 5.0, 8.0, -0.2};
    int          check_slice [4] = '{0, 1, 2, 3};
    int          check_address [4] = '{0, 5, 5, 7};
    logic [15:0] write_flit;
    logic [15:0] flits [5];
    logic [15:0] seen [$];
    logic [63:0] seen_word;
    logic [15:0] header;
    logic [63:0] word;
    int          first_out;
    int          errors_before;
    int          cases_failed;
    int          cases_taken;
    string       name;
    string       kind_name;

    // head words at risk; slice 2 word 5 holds flits that read as a write of slice 3 word 7
    write_flit = {1'b0, 3'd3, 1'b1, 2'd0, 9'd7};
    table_write(0, 0, 0, 64'h0123_4567_89ab_cdef);
    table_write(1, 0, 5, 64'h1111_2222_3333_4444);
    table_write(2, 0, 5, {4{write_flit}});
    table_write(3, 0, 7, 64'h7777_6666_5555_4444);
    cases_failed = 0;
    cases_taken = 0;

    for (int phase = 0; phase < 5; phase++) begin
      for (int first = 1; first <= 5; first++) begin
        for (int kind = 0; kind < 2; kind++) begin
          errors_before = errors;
          kind_name = kind ? "write" : "read";
          if (rise_before[phase] > 0.0) begin
            name = $sformatf("rise %.1f ns before edge 1", rise_before[phase]);
          end else begin
            name = $sformatf("rise %.1f ns after edge 1", -rise_before[phase]);
          end
          name = $sformatf("%s, first flit at edge %0d, early %s", name, first, kind_name);

          // a read of slice 2 head word 5, or a write of the value it holds
          flits[0] = {1'b0, 3'd2, 1'(kind), 2'd0, 9'd5};
          for (int f = 1; f < 5; f++) begin
            flits[f] = kind ? write_flit : 16'h0;
          end

          // a reset of the shortest length, the packet and whatever leaves the ring, edge 1 fifty ns on
          seen.delete();
          first_out = 0;
          @(posedge ring_clk);
          fork
            begin
              #(10.0 - rise_before[phase]);
              ring_rst_n = 1'b0;
              #40.0;
              ring_rst_n = 1'b1;
            end
            begin
              #(40.0 + 10.0 * first - 5.0);
              for (int f = 0; f < 5; f++) begin
                ring_in_valid = 1'b1;
                ring_in_data = flits[f];
                #10.0;
              end
              ring_in_valid = 1'b0;
              ring_in_data = '0;
            end
            begin
              #45.0;
              for (int e = 1; e <= first + 84; e++) begin
                #10.0;
                if (ring_out_valid === 1'b1) begin
                  if (seen.size() == 0) begin
                    first_out = e;
                  end
                  seen.push_back(ring_out_data);
                end else if (ring_out_valid !== 1'b0) begin
                  $error("%s: ring_out_valid unknown", name);
                  errors++;
                end
              end
            end
          join

          // lost whole, or taken whole and answered in time
          seen_word = (seen.size() == 5) ? {seen[4], seen[3], seen[2], seen[1]} : '0;
          if (seen.size() == 0) begin
            if (first == 5) begin
              $error("%s: the packet was lost", name);
              errors++;
            end
          end else if (seen.size() != 5 || seen[0] != (flits[0] | 16'h8000) || seen_word != head_word[2][5]) begin
            $error("%s: %0d flits left the ring, beginning %h", name, seen.size(), seen[0]);
            errors++;
          end else begin
            cases_taken++;
            if (first_out - first - 4 > 60) begin
              $error("%s: answered %0d ring cycles after its last flit", name, first_out - first - 4);
              errors++;
            end
          end

          // the next request, then the words at risk
          ring_access(1, 1'b0, 0, 5, 64'h0, header, word);
          if (word != head_word[1][5]) begin
            $error("%s: the next read returned %h", name, word);
            errors++;
          end
          for (int c = 0; c < 4; c++) begin
            ring_access(check_slice[c], 1'b0, 0, check_address[c], 64'h0, header, word);
            if (word != head_word[check_slice[c]][check_address[c]]) begin
              $error("%s: slice %0d head word %0d changed to %h", name, check_slice[c], check_address[c], word);
              errors++;
              table_write(check_slice[c], 0, check_address[c], head_word[check_slice[c]][check_address[c]]);
            end
          end
          if (errors != errors_before) begin
            cases_failed++;
          end
        end
      end
    end

    // every word the bench wrote
    for (int k = 0; k < 4; k++) begin
      foreach (head_word[k][address]) begin
        ring_access(k, 1'b0, 0, address, 64'h0, header, word);
        if (word != head_word[k][address]) begin
          $error("slice %0d head word %0d read back %h", k, address, word);
          errors++;
        end
      end
      foreach (node_word[k][address]) begin
        ring_access(k, 1'b0, 1, address, 64'h0, header, word);
        if (word != node_word[k][address]) begin
          $error("slice %0d node word %0d read back %h", k, address, word);
          errors++;
        end
      end
    end
    $display("ring reset early packets: %0d of 50 cases failed, %0d packets taken whole", cases_failed, cases_taken);
  endtask

  // Sustained rates with queue managers that answer late. One multicast
  // descriptor a cycle with one copy on every link, and queue managers that
  // return each credit 1 to credit_delay_max cycles after its copy and offer
  // its transmit-done txd_delay cycles after it. A delay of one is the cycle
  // after the copy, as the queue managers above answer. Those still take
  // every copy first, and this task moves its credit and transmit-done to a
  // queue of its own until they are due. Handles come in random bank order,
  // each sent again 2,048 descriptors later once it has been freed, or from
  // bank 0 alone, a random one of its upper 2,048 handles that is not under
  // way.
  // ends the answering process of answered_rates
  bit answered_done = 1'b0;

  task automatic answered_rates(input string name, input bit one_bank, input int txd_delay [4],
                                input int credit_delay_max [4], input int warmup, input int window,
                                input int least_descriptors, input int least_decrements);
    int          credit_at [4][$];
    int          txd_at [4][$];
    int          txd_held [4][$];
    int          last_credit_at [4];
    int          ready_low [4];
    int          desc_ready_low;
    bit          counting;
    int          issued;
    int          start;
    int          decrements;
    int          descriptors;
    int          copies;
    int          handle;
    int          bank;

    last_credit_at = '{0, 0, 0, 0};
    ready_low = '{0, 0, 0, 0};
    desc_ready_low = 0;
    counting = 1'b0;
    decrements = 0;
    descriptors = 0;
    copies = 0;

    answered_done = 1'b0;
    fork
      while (!answered_done) begin
        @(negedge clk);
        #0.1;
        if (counting) begin
          descriptors += int'(desc_valid && desc_ready);
          desc_ready_low += int'(!desc_ready);
        end
        for (int k = 0; k < 4; k++) begin
          if (copy_valid[k]) begin
            int due;
            txd_held[k].push_back(txd_queue[k].pop_back());
            txd_at[k].push_back(cycle + txd_delay[k] - 1);
            credits_owed[k]--;
            due = cycle + $urandom_range(credit_delay_max[k] - 1, 0);
            if (due < last_credit_at[k]) begin
              due = last_credit_at[k];
            end
            credit_at[k].push_back(due);
            last_credit_at[k] = due;
          end
          while (credit_at[k].size() != 0 && credit_at[k][0] <= cycle) begin
            void'(credit_at[k].pop_front());
            credits_owed[k]++;
          end
          while (txd_at[k].size() != 0 && txd_at[k][0] <= cycle) begin
            void'(txd_at[k].pop_front());
            txd_queue[k].push_back(txd_held[k].pop_front());
          end
          if (counting) begin
            decrements += int'(txd_valid[k] && txd_ready[k]);
            copies += int'(copy_valid[k]);
            ready_low[k] += int'(!txd_ready[k]);
          end
        end
      end
    join_none

    // descriptors ahead of the port, each handle reissued only once freed
    issued = 0;
    start = cycle;
    while (cycle < start + warmup + window) begin
      while (desc_queue.size() < 4) begin
        if (one_bank) begin
          do begin
            handle = 8192 + 4 * $urandom_range(2047);
          end while (copies_left.exists(handle) && !freed.exists(handle));
        end else begin
          bank = $urandom_range(3);
          handle = 8192 + 4 * (issued % 2048) + bank;
        end
        if (copies_left.exists(handle)) begin
          if (!freed.exists(handle)) begin
            $error("handle %0d not freed 2048 descriptors later", handle);
            errors++;
          end
          freed.delete(handle);
          txds_left.delete(handle);
        end
        desc_queue.push_back(descriptor(1'b1, handle, 7, 0));
        expect_copies(desc_queue[$]);
        issued++;
      end
      @(negedge clk);
      counting = cycle >= start + warmup && cycle < start + warmup + window;
    end
    counting = 1'b0;

    // the held credits and transmit-dones first, since the queues look quiet while they wait
    while (credit_at[0].size() + credit_at[1].size() + credit_at[2].size() + credit_at[3].size()
           + txd_at[0].size() + txd_at[1].size() + txd_at[2].size() + txd_at[3].size() != 0) begin
      @(negedge clk);
    end
    answered_done = 1'b1;
    @(negedge clk);
    wait_quiet(window);

    $display("%s: %0d descriptors, %0d copies, %0d decrements in %0d cycles", name, descriptors, copies,
             decrements, window);
    $display("%s: desc_ready low %0d cycles, txd_ready low %0d %0d %0d %0d cycles", name, desc_ready_low,
             ready_low[0], ready_low[1], ready_low[2], ready_low[3]);
    $display("%s: %0.1f descriptors and %0.1f decrements per 1000 cycles", name, 1000.0 * descriptors / window,
             1000.0 * decrements / window);
    if (descriptors * 1000 < least_descriptors * window) begin
      $error("%s: %0d descriptors in %0d cycles, below %0d per 1,000", name, descriptors, window, least_descriptors);
      errors++;
    end
    if (decrements * 1000 < least_decrements * window) begin
      $error("%s: %0d decrements in %0d cycles, below %0d per 1,000", name, decrements, window, least_decrements);
      errors++;
    end
  endtask

  // watchdog
  initial begin
    #400us;
    $error("watchdog");
    $finish;
  end

  initial begin
    int ready_at;
    int burst_start;
    bit slot_write_done;
    int handle;
    logic [15:0] header;
    logic [63:0] word;

    // both resets, then wait for the sweep; outputs mean nothing until the resets have acted
    repeat (10) @(negedge clk);
    judging = 1'b1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ready_at = cycle;
    while (!desc_ready && cycle < ready_at + 200) begin
      @(negedge clk);
    end
    $display("desc_ready rose %0d cycles after rst_n", cycle - ready_at);
    if (!desc_ready || cycle - ready_at > 140) begin
      $error("desc_ready late");
      errors++;
    end

    // head entries of groups 6 and 7 share word 3; group 6 differs per slice
    for (int k = 0; k < 4; k++) begin
      logic [31:0] group6;
      logic [31:0] group7;
      group6 = {17'h0, 10'(10 + 10 * k), 5'(k == 2 ? 0 : (k == 3 ? 2 : k + 1))};
      group7 = {17'h0, 10'(40), 5'd1};
      table_write(k, 0, 3, {group7, group6});
      table_write(k, 0, 4, 64'h0);
      for (int w = 5; w <= 25; w += 5) begin
        logic [31:0] even;
        logic [31:0] odd;
        even = {2'b0, 10'(2 * w + 1), 16'(16'h1000 * k + 2 * w), 4'(2 * w + k)};
        odd = {2'b0, 10'(2 * w + 2), 16'(16'h1000 * k + 2 * w + 1), 4'(2 * w + 1 + k)};
        table_write(k, 1, w, {odd, even});
      end
    end
    ring_access(1, 1'b0, 1, 10, 64'h0, header, word);
    if (word != node_word[1][10]) begin
      $error("node word read back %h, expected %h", word, node_word[1][10]);
      errors++;
    end

    // one descriptor alone for the latencies
    measure = 1'b1;
    desc_queue.push_back(descriptor(1'b1, 257, 6, 0));
    expect_copies(desc_queue[$]);
    wait_quiet(200);
    desc_queue.push_back(descriptor(1'b0, 514, 7, 6'h25));
    expect_copies(desc_queue[$]);
    wait_quiet(200);
    measure = 1'b0;
    desc_queue.push_back(descriptor(1'b1, 771, 8, 0));
    expect_copies(desc_queue[$]);
    wait_quiet(200);
    $display("zero-copy descriptor to free %0d cycles", freed_at[771] - accepted_at[771]);
    if (freed_at[771] - accepted_at[771] != 15) begin
      $error("a descriptor without copies was not freed 15 cycles after acceptance");
      errors++;
    end
    $display("desc_to_copy_cycles min %0d max %0d", copy_latency_min, copy_latency_max);
    $display("txd_to_free_cycles max %0d", free_latency_max);
    if (copy_latency_min != 9 || copy_latency_max != 9) begin
      $error("descriptor to copy latency not 9");
      errors++;
    end
    if (free_latency_max != 9) begin
      $error("transmit-done to free latency %0d, not 9", free_latency_max);
      errors++;
    end

    // back-to-back descriptors
    for (int n = 0; n < 60; n++) begin
      handle = 1000 + n;
      desc_queue.push_back(descriptor(n % 5 != 4, handle, 6 + n % 2, 6'(n)));
      expect_copies(desc_queue[$]);
    end
    wait_quiet(3000);
    for (int n = 0; n < 60; n++) begin
      if (!freed.exists(1000 + n)) begin
        $error("handle %0d never freed", 1000 + n);
        errors++;
      end
    end

    // one descriptor a cycle, one copy on every link, and a table write that takes one slot
    for (int n = 0; n < 200; n++) begin
      desc_queue.push_back(descriptor(1'b1, 2000 + n, 7, 0));
      expect_copies(desc_queue[$]);
    end
    burst_start = cycle;
    slot_write_done = 1'b0;
    fork
      begin
        table_write(2, 1, 25, node_word[2][25]);
        slot_write_done = 1'b1;
      end
    join_none
    while (desc_queue.size() > 0 && cycle < burst_start + 1000) begin
      @(negedge clk);
    end
    $display("200 descriptors accepted in %0d cycles", cycle - burst_start);
    if (cycle - burst_start > 201) begin
      $error("sustained rate below one descriptor a cycle");
      errors++;
    end
    wait_quiet(1000);
    while (!slot_write_done) begin
      @(negedge clk);
    end

    // the decrement rate in random bank order with staggered answers
    answered_rates("random banks, staggered answers", 1'b0, '{20, 36, 52, 68}, '{5, 5, 7, 7}, 3000, 20000, 996, 3996);

    // one bank's handles alone, every transmit-done 20 cycles after its copy
    answered_rates("one bank", 1'b1, '{20, 20, 20, 20}, '{1, 1, 1, 1}, 3000, 20000, 999, 3996);

    // every handle in bank 0, paced by its increment credits
    for (int n = 0; n < 40; n++) begin
      desc_queue.push_back(descriptor(1'b1, 4 * (800 + n), 7, 0));
      expect_copies(desc_queue[$]);
    end
    burst_start = cycle;
    while (desc_queue.size() > 0 && cycle < burst_start + 1000) begin
      @(negedge clk);
    end
    $display("40 descriptors to one bank accepted in %0d cycles", cycle - burst_start);
    wait_quiet(1000);

    // link 3 stops returning credits, so slice 3's walk queue fills and holds the descriptors back
    credit_paused[3] = 1'b1;
    for (int n = 0; n < 60; n++) begin
      desc_queue.push_back(descriptor(1'b1, 5000 + n, 7, 0));
      expect_copies(desc_queue[$]);
    end
    repeat (150) @(negedge clk);
    $display("%0d descriptors accepted with link 3 stopped", 60 - desc_queue.size());
    if (60 - desc_queue.size() < 27 || 60 - desc_queue.size() > 28) begin
      $error("12 copy credits and 15 walk credits should take 27 or 28 descriptors");
      errors++;
    end
    credit_paused[3] = 1'b0;
    wait_quiet(1000);

    reused_handle_frees();

    // a request for a node that does not exist leaves the ring without an answer
    answer_seen = 1'b0;
    for (int f = 0; f < 5; f++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = (f == 0) ? {1'b0, 3'd5, 1'b0, 2'd2, 9'd0} : 16'h0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (100) @(negedge ring_clk);
    if (answer_seen || answer_flits != 0) begin
      $error("a request for node 5 came out of the ring");
      errors++;
    end

    // nothing arrived before its increment, and one transmit-done too many counts as an underflow
    for (int b = 0; b < 4; b++) begin
      register_read(b, 16'd0);
    end
    txd_queue[3].push_back(257);
    txds_left[257] = 1;
    wait_quiet(100);
    register_read(1, 16'd1);
    ring_access(4, 1'b1, 2, 1, 64'h0, header, word);
    register_read(1, 16'd0);

    // a core reset before the core takes a register write aborts it, with zero data
    answer_seen = 1'b0;
    for (int f = 0; f < 5; f++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = (f == 0) ? {1'b0, 3'd4, 1'b1, 2'd2, 9'd8} : 16'h5a5a;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    rst_n = 1'b0;
    if (!desc_ready || txd_ready != 4'hf) begin
      $error("ready low before the core reset");
      errors++;
    end
    repeat (5) @(negedge clk);
    if (desc_ready || txd_ready != 4'h0) begin
      $error("ready still high at the fifth edge of the core reset");
      errors++;
    end
    repeat (100) @(negedge ring_clk);
    if (!answer_seen || answer[0] != {1'b1, 3'd4, 1'b1, 2'd3, 9'd8} || {answer[4], answer[3], answer[2], answer[1]} != 64'h0) begin
      $error("register write during a core reset not answered as aborted: %h", answer[0]);
      errors++;
    end
    rst_n = 1'b1;
    ready_at = cycle;
    while (!desc_ready && cycle < ready_at + 200) begin
      @(negedge clk);
    end
    if (!desc_ready || cycle - ready_at > 140) begin
      $error("desc_ready late after the second core reset");
      errors++;
    end
    register_read(1, 16'd0);

    // a ring reset leaves the core running
    desc_queue.push_back(descriptor(1'b1, 6000, 7, 0));
    expect_copies(desc_queue[$]);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (5) @(negedge ring_clk);
    wait_quiet(200);
    if (!freed.exists(6000)) begin
      $error("descriptor across the ring reset never freed");
      errors++;
    end
    ring_access(1, 1'b0, 1, 10, 64'h0, header, word);
    if (word != node_word[1][10]) begin
      $error("node word read back after the ring reset %h, expected %h", word, node_word[1][10]);
      errors++;
    end

    ring_reset_early_packets();

    $display("ring answers began at most %0d ring cycles after the request", ring_wait_max);
    if (ring_wait_max > 60) begin
      $error("ring answer later than 60 ring cycles");
      errors++;
    end
    $display("copies %0d, frees %0d", copies_seen, frees_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
