package erc_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic        mcast;
    logic [2:0]  traffic_class;
    logic [13:0] length;
    logic [5:0]  dport;
    logic [9:0]  group;
    logic [13:0] handle;
  } descriptor_t;

  typedef struct packed {
    logic        last;
    logic [9:0]  group;
    logic [15:0] tag;
    logic [2:0]  traffic_class;
    logic [13:0] length;
    logic [13:0] handle;
    logic [3:0]  port;
  } copy_t;

  localparam int HANDLES = 16384;
  localparam int ENTRIES = 1024;

  function automatic int bank_of(int handle);
    return handle & 3;
  endfunction

  function automatic string copy_text(copy_t c);
    return $sformatf("port %0d handle %0d length %0d class %0d tag %h group %0d last %0d",
                     c.port, c.handle, c.length, c.traffic_class, c.tag, c.group, c.last);
  endfunction

  class ref_model;

    // tables as the bench loaded them through the ring
    bit [31:0] head [4][ENTRIES];
    bit        head_known [4][ENTRIES];
    bit [31:0] node [4][ENTRIES];
    bit        node_known [4][ENTRIES];

    // copies owed on each link, in order
    copy_t expected [4][$];
    longint expected_cycle [4][$];

    // counters, frees owed and error counts
    int     count [HANDLES];
    int     frees_owed [HANDLES];
    longint zero_cycle [HANDLES];
    longint previous_decrement [HANDLES];
    longint last_decrement [HANDLES];
    int     underflow [4];
    int     overflow [4];

    // totals
    longint accepted;
    longint copies_expected;
    longint decrements;
    longint frees_seen;
    string  problem;

    function new();
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          head[s][i] = '0;
          head_known[s][i] = 1'b0;
          node[s][i] = '0;
          node_known[s][i] = 1'b0;
        end
      end
      core_reset();
    endfunction

    // a core reset clears counters, error counts and everything in flight; the tables stay
    function void core_reset();
      for (int k = 0; k < 4; k++) begin
        expected[k].delete();
        expected_cycle[k].delete();
        underflow[k] = 0;
        overflow[k] = 0;
      end
      for (int h = 0; h < HANDLES; h++) begin
        count[h] = 0;
        frees_owed[h] = 0;
        zero_cycle[h] = -1;
        previous_decrement[h] = -1;
        last_decrement[h] = -1;
      end
      accepted = 0;
      copies_expected = 0;
      decrements = 0;
      frees_seen = 0;
      problem = "";
    endfunction

    // table words as the ring writes them
    function void write_word(int slice, int space, int word, logic [63:0] data);
      if (space == 0) begin
        head[slice][2 * word] = data[31:0];
        head[slice][2 * word + 1] = data[63:32];
        head_known[slice][2 * word] = 1'b1;
        head_known[slice][2 * word + 1] = 1'b1;
      end else if (space == 1) begin
        node[slice][2 * word] = data[31:0];
        node[slice][2 * word + 1] = data[63:32];
        node_known[slice][2 * word] = 1'b1;
        node_known[slice][2 * word + 1] = 1'b1;
      end
    endfunction

    function logic [63:0] read_word(int slice, int space, int word);
      if (space == 0) begin
        return {head[slice][2 * word + 1], head[slice][2 * word]};
      end
      if (space == 1) begin
        return {node[slice][2 * word + 1], node[slice][2 * word]};
      end
      return '0;
    endfunction

    function bit word_known(int slice, int space, int word);
      if (space == 0) begin
        return head_known[slice][2 * word] && head_known[slice][2 * word + 1];
      end
      return node_known[slice][2 * word] && node_known[slice][2 * word + 1];
    endfunction

    // copies of one descriptor in one slice
    function void slice_copies(descriptor_t d, int slice, ref copy_t list[$]);
      copy_t c;
      int remaining;
      int index;
      list.delete();
      c.handle = d.handle;
      c.length = d.length;
      c.traffic_class = d.traffic_class;
      c.group = d.group;
      if (!d.mcast) begin
        if (d.dport[5:4] == slice[1:0]) begin
          c.port = d.dport[3:0];
          c.tag = '0;
          c.last = 1'b1;
          list.push_back(c);
        end
        return;
      end
      if (!head_known[slice][d.group]) begin
        problem = $sformatf("group %0d of slice %0d is used but was never loaded", d.group, slice);
        return;
      end
      remaining = head[slice][d.group][4:0];
      index = head[slice][d.group][14:5];
      while (remaining > 0) begin
        if (!node_known[slice][index]) begin
          problem = $sformatf("node %0d of slice %0d is used but was never loaded", index, slice);
          return;
        end
        c.port = node[slice][index][3:0];
        c.tag = node[slice][index][19:4];
        c.last = (remaining == 1);
        list.push_back(c);
        index = node[slice][index][29:20];
        remaining--;
      end
    endfunction

    function int total_copies(descriptor_t d);
      copy_t list[$];
      int total;
      total = 0;
      for (int s = 0; s < 4; s++) begin
        slice_copies(d, s, list);
        total += list.size();
      end
      return total;
    endfunction

    // one update applied on its own, as the outcome table gives it
    function void apply(int handle, int change, bit increment, longint cycle);
      int old;
      int sum;
      int bank;
      old = count[handle];
      sum = old + change;
      bank = bank_of(handle);
      if (sum > 255) begin
        overflow[bank] += sum - 255;
        count[handle] = 255;
      end else if (sum >= 1) begin
        count[handle] = sum;
      end else if (old > 0 || increment) begin
        underflow[bank] += -sum;
        count[handle] = 0;
        frees_owed[handle]++;
        zero_cycle[handle] = cycle;
      end else begin
        underflow[bank] += -change;
        count[handle] = 0;
      end
    endfunction

    function void accept(descriptor_t d, longint cycle);
      copy_t list[$];
      int total;
      total = 0;
      for (int s = 0; s < 4; s++) begin
        slice_copies(d, s, list);
        foreach (list[i]) begin
          expected[s].push_back(list[i]);
          expected_cycle[s].push_back(cycle);
        end
        total += list.size();
      end
      accepted++;
      copies_expected += total;
      apply(d.handle, total, 1'b1, cycle);
    endfunction

    // returns the acceptance cycle of the descriptor, or -1 with problem set
    function longint check_copy(int link, copy_t got);
      copy_t want;
      longint cycle;
      if (expected[link].size() == 0) begin
        problem = $sformatf("link %0d: unexpected copy (%s)", link, copy_text(got));
        return -1;
      end
      want = expected[link].pop_front();
      cycle = expected_cycle[link].pop_front();
      if (got !== want) begin
        problem = $sformatf("link %0d: copy (%s), expected (%s) of the descriptor accepted at edge %0d", link,
                            copy_text(got), copy_text(want), cycle);
        return -1;
      end
      return cycle;
    endfunction

    function void decrement(int handle, longint cycle);
      decrements++;
      if (last_decrement[handle] != cycle) begin
        previous_decrement[handle] = last_decrement[handle];
      end
      last_decrement[handle] = cycle;
      apply(handle, -1, 1'b0, cycle);
    endfunction

    // returns 1 when the design owed this free
    function bit check_free(int link, int handle);
      frees_seen++;
      if (bank_of(handle) != link) begin
        problem = $sformatf("free link %0d carries handle %0d of bank %0d", link, handle, bank_of(handle));
        return 1'b0;
      end
      if (frees_owed[handle] == 0) begin
        problem = $sformatf("handle %0d freed with counter %0d and no free owed (early or twice)",
                            handle, count[handle]);
        return 1'b0;
      end
      frees_owed[handle]--;
      return 1'b1;
    endfunction

    function int outstanding_copies();
      int total;
      total = 0;
      for (int k = 0; k < 4; k++) begin
        total += expected[k].size();
      end
      return total;
    endfunction

    function int outstanding_frees();
      int total;
      total = 0;
      for (int h = 0; h < HANDLES; h++) begin
        total += frees_owed[h];
      end
      return total;
    endfunction

    function int first_owed_free();
      for (int h = 0; h < HANDLES; h++) begin
        if (frees_owed[h] != 0) begin
          return h;
        end
      end
      return -1;
    endfunction

    function int register_value(int address);
      int value;
      value = 0;
      if (address < 4) begin
        value = underflow[address];
      end else if (address < 8) begin
        value = overflow[address - 4];
      end
      return (value > 65535) ? 65535 : value;
    endfunction

    function void clear_register(int address);
      if (address < 4) begin
        underflow[address] = 0;
      end else if (address < 8) begin
        overflow[address - 4] = 0;
      end
    endfunction

  endclass

endpackage
