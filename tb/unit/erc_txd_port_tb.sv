`timescale 1ns / 1ps

module erc_txd_port_tb;

  localparam int SWEEP_CYCLES = 20;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_LIMIT = 2000;

  logic             clk = 1'b0;
  logic             reset_n = 1'b0;
  logic [3:0]       txd_valid = '0;
  logic [3:0][13:0] txd_handle = '0;
  logic [3:0]       txd_ready;
  logic [3:0][2:0]  dec_credit = '0;
  logic [3:0]       sweep_done = '0;
  logic [3:0][3:0]  dec_valid;
  logic [3:0][13:0] dec_handle;
  logic [3:0]       dec_stall;

  erc_txd_port dut (
    .clk        (clk),
    .reset_n    (reset_n),
    .txd_valid  (txd_valid),
    .txd_handle (txd_handle),
    .txd_ready  (txd_ready),
    .dec_credit (dec_credit),
    .sweep_done (sweep_done),
    .dec_valid  (dec_valid),
    .dec_handle (dec_handle),
    .dec_stall  (dec_stall)
  );

  always #0.5 clk = ~clk;

  typedef struct {
    logic [13:0] handle;
    longint      due;
  } offer_t;

  typedef struct {
    logic [13:0] handle;
    longint      accepted;
  } transfer_t;

  int        dec_credits = 4;
  longint    cycle;
  int        errors;

  // sources and scoreboard per link
  offer_t    offers [4][$];
  transfer_t expected [4][$];
  longint    accepted_count [4];
  longint    arrived_count [4];
  longint    wait_total [4];
  longint    wait_max [4];

  // bank models
  int          owed [4];
  int          grant_cap [4];
  bit          withheld [4];
  logic [3:0]  lane_valid [4];
  logic [13:0] lane_handle [4][4];
  int          sweep_left;
  longint      groups_granted [4];
  longint      stall_cycles [4];
  longint      refused_cycles [4];
  bit          check_credits;
  int          reset_edges;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic int distinct(logic [3:0] valid, logic [13:0] handle [4]);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      bit seen;
      seen = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (valid[j] && handle[j] == handle[i]) begin
          seen = 1'b1;
        end
      end
      if (valid[i] && !seen) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [13:0] make_handle(int link, int number, int bank);
    return {link[1:0], number[9:0], bank[1:0]};
  endfunction

  // one edge: monitor, bank models and sources, all sampling the values taken_earlier the edge
  always @(posedge clk) begin
    cycle++;

    if (!reset_n) begin
      reset_edges++;
      for (int b = 0; b < 4; b++) begin
        owed[b] = 0;
        lane_valid[b] = '0;
      end
      sweep_left = SWEEP_CYCLES;
      dec_credit <= '0;
      sweep_done <= '0;
      txd_valid <= '0;
      if (txd_ready != '0 && reset_edges > 1) begin
        fail("txd_ready high in reset");
      end
    end else begin
      logic [3:0] accepted;

      reset_edges = 0;

      // readiness taken_earlier the sweep has landed
      if (txd_ready != '0 && sweep_left > -2) begin
        fail("txd_ready high taken_earlier the end of the sweep landed");
      end

      // credits owed, wherever they are
      for (int b = 0; b < 4; b++) begin
        logic [13:0] out_handle [4];
        int          where;
        for (int i = 0; i < 4; i++) begin
          out_handle[i] = dec_handle[i];
        end
        where = int'(dec_credit[b]) + int'(dut.credit_landed[b]) + int'(dut.credit_count[b])
              + distinct(dec_valid[b], out_handle) + distinct(lane_valid[b], lane_handle[b]);
        if (check_credits && where != owed[b]) begin
          fail($sformatf("bank %0d owes %0d credits, %0d found", b, owed[b], where));
        end
        if (int'(dut.credit_count[b]) + int'(dut.credit_landed[b]) > dec_credits) begin
          fail($sformatf("bank %0d port holds more than %0d credits", b, dec_credits));
        end
        if (dec_stall[b]) begin
          stall_cycles[b]++;
        end
        if (dut.refused[b]) begin
          refused_cycles[b]++;
        end
      end

      // skid output registers: exactly once, in order per link
      for (int i = 0; i < 4; i++) begin
        logic [3:0] banks;
        for (int b = 0; b < 4; b++) begin
          banks[b] = dec_valid[b][i];
        end
        if (banks != '0) begin
          if (!$onehot(banks)) begin
            fail($sformatf("link %0d valid for banks %b", i, banks));
          end else if (expected[i].size() == 0) begin
            fail($sformatf("link %0d delivered %h, none expected", i, dec_handle[i]));
          end else if (expected[i][0].handle != dec_handle[i]) begin
            fail($sformatf("link %0d delivered %h, %h expected", i, dec_handle[i], expected[i][0].handle));
            void'(expected[i].pop_front());
          end else if (banks != 4'(1 << dec_handle[i][1:0])) begin
            fail($sformatf("link %0d handle %h sent to banks %b", i, dec_handle[i], banks));
            void'(expected[i].pop_front());
          end else begin
            longint waited;
            waited = cycle - expected[i][0].accepted - 2;
            wait_total[i] += waited;
            if (waited > wait_max[i]) begin
              wait_max[i] = waited;
            end
            arrived_count[i]++;
            void'(expected[i].pop_front());
          end
        end
      end

      // bank models: a credit returns per group of equal handles at the lane registers
      for (int b = 0; b < 4; b++) begin
        int lane_groups;
        int grant;
        lane_groups = distinct(lane_valid[b], lane_handle[b]);
        grant = dec_credits - (owed[b] - lane_groups);
        if (grant > 4) begin
          grant = 4;
        end
        if (grant > grant_cap[b]) begin
          grant = grant_cap[b];
        end
        if (withheld[b] || sweep_left > 0) begin
          grant = 0;
        end
        owed[b] = owed[b] + grant - lane_groups;
        groups_granted[b] += grant;
        dec_credit[b] <= 3'(grant);
        for (int i = 0; i < 4; i++) begin
          lane_valid[b][i] = dec_valid[b][i];
          lane_handle[b][i] = dec_handle[i];
        end
      end
      if (sweep_left > -2) begin
        sweep_left--;
      end
      sweep_done <= {4{sweep_left <= 0}};

      // sources hold an offer until it is taken
      for (int i = 0; i < 4; i++) begin
        accepted[i] = txd_valid[i] & txd_ready[i];
        if (accepted[i]) begin
          transfer_t transfer;
          transfer.handle = txd_handle[i];
          transfer.accepted = cycle;
          expected[i].push_back(transfer);
          accepted_count[i]++;
          void'(offers[i].pop_front());
        end
        if (offers[i].size() != 0 && offers[i][0].due <= cycle) begin
          txd_valid[i] <= 1'b1;
          txd_handle[i] <= offers[i][0].handle;
        end else begin
          txd_valid[i] <= 1'b0;
        end
      end
    end
  end

  // the bench acts between edges
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // a simple generator, so every simulator gives the same traffic
  int unsigned random_state = 1;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic clear_counts();
    for (int i = 0; i < 4; i++) begin
      accepted_count[i] = 0;
      arrived_count[i] = 0;
      wait_total[i] = 0;
      wait_max[i] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      groups_granted[b] = 0;
      stall_cycles[b] = 0;
      refused_cycles[b] = 0;
    end
  endtask

  task automatic start(bit with_reset);
    for (int b = 0; b < 4; b++) begin
      grant_cap[b] = 4;
      withheld[b] = 1'b0;
    end
    if (with_reset) begin
      reset_n <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        offers[i].delete();
        expected[i].delete();
      end
      step(RESET_CYCLES);
      reset_n <= 1'b1;
      check_credits = 1'b1;
      step(SWEEP_CYCLES + 8);
    end
    clear_counts();
  endtask

  task automatic drain(string name);
    int left;
    left = DRAIN_LIMIT;
    while (left > 0) begin
      bit busy;
      busy = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (offers[i].size() != 0 || expected[i].size() != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      step(1);
      left--;
    end
    if (left == 0) begin
      fail($sformatf("%s: transfers still under way after %0d cycles", name, DRAIN_LIMIT));
    end
    step(8);
    for (int b = 0; b < 4; b++) begin
      if (int'(dut.credit_count[b]) != dec_credits) begin
        fail($sformatf("%s: bank %0d has %0d credits at rest, not %0d", name, b, dut.credit_count[b], dec_credits));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (arrived_count[i] != accepted_count[i]) begin
        fail($sformatf("%s: link %0d accepted %0d and delivered %0d", name, i, accepted_count[i], arrived_count[i]));
      end
    end
  endtask

  // credits withheld from bank 1: link 1 stalls, the others go on
  task automatic case_withheld();
    longint stop;
    longint entered;
    longint taken_earlier;
    longint others [4];

    start(1'b1);
    for (int n = 0; n < 200; n++) begin
      for (int i = 0; i < 4; i++) begin
        offer_t offer;
        offer.handle = make_handle(i, n, i);
        offer.due = 0;
        offers[i].push_back(offer);
      end
    end
    withheld[1] = 1'b1;

    // the head of link 1 stops once the credits at rest are spent
    stop = -1;
    while (stop < 0) begin
      step(1);
      if (dut.head_valid[1] && !dut.send[1]) begin
        stop = cycle;
      end
      if (cycle > 1000) begin
        fail("withheld: link 1 never stopped");
        return;
      end
    end
    taken_earlier = accepted_count[1];
    for (int i = 0; i < 4; i++) begin
      others[i] = accepted_count[i];
    end
    step(1);
    if (txd_ready[1] !== 1'b1) begin
      fail("withheld: txd_ready fell at the first edge");
    end
    step(1);
    if (txd_ready[1] !== 1'b0) begin
      fail("withheld: txd_ready still high after the second edge");
    end
    step(40);
    entered = accepted_count[1] - taken_earlier;
    if (entered > 2) begin
      fail($sformatf("withheld: %0d transfers entered after the head stopped", entered));
    end
    for (int i = 0; i < 4; i++) begin
      if (i != 1 && accepted_count[i] - others[i] != 42) begin
        fail($sformatf("withheld: link %0d took %0d transfers in 42 cycles", i, accepted_count[i] - others[i]));
      end
    end
    $display("FIGURE withheld_entered_after_stop %0d", entered);
    $display("FIGURE withheld_stall_cycles_bank1 %0d", stall_cycles[1]);
    withheld[1] = 1'b0;

    // ready rises at the edge at which the head moves on, and the backlog then flows at full rate
    while (!dut.send[1]) begin
      step(1);
    end
    for (int n = 0; n < 30; n++) begin
      step(1);
      if (txd_ready[1] !== 1'b1) begin
        fail($sformatf("withheld: txd_ready low %0d cycles after the head moved on", n + 1));
        break;
      end
    end
    drain("withheld");
  endtask

  // handles in turn: every cycle four decrements for one bank, the bank moving on each cycle
  task automatic case_in_turn(bit equal_handles);
    string name;
    longint warm;
    longint window_start [4];
    longint stalls;

    name = equal_handles ? "in_turn_groups" : "in_turn_distinct";
    start(1'b1);
    for (int n = 0; n < 1300; n++) begin
      for (int i = 0; i < 4; i++) begin
        offer_t offer;
        offer.handle = make_handle(equal_handles ? 0 : i, n / 4, n % 4);
        offer.due = 0;
        offers[i].push_back(offer);
      end
    end
    step(100);

    // a short credit wait leaves a backlog in the skid buffers, which must not cost rate
    withheld[0] = 1'b1;
    step(6);
    withheld[0] = 1'b0;
    step(60);
    warm = cycle;
    stalls = 0;
    for (int i = 0; i < 4; i++) begin
      window_start[i] = accepted_count[i];
    end
    for (int b = 0; b < 4; b++) begin
      stalls += refused_cycles[b];
    end
    step(1000);
    for (int i = 0; i < 4; i++) begin
      $display("FIGURE %s_link%0d_per_1000 %0d", name, i, accepted_count[i] - window_start[i]);
      if (accepted_count[i] - window_start[i] != 1000) begin
        fail($sformatf("%s: link %0d took %0d in 1000 cycles", name, i, accepted_count[i] - window_start[i]));
      end
    end
    for (int b = 0; b < 4; b++) begin
      stalls -= refused_cycles[b];
    end
    if (stalls != 0) begin
      fail($sformatf("%s: %0d refusals after warm-up", name, -stalls));
    end
    drain(name);
    $display("FIGURE %s_credits_granted %0d %0d %0d %0d", name, groups_granted[0], groups_granted[1], groups_granted[2], groups_granted[3]);
  endtask

  // groups of four equal handles, all of bank 0: one credit each, so bank 0 alone takes four a cycle
  task automatic case_merge();
    longint taken;

    start(1'b1);
    for (int n = 0; n < 400; n++) begin
      for (int i = 0; i < 4; i++) begin
        offer_t offer;
        offer.handle = make_handle(0, n, 0);
        offer.due = 0;
        offers[i].push_back(offer);
      end
    end
    step(420);
    taken = 0;
    for (int i = 0; i < 4; i++) begin
      taken += accepted_count[i];
    end
    drain("merge");
    if (taken != 1600) begin
      fail($sformatf("merge: %0d of 1600 decrements taken in 420 cycles", taken));
    end
    if (refused_cycles[0] != 0) begin
      fail($sformatf("merge: bank 0 refused in %0d cycles", refused_cycles[0]));
    end
    if (groups_granted[0] != 400) begin
      fail($sformatf("merge: %0d credits granted for 400 groups", groups_granted[0]));
    end
    $display("FIGURE merge_credits_for_400_groups %0d", groups_granted[0]);
  endtask

  // one handle with more decrements than the credits, the bank idle: none may wait
  task automatic case_bound(int copies);
    string name;
    logic [13:0] handle;

    name = $sformatf("bound_%0d", copies);
    start(1'b1);
    step(16);
    clear_counts();
    handle = make_handle(3, 77, 2);
    for (int c = 0; c < copies; c++) begin
      offer_t offer;
      offer.handle = handle;
      offer.due = cycle + 1 + c / 4;
      offers[c % 4].push_back(offer);
    end
    drain(name);
    for (int i = 0; i < 4; i++) begin
      if (wait_max[i] != 0) begin
        fail($sformatf("%s: a decrement on link %0d waited %0d cycles", name, i, wait_max[i]));
      end
    end
    if (refused_cycles[2] != 0) begin
      fail($sformatf("%s: bank 2 refused in %0d cycles", name, refused_cycles[2]));
    end
    $display("FIGURE %s_credits %0d", name, groups_granted[2]);
  endtask

  // four links, distinct handles of bank 0, a credit a cycle: every link moves
  task automatic case_fair();
    longint least;

    start(1'b1);
    for (int b = 0; b < 4; b++) begin
      grant_cap[b] = 1;
    end
    for (int n = 0; n < 600; n++) begin
      for (int i = 0; i < 4; i++) begin
        offer_t offer;
        offer.handle = make_handle(i, n, 0);
        offer.due = 0;
        offers[i].push_back(offer);
      end
    end
    step(2000);
    least = arrived_count[0];
    for (int i = 0; i < 4; i++) begin
      $display("FIGURE fair_link%0d_sent %0d wait_max %0d", i, arrived_count[i], wait_max[i]);
      if (arrived_count[i] < least) begin
        least = arrived_count[i];
      end
    end
    if (least * 8 < arrived_count[0] + arrived_count[1] + arrived_count[2] + arrived_count[3]) begin
      fail($sformatf("fair: a link sent only %0d", least));
    end
    for (int i = 0; i < 4; i++) begin
      if (wait_max[i] > 32) begin
        fail($sformatf("fair: link %0d waited %0d cycles", i, wait_max[i]));
      end
    end
    grant_cap = '{4, 4, 4, 4};
    drain("fair");
  endtask

  // random banks, handles, gaps and grant rates
  task automatic case_random(int seed, int cycles, bit reset_midway);
    string name;

    name = reset_midway ? "reset" : "random";
    random_state = seed;
    start(1'b1);
    for (int i = 0; i < 4; i++) begin
      longint due;
      due = cycle;
      for (int n = 0; n < cycles; n++) begin
        offer_t offer;
        offer.handle = 14'(random_next());
        if (random_next() % 3 == 0) begin
          offer.handle = make_handle(0, n / 2, n % 4);
        end
        due += (random_next() % 4 == 0) ? 2 : 0;
        offer.due = due;
        offers[i].push_back(offer);
      end
    end
    for (int n = 0; n < cycles; n++) begin
      for (int b = 0; b < 4; b++) begin
        grant_cap[b] = int'(random_next() % 5);
      end
      if (reset_midway && n == cycles / 2) begin
        start(1'b1);
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < 200; k++) begin
            offer_t offer;
            offer.handle = make_handle(i, k, int'(random_next() % 4));
            offer.due = cycle + 2;
            offers[i].push_back(offer);
          end
        end
      end
      step(1);
    end
    grant_cap = '{4, 4, 4, 4};
    drain(name);
    $display("FIGURE %s_delivered %0d %0d %0d %0d", name, arrived_count[0], arrived_count[1], arrived_count[2], arrived_count[3]);
    $display("FIGURE %s_stall_cycles %0d %0d %0d %0d", name, stall_cycles[0], stall_cycles[1], stall_cycles[2], stall_cycles[3]);
  endtask

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    void'($value$plusargs("dec_credits=%d", dec_credits));
    cycle = 0;
    errors = 0;
    check_credits = 1'b0;

    if (test == "all" || test == "withheld") case_withheld();
    if (test == "all" || test == "in_turn") begin
      case_in_turn(1'b0);
      case_in_turn(1'b1);
    end
    if (test == "all" || test == "merge") case_merge();
    if (test == "all" || test == "bound") begin
      case_bound(5);
      case_bound(8);
    end
    if (test == "all" || test == "fair") case_fair();
    if (test == "all" || test == "random") case_random(11, 3000, 1'b0);
    if (test == "all" || test == "reset") case_random(23, 2000, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
