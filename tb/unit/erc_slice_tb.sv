module erc_slice_tb;

  typedef struct packed {
    logic [61:0] word;
    logic [31:0] load;
    logic        first;
    logic        timed;
  } copy_t;

  typedef struct packed {
    logic [31:0] due;
    logic [4:0]  value;
  } count_t;

  // copy link credits after a core reset
  localparam int COPY_CREDITS = 12;

  // dut ports
  logic        clk;
  logic        ring_clk;
  logic        core_reset_n;
  logic        ring_reset_n;
  logic [1:0]  slice_id;
  logic        in_desc_valid;
  logic [47:0] in_desc_data;
  logic        in_slot;
  logic [1:0]  in_slot_slice;
  logic        copy_valid;
  logic [61:0] copy_data;
  logic        copy_credit;
  logic        count_valid;
  logic [4:0]  count;
  logic        slot_req;
  logic        walk_credit;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  erc_slice dut (.*);

  // bench state
  int          errors;
  int          cycle = 0;
  logic        reset_sampled = 1'b0;
  int unsigned random_state;

  logic [63:0] head_image [512];
  logic [63:0] node_image [512];
  logic [31:0] head_entries [1024];
  logic [31:0] node_entries [1024];
  int          group_list [$];
  int          single_groups [$];

  logic [47:0] desc_queue [$];
  copy_t       expected_copies [$];
  count_t      expected_counts [$];
  int          credit_due [$];
  int          copy_cycles [$];

  int          walk_credits;
  int          copies_received;
  int          credits_returned;
  int          descs_sent;
  int          slot_requests;
  int          slots_granted;
  int          timed_copies;
  int          latency_min;
  int          latency_max;
  int          reset_cycles;
  int          slot_due;
  bit          slot_wanted;
  bit          slot_hold;
  bit          traffic_on;
  bit          credit_stall;
  int          credit_delay_max;
  bit          foreign_slots;
  bit          recording;

  // ring operation awaiting its slot
  bit          ring_op_pending;
  bit          ring_op_granted;
  bit          ring_op_write;
  bit          ring_op_head;
  logic [8:0]  ring_op_word;
  logic [63:0] ring_op_data;
  logic [63:0] ring_op_old;
  logic [63:0] ring_expected;
  bit          node_access_active;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic [31:0] entry_of(input logic [63:0] word, input logic half);
    return half ? word[63:32] : word[31:0];
  endfunction

  // clocks
  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    clk = 1'b0;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_sampled <= core_reset_n;
  end

  // reference model of one descriptor
  task automatic send_desc(input logic [47:0] desc);
    logic [31:0] head;
    logic [31:0] node;
    logic [9:0]  index;
    logic [4:0]  copies;
    copy_t       expected;
    count_t      report;
    bit          timed;

    in_desc_valid = 1'b1;
    in_desc_data = desc;
    if (desc[47]) begin
      head = entry_of(head_image[desc[23:15]], desc[14]);
      copies = head[4:0];
      index = head[14:5];
    end else begin
      copies = {4'd0, desc[29:28] == slice_id};
      index = 10'd0;
    end
    report.due = cycle + 4;
    report.value = copies;
    expected_counts.push_back(report);
    timed = expected_copies.size() == 0 && (copies_received - credits_returned) < COPY_CREDITS && !node_access_active;
    for (int i = 0; i < copies; i++) begin
      expected.word[17:4] = desc[13:0];
      expected.word[31:18] = desc[43:30];
      expected.word[34:32] = desc[46:44];
      expected.word[60:51] = desc[23:14];
      expected.word[61] = i == copies - 1;
      if (desc[47]) begin
        node = entry_of(node_image[index[9:1]], index[0]);
        expected.word[3:0] = node[3:0];
        expected.word[50:35] = node[19:4];
        index = node[29:20];
      end else begin
        expected.word[3:0] = desc[27:24];
        expected.word[50:35] = 16'd0;
      end
      expected.load = cycle + 1;
      expected.first = i == 0;
      expected.timed = timed && i == 0;
      expected_copies.push_back(expected);
    end
    walk_credits--;
    descs_sent++;
  endtask

  // the slot applies the pending ring operation to the reference tables
  task automatic grant_slot();
    if (!ring_op_pending) begin
      fail("slot requested with no ring access outstanding");
    end else if (ring_op_head) begin
      ring_op_old = head_image[ring_op_word];
      ring_expected = head_image[ring_op_word];
      if (ring_op_write) begin
        head_image[ring_op_word] = ring_op_data;
      end
    end else begin
      ring_op_old = node_image[ring_op_word];
      ring_expected = node_image[ring_op_word];
      if (ring_op_write) begin
        node_image[ring_op_word] = ring_op_data;
      end
    end
    ring_op_pending = 1'b0;
    ring_op_granted = 1'b1;
    slots_granted++;
  endtask

  task automatic flush_core();
    expected_copies.delete();
    expected_counts.delete();
    credit_due.delete();
    walk_credits = 15;
    copies_received = 0;
    credits_returned = 0;
    if (slot_wanted) begin
      slot_requests--;
    end
    slot_wanted = 1'b0;
  endtask

  // clk side of the bench, checks first and then the next inputs
  initial begin
    forever begin
      @(negedge clk);

      if (!reset_sampled) begin
        if (copy_valid !== 1'b0 || count_valid !== 1'b0 || walk_credit !== 1'b0 || slot_req !== 1'b0) begin
          fail("output active during core reset");
        end
      end else begin
        if (copy_valid === 1'b1) begin
          copy_t expected;
          if (expected_copies.size() == 0) begin
            fail($sformatf("unexpected copy %h", copy_data));
          end else begin
            expected = expected_copies.pop_front();
            if (copy_data !== expected.word) begin
              fail($sformatf("copy %h, expected %h", copy_data, expected.word));
            end
            if (expected.first) begin
              int latency;
              latency = cycle - int'(expected.load);
              if (latency < latency_min) latency_min = latency;
              if (latency > latency_max) latency_max = latency;
              if (expected.timed) begin
                timed_copies++;
                if (latency != 5) begin
                  fail($sformatf("first copy after %0d cycles, expected 5", latency));
                end
              end
            end
          end
          copies_received++;
          if (copies_received - credits_returned > COPY_CREDITS) begin
            fail("copy sent without a credit");
          end
          credit_due.push_back(cycle + random_below(credit_delay_max + 1));
          if (recording) begin
            copy_cycles.push_back(cycle);
          end
        end else if (copy_valid !== 1'b0) begin
          fail("copy_valid unknown");
        end

        if (count_valid === 1'b1) begin
          count_t expected;
          if (expected_counts.size() == 0) begin
            fail("unexpected count report");
          end else begin
            expected = expected_counts.pop_front();
            if (int'(expected.due) != cycle) begin
              fail($sformatf("count report at cycle %0d, expected %0d", cycle, expected.due));
            end
            if (count !== expected.value) begin
              fail($sformatf("count %0d, expected %0d", count, expected.value));
            end
          end
        end else if (count_valid !== 1'b0) begin
          fail("count_valid unknown");
        end else if (expected_counts.size() != 0 && int'(expected_counts[0].due) <= cycle) begin
          fail("count report missing");
          void'(expected_counts.pop_front());
        end

        if (walk_credit === 1'b1) begin
          walk_credits++;
          if (walk_credits > 15) begin
            fail("walk credit returned twice");
          end
        end else if (walk_credit !== 1'b0) begin
          fail("walk_credit unknown");
        end

        if (slot_req === 1'b1) begin
          if (slot_wanted) begin
            fail("second slot request before the slot");
          end
          slot_wanted = 1'b1;
          slot_due = cycle + 1 + random_below(4);
          slot_requests++;
        end else if (slot_req !== 1'b0) begin
          fail("slot_req unknown");
        end
      end

      // next inputs
      in_desc_valid = 1'b0;
      in_desc_data = 48'({random_next(), random_next()});
      in_slot = 1'b0;
      in_slot_slice = 2'(random_below(4));
      copy_credit = 1'b0;

      if (reset_cycles > 0) begin
        core_reset_n = 1'b0;
        reset_cycles--;
        flush_core();
      end else begin
        core_reset_n = 1'b1;
        if (!credit_stall && credit_due.size() != 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          copy_credit = 1'b1;
          credits_returned++;
        end
        if (slot_wanted && !slot_hold && cycle >= slot_due) begin
          in_slot = 1'b1;
          in_slot_slice = slice_id;
          slot_wanted = 1'b0;
          grant_slot();
        end else if (foreign_slots && random_below(12) == 0) begin
          in_slot = 1'b1;
          in_slot_slice = slice_id + 2'(1 + random_below(3));
        end else if (traffic_on && desc_queue.size() != 0 && walk_credits > 0) begin
          send_desc(desc_queue.pop_front());
        end
      end
    end
  end

  // ring host
  task automatic ring_send(input logic [79:0] packet);
    for (int k = 0; k < 5; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[16*k +: 16];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
  endtask

  task automatic ring_receive(output logic [79:0] packet, output bit timeout, input int limit);
    int k;
    int waited;
    k = 0;
    waited = 0;
    timeout = 1'b0;
    packet = 80'd0;
    while (k < 5) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        packet[16*k +: 16] = ring_out_data;
        k++;
      end else begin
        if (k != 0) begin
          fail("response flits not consecutive");
        end
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid unknown");
        end
        waited++;
        if (waited > limit) begin
          timeout = 1'b1;
          k = 5;
        end
      end
    end
  endtask

  task automatic ring_access(input bit write, input logic [1:0] space, input logic [8:0] word,
                             input logic [63:0] data, input logic [2:0] node, input bit aborted,
                             output logic [63:0] read_data);
    logic [79:0] request;
    logic [79:0] response;
    logic [79:0] expected;
    bit          local_access;
    bit          timeout;

    request = {data, 1'b0, node, write, space, word};
    local_access = node == {1'b0, slice_id};
    if (local_access && space < 2) begin
      ring_op_write = write;
      ring_op_head = space == 2'd0;
      ring_op_word = word;
      ring_op_data = data;
      ring_op_granted = 1'b0;
      ring_op_pending = 1'b1;
      node_access_active = space == 2'd1;
    end
    fork
      ring_send(request);
      ring_receive(response, timeout, 3000);
    join
    node_access_active = 1'b0;
    read_data = response[79:16];
    if (timeout) begin
      fail($sformatf("no response to ring request %h", request[15:0]));
    end else if (!local_access) begin
      if (response !== request) begin
        fail($sformatf("packet %h changed on its way to %h", request, response));
      end
    end else begin
      expected[15:0] = {1'b1, node, write, aborted ? 2'd3 : space, word};
      if (aborted || space >= 2) begin
        expected[79:16] = 64'd0;
      end else if (write) begin
        expected[79:16] = data;
      end else begin
        expected[79:16] = ring_expected;
      end
      if (space < 2 && !aborted && !ring_op_granted) begin
        fail("ring access answered without a slot");
      end
      if (response !== expected) begin
        fail($sformatf("ring response %h, expected %h", response, expected));
      end
      if (aborted && ring_op_granted && write) begin
        if (ring_op_head) begin
          head_image[word] = ring_op_old;
        end else begin
          node_image[word] = ring_op_old;
        end
      end
      ring_op_pending = 1'b0;
    end
  endtask

  task automatic ring_pass(input logic [79:0] packet);
    logic [79:0] response;
    bit          timeout;
    fork
      ring_send(packet);
      ring_receive(response, timeout, 100);
    join
    if (timeout || response !== packet) begin
      fail($sformatf("packet %h not passed on unchanged", packet));
    end
  endtask

  function automatic int used_node_word();
    int word;
    do begin
      word = random_below(512);
    end while (node_entries[2*word] == 32'd0 && node_entries[2*word+1] == 32'd0);
    return word;
  endfunction

  task automatic long_group(input int group);
    head_entries[group][4:0] = 5'd16;
    write_head_word(group / 2);
  endtask

  task automatic write_head_word(input int word);
    logic [63:0] read_data;
    ring_access(1'b1, 2'd0, 9'(word), {head_entries[2*word+1], head_entries[2*word]}, {1'b0, slice_id}, 1'b0, read_data);
  endtask

  task automatic write_node_word(input int word);
    logic [63:0] read_data;
    ring_access(1'b1, 2'd1, 9'(word), {node_entries[2*word+1], node_entries[2*word]}, {1'b0, slice_id}, 1'b0, read_data);
  endtask

  task automatic read_word(input logic [1:0] space, input int word);
    logic [63:0] read_data;
    ring_access(1'b0, space, 9'(word), 64'd0, {1'b0, slice_id}, 1'b0, read_data);
  endtask

  task automatic wait_cycles(input int count_of_cycles);
    repeat (count_of_cycles) @(negedge clk);
  endtask

  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while ((desc_queue.size() != 0 || expected_copies.size() != 0 || expected_counts.size() != 0 ||
            walk_credits != 15) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
    if (waited >= 20000 || walk_credits != 15) begin
      fail($sformatf("%s did not drain: %0d descriptors, %0d copies, %0d walk credits", phase,
                     desc_queue.size(), expected_copies.size(), walk_credits));
    end
  endtask

  function automatic logic [47:0] make_desc(input bit multicast, input int group, input int dport);
    logic [47:0] desc;
    desc[13:0] = 14'(random_next());
    desc[23:14] = 10'(group);
    desc[29:24] = 6'(dport);
    desc[43:30] = 14'(random_next());
    desc[46:44] = 3'(random_next());
    desc[47] = multicast;
    return desc;
  endfunction

  function automatic logic [47:0] random_desc();
    if (random_below(4) == 0) begin
      return make_desc(1'b0, random_below(1024), random_below(64));
    end
    return make_desc(1'b1, group_list[random_below(group_list.size())], random_below(64));
  endfunction

  // groups and their node lists
  // each list closes on its first node, so any count walks defined entries
  task automatic load_tables();
    int counts [14] = '{3, 0, 1, 16, 2, 5, 1, 1, 1, 4, 7, 1, 0, 2};
    int groups [14] = '{6, 7, 8, 9, 40, 41, 300, 301, 512, 513, 700, 701, 1022, 1023};
    bit used [1024];
    bit head_word_written [512];
    bit node_word_written [512];
    int list [$];

    for (int g = 0; g < 14; g++) begin
      group_list.push_back(groups[g]);
      if (counts[g] == 1) begin
        single_groups.push_back(groups[g]);
      end
    end
    for (int i = 0; i < 1024; i++) begin
      head_entries[i] = 32'd0;
      node_entries[i] = 32'd0;
    end
    for (int g = 0; g < 14; g++) begin
      list.delete();
      for (int n = 0; n < (counts[g] == 0 ? 1 : counts[g]); n++) begin
        int index;
        do begin
          index = random_below(1024);
        end while (used[index]);
        used[index] = 1'b1;
        list.push_back(index);
      end
      for (int n = 0; n < list.size(); n++) begin
        node_entries[list[n]] = {2'(random_next()), 10'(list[(n + 1) % list.size()]), 16'(random_next()), 4'(random_next())};
      end
      head_entries[groups[g]] = {17'(random_next()), 10'(list[0]), 5'(counts[g])};
    end
    for (int g = 0; g < 14; g++) begin
      if (!head_word_written[groups[g] / 2]) begin
        head_word_written[groups[g] / 2] = 1'b1;
        write_head_word(groups[g] / 2);
      end
    end
    for (int i = 0; i < 1024; i++) begin
      if (used[i] && !node_word_written[i / 2]) begin
        node_word_written[i / 2] = 1'b1;
        write_node_word(i / 2);
      end
    end
  endtask

  // ring writes and reads of heads and nodes in use, during descriptors
  task automatic ring_during_traffic(input int accesses);
    for (int a = 0; a < accesses; a++) begin
      int choice;
      int index;
      choice = random_below(4);
      if (choice == 0) begin
        do begin
          index = random_below(1024);
        end while (node_entries[index] == 32'd0);
        node_entries[index][19:0] = 20'(random_next());
        node_entries[index][31:30] = 2'(random_next());
        write_node_word(index / 2);
      end else if (choice == 1) begin
        index = group_list[random_below(group_list.size())];
        head_entries[index][4:0] = 5'(random_below(9));
        head_entries[index][31:15] = 17'(random_next());
        write_head_word(index / 2);
      end else if (choice == 2) begin
        index = group_list[random_below(group_list.size())];
        read_word(2'd0, index / 2);
      end else begin
        do begin
          index = random_below(1024);
        end while (node_entries[index] == 32'd0);
        read_word(2'd1, index / 2);
      end
      repeat (random_below(3)) @(negedge ring_clk);
    end
  endtask

  // packets around the end of a ring reset, at ring edges 1 to 5 after ring_rst_n rises
  // The top's synchronizer and reset register bring the rise to this pin after edge 3, or after
  // edge 4 when the synchronizer resolves late.
  task automatic ring_reset_early_packets();
    int          check_words [3] = '{0, 5, 7};
    logic [15:0] write_flit;
    logic [79:0] packet;
    logic [15:0] seen [$];
    logic [63:0] seen_word;
    logic [63:0] read_data;
    int          first_out;
    int          errors_before;
    int          requests_before;
    int          cases_failed;
    int          cases_taken;
    string       kind_name;
    string       resolution;
    string       name;

    // head words at risk; word 5 holds flits that read as a write of word 7
    write_flit = {1'b0, 1'b0, slice_id, 1'b1, 2'd0, 9'd7};
    head_entries[0] = random_next();
    head_entries[1] = random_next();
    write_head_word(0);
    head_entries[10] = {2{write_flit}};
    head_entries[11] = {2{write_flit}};
    write_head_word(5);
    head_entries[14] = random_next();
    head_entries[15] = random_next();
    write_head_word(7);
    cases_failed = 0;
    cases_taken = 0;

    for (int late = 0; late < 2; late++) begin
      for (int first = 1; first <= 5; first++) begin
        for (int kind = 0; kind < 2; kind++) begin
          errors_before = errors;
          kind_name = kind ? "write" : "read";
          resolution = late ? "late" : "early";
          name = $sformatf("%s synchronizer, first flit at edge %0d, early %s", resolution, first, kind_name);

          // a read of head word 5, or a write of the value it holds, and its slot should it be taken
          packet = {kind ? {4{write_flit}} : 64'd0, 1'b0, 1'b0, slice_id, 1'(kind), 2'd0, 9'd5};
          ring_op_write = kind;
          ring_op_head = 1'b1;
          ring_op_word = 9'd5;
          ring_op_data = {4{write_flit}};
          ring_op_granted = 1'b0;
          ring_op_pending = 1'b1;
          requests_before = slot_requests;

          // reset, rise, the packet, and whatever leaves the node
          @(negedge ring_clk);
          ring_reset_n = 1'b0;
          repeat (5) @(negedge ring_clk);
          seen.delete();
          first_out = 0;
          for (int e = 1; e <= first + 84; e++) begin
            if (e == 4 + late) begin
              ring_reset_n = 1'b1;
            end
            if (e >= first && e < first + 5) begin
              ring_in_valid = 1'b1;
              ring_in_data = packet[16*(e-first) +: 16];
            end else begin
              ring_in_valid = 1'b0;
              ring_in_data = 16'd0;
            end
            @(negedge ring_clk);
            if (ring_out_valid === 1'b1) begin
              if (seen.size() == 0) begin
                first_out = e;
              end
              seen.push_back(ring_out_data);
            end else if (ring_out_valid !== 1'b0) begin
              fail($sformatf("%s: ring_out_valid unknown", name));
            end
          end

          // lost whole, or taken whole and answered in time
          seen_word = (seen.size() == 5) ? {seen[4], seen[3], seen[2], seen[1]} : 64'd0;
          if (seen.size() == 0) begin
            if (first == 5) begin
              fail($sformatf("%s: the packet was lost", name));
            end
            if (slot_requests != requests_before || ring_op_granted) begin
              fail($sformatf("%s: a lost packet took a slot", name));
            end
          end else if (seen.size() != 5 || seen[0] !== (packet[15:0] | 16'h8000) || seen_word !== {4{write_flit}} ||
                       !ring_op_granted) begin
            fail($sformatf("%s: %0d flits left the node, beginning %h", name, seen.size(), seen[0]));
          end else begin
            cases_taken++;
            if (first_out - first - 4 > 60) begin
              fail($sformatf("%s: answered %0d ring cycles after its last flit", name, first_out - first - 4));
            end
          end
          ring_op_pending = 1'b0;

          // the next request, then the words at risk
          read_word(2'd0, 3);
          for (int c = 0; c < 3; c++) begin
            int errors_read;
            errors_read = errors;
            read_word(2'd0, check_words[c]);
            if (errors != errors_read) begin
              write_head_word(check_words[c]);
            end
          end
          if (errors != errors_before) begin
            cases_failed++;
            $display("case failed: %s", name);
          end
        end
      end
    end
    $display("ring reset early packets: %0d of 20 cases failed, %0d packets taken whole", cases_failed, cases_taken);
  endtask

  initial begin
    int          slice_choice;
    int          seed;
    logic [63:0] read_data;
    int          sustained;
    int          consecutive;

    errors = 0;
    cycle = 0;
    seed = 1;
    slice_choice = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slice=%d", slice_choice));
    random_state = 32'h9e3779b9 ^ seed;
    slice_id = 2'(slice_choice);
    latency_min = 1000;
    latency_max = 0;
    walk_credits = 15;
    credit_delay_max = 3;
    reset_cycles = 60;
    core_reset_n = 1'b0;
    ring_reset_n = 1'b0;
    in_desc_valid = 1'b0;
    in_desc_data = 48'd0;
    in_slot = 1'b0;
    in_slot_slice = 2'd0;
    copy_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;

    repeat (6) @(negedge ring_clk);
    ring_reset_n = 1'b1;
    wait (core_reset_n === 1'b1);
    wait_cycles(10);
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid set after reset");
    end

    // tables through the ring
    load_tables();
    $display("tables loaded at cycle %0d, %0d slots", cycle, slots_granted);

    // packets for others pass unchanged; slice registers read as zero
    ring_access(1'b0, 2'd0, 9'd5, 64'h0123_4567_89ab_cdef, {1'b0, slice_id + 2'd1}, 1'b0, read_data);
    ring_access(1'b1, 2'd2, 9'd7, 64'h1111_2222_3333_4444, 3'd4, 1'b0, read_data);
    ring_access(1'b0, 2'd2, 9'd3, 64'd0, {1'b0, slice_id}, 1'b0, read_data);
    ring_access(1'b1, 2'd3, 9'd3, 64'hffff_0000_ffff_0000, {1'b0, slice_id}, 1'b0, read_data);
    ring_pass({64'h5555_aaaa_5555_aaaa, 1'b1, 1'b0, slice_id, 1'b0, 2'd1, 9'd17});
    read_word(2'd0, 3);
    read_word(2'd1, used_node_word());

    // single descriptors on an idle slice
    traffic_on = 1'b1;
    desc_queue.push_back(make_desc(1'b1, 6, 0));
    drain("first multicast");
    desc_queue.push_back(make_desc(1'b1, 7, 0));
    drain("count 0");
    desc_queue.push_back(make_desc(1'b0, 513, {slice_id, 4'd9}));
    drain("unicast here");
    desc_queue.push_back(make_desc(1'b0, 6, {slice_id + 2'd1, 4'd3}));
    drain("unicast elsewhere");
    for (int g = 0; g < group_list.size(); g++) begin
      desc_queue.push_back(make_desc(1'b1, group_list[g], 0));
      drain("one group");
    end
    if (timed_copies < 10) begin
      fail($sformatf("only %0d first copies timed", timed_copies));
    end

    // sustained workload, one node per descriptor and one descriptor a cycle
    credit_delay_max = 0;
    sustained = 400;
    copy_cycles.delete();
    recording = 1'b1;
    for (int i = 0; i < sustained; i++) begin
      if (random_below(5) == 0) begin
        desc_queue.push_back(make_desc(1'b0, random_below(1024), {slice_id, 4'(random_next())}));
      end else begin
        desc_queue.push_back(make_desc(1'b1, single_groups[random_below(single_groups.size())], 0));
      end
    end
    drain("sustained");
    recording = 1'b0;
    consecutive = copy_cycles[copy_cycles.size() - 1] - copy_cycles[0] + 1;
    if (copy_cycles.size() != sustained || consecutive != sustained) begin
      fail($sformatf("sustained: %0d copies over %0d cycles", copy_cycles.size(), consecutive));
    end
    $display("FIGURE slice_sustained_copies_per_kcycle %0d", copy_cycles.size() * 1000 / consecutive);

    // lists back to back leave no bubble
    copy_cycles.delete();
    recording = 1'b1;
    sustained = 0;
    for (int i = 0; i < 40; i++) begin
      int group;
      do begin
        group = group_list[random_below(group_list.size())];
      end while ((entry_of(head_image[group / 2], 1'(group)) & 32'h1f) == 0);
      desc_queue.push_back(make_desc(1'b1, group, 0));
      sustained += entry_of(head_image[group / 2], 1'(group))  & 32'h1f;
    end
    drain("back to back lists");
    recording = 1'b0;
    consecutive = copy_cycles[copy_cycles.size() - 1] - copy_cycles[0] + 1;
    if (copy_cycles.size() != sustained || consecutive != sustained) begin
      fail($sformatf("lists: %0d copies over %0d cycles", copy_cycles.size(), consecutive));
    end

    // random traffic with ring accesses, slots of other slices and slow credits
    credit_delay_max = 6;
    foreign_slots = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      desc_queue.push_back(random_desc());
    end
    ring_during_traffic(40);
    drain("random traffic");
    foreign_slots = 1'b0;

    // stalled copy link
    credit_stall = 1'b1;
    for (int i = 0; i < 200; i++) begin
      desc_queue.push_back(random_desc());
    end
    wait_cycles(300);
    if (copies_received - credits_returned != COPY_CREDITS) begin
      fail($sformatf("%0d copies outstanding on a stalled link", copies_received - credits_returned));
    end
    fork
      ring_during_traffic(3);
      begin
        wait_cycles(200);
        credit_stall = 1'b0;
      end
    join
    drain("stalled link");

    // core reset in mid-traffic, and a descriptor in the first cycle after it
    credit_delay_max = 3;
    for (int i = 0; i < 400; i++) begin
      desc_queue.push_back(random_desc());
    end
    wait_cycles(150);
    traffic_on = 1'b0;
    desc_queue.delete();
    reset_cycles = 45;
    wait (reset_cycles == 0);
    desc_queue.push_back(make_desc(1'b1, 9, 0));
    traffic_on = 1'b1;
    drain("after core reset");

    // an access waiting for its slot is aborted by a core reset
    slot_hold = 1'b1;
    fork
      ring_access(1'b1, 2'd0, 9'd3, 64'hdead_beef_0bad_f00d, {1'b0, slice_id}, 1'b1, read_data);
      begin
        wait (slot_wanted);
        wait_cycles(30);
        reset_cycles = 45;
        wait (reset_cycles == 0);
      end
    join
    slot_hold = 1'b0;
    read_word(2'd0, 3);

    // a request that arrives while the core is held in reset
    reset_cycles = 400;
    wait_cycles(20);
    ring_access(1'b0, 2'd1, 9'(used_node_word()), 64'd0, {1'b0, slice_id}, 1'b1, read_data);
    wait (reset_cycles == 0);
    read_word(2'd0, 3);

    // a node write waiting at its marker is aborted too
    long_group(9);
    credit_stall = 1'b1;
    for (int i = 0; i < 6; i++) begin
      desc_queue.push_back(make_desc(1'b1, 9, 0));
    end
    wait_cycles(40);
    sustained = used_node_word();
    fork
      ring_access(1'b1, 2'd1, 9'(sustained), 64'hfeed_face_cafe_d00d, {1'b0, slice_id}, 1'b1, read_data);
      begin
        wait (ring_op_granted);
        wait_cycles(30);
        traffic_on = 1'b0;
        desc_queue.delete();
        reset_cycles = 45;
        wait (reset_cycles == 0);
      end
    join
    credit_stall = 1'b0;
    traffic_on = 1'b1;
    read_word(2'd1, sustained);

    // a ring reset after the core took a write, which completes without an answer
    begin
      int word;
      word = used_node_word();
      node_entries[2*word][19:0] = 20'(random_next());
      credit_stall = 1'b1;
      for (int i = 0; i < 6; i++) begin
        desc_queue.push_back(make_desc(1'b1, 9, 0));
      end
      wait_cycles(40);
      ring_op_write = 1'b1;
      ring_op_head = 1'b0;
      ring_op_word = 9'(word);
      ring_op_data = {node_entries[2*word+1], node_entries[2*word]};
      ring_op_granted = 1'b0;
      ring_op_pending = 1'b1;
      ring_send({ring_op_data, 1'b0, 1'b0, slice_id, 1'b1, 2'd1, 9'(word)});
      wait (ring_op_granted);
      @(negedge ring_clk);
      ring_reset_n = 1'b0;
      repeat (5) begin
        @(negedge ring_clk);
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid during ring reset");
        end
      end
      ring_reset_n = 1'b1;
      repeat (40) begin
        @(negedge ring_clk);
        if (ring_out_valid !== 1'b0) begin
          fail("response after a ring reset");
        end
      end
      fork
        read_word(2'd1, word);
        begin
          wait_cycles(300);
          credit_stall = 1'b0;
        end
      join
      drain("ring reset");
    end

    ring_reset_early_packets();

    // last checks
    drain("end");
    if (slot_requests != slots_granted) begin
      fail($sformatf("%0d slot requests, %0d slots", slot_requests, slots_granted));
    end
    $display("FIGURE slice_ingress_to_copy_cycles %0d", latency_min);
    $display("descriptors %0d, slots %0d, first copy after %0d to %0d cycles, %0d timed", descs_sent,
             slots_granted, latency_min, latency_max, timed_copies);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
