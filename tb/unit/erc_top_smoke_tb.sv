module erc_top_smoke_tb;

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

  erc_top dut (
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

  // One multicast descriptor a cycle with one copy on every link, handles in
  // random bank order, and queue managers that return each credit 1 to 5
  // cycles (links 0 and 1) or 1 to 7 cycles (links 2 and 3) after its copy
  // and offer its transmit-done 20, 36, 52 or 68 cycles after it. A delay of
  // one is the cycle after the copy, as the queue managers above answer.
  // Those still take every copy first, and this task moves its credit and
  // transmit-done to a queue of its own until they are due.
  task automatic random_banks_staggered(input int warmup, input int window);
    int          credit_at [4][$];
    int          txd_at [4][$];
    int          txd_held [4][$];
    int          last_credit_at [4];
    int          txd_delay [4];
    int          credit_delay_max [4];
    int          ready_low [4];
    bit          running;
    bit          counting;
    int          issued;
    int          start;
    int          decrements;
    int          descriptors;
    int          copies;
    int          handle;
    int          bank;

    txd_delay = '{20, 36, 52, 68};
    credit_delay_max = '{5, 5, 7, 7};
    last_credit_at = '{0, 0, 0, 0};
    ready_low = '{0, 0, 0, 0};
    running = 1'b1;
    counting = 1'b0;
    decrements = 0;
    descriptors = 0;
    copies = 0;

    fork
      while (running || credit_at[0].size() + credit_at[1].size() + credit_at[2].size() + credit_at[3].size()
             + txd_at[0].size() + txd_at[1].size() + txd_at[2].size() + txd_at[3].size() != 0) begin
        @(negedge clk);
        #0.1;
        if (counting) begin
          descriptors += int'(desc_valid && desc_ready);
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
        bank = $urandom_range(3);
        handle = 8192 + 4 * (issued % 2048) + bank;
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
    running = 1'b0;
    wait_quiet(window);

    $display("random banks, staggered answers: %0d descriptors, %0d copies, %0d decrements in %0d cycles",
             descriptors, copies, decrements, window);
    $display("random banks, staggered answers: txd_ready low %0d %0d %0d %0d cycles", ready_low[0], ready_low[1],
             ready_low[2], ready_low[3]);
    $display("random banks, staggered answers: %0.1f decrements per 1000 cycles", 1000.0 * decrements / window);
    if (decrements * 1000 < 3996 * window) begin
      $error("random banks, staggered answers: %0d decrements in %0d cycles, below 3,996 per 1,000", decrements, window);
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
    random_banks_staggered(3000, 20000);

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
