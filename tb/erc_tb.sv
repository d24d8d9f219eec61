module erc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import erc_ref_model::*;

  // figures of the specification
  localparam int CREDITS = 12;
  localparam int READY_AFTER_RESET = 140;
  localparam int SWEEP_CYCLES = 128;

  // edges after a reset pin falls until the outputs must be low
  localparam int RESET_ACT_CYCLES = 3;
  localparam int RING_RESET_ACT_CYCLES = 4;

  // the first ring_clk edge after ring_rst_n rises that takes a packet's first flit
  localparam int RING_RESUME_EDGES = 5;

  // A handle with no copy is freed 15 cycles after acceptance on an idle bank. Elsewhere it may wait
  // behind every entry of a full cache, one cycle each, and 32 entries is the deepest cache.
  localparam int ZERO_COPY_FREE_BOUND = 15 + 32;

  typedef struct {
    int     handle;
    longint due;
  } pending_txd_t;

  // run controls
  string  test_name;
  int     seed;
  real    period_ns;
  real    ring_period_ns;
  int     ring_bound;
  int     ring_resume_cycles;
  int     host_resume;
  int     watchdog_us;

  // clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // bench side of the ports
  logic        bm_valid_q;
  logic [47:0] desc_data;
  logic [3:0]  qm_credit_q;
  logic [3:0]  credit_noise;
  logic [3:0]  qm_txd_valid_q;
  logic [13:0] txd_handle [4];
  logic        host_valid_q;
  logic [15:0] ring_in_data;

  wire         desc_valid = bm_valid_q & rst_n;
  wire  [3:0]  copy_credit = (qm_credit_q & {4{rst_n}}) | credit_noise;
  wire  [3:0]  txd_valid = qm_txd_valid_q & {4{rst_n}};
  wire         ring_in_valid = host_valid_q & ring_rst_n;

  wire         desc_ready;
  wire  [3:0]  free_valid;
  wire  [13:0] free_handle [4];
  wire  [3:0]  copy_valid;
  wire  [61:0] copy_data [4];
  wire  [3:0]  txd_ready;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire  [19:0] scan_out;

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
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  ref_model model;

  // error reporting
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void model_fail(string prefix);
    fail({prefix, model.problem});
    model.problem = "";
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  // state of the clocked models
  longint cycle;
  bit     started;
  bit     seeded;
  bit     in_core_reset;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  real    core_reset_rise_ns;
  bit     awaiting_desc_ready;
  bit     awaiting_txd_ready;
  longint desc_ready_low_since;
  longint desc_ready_low_cycles;

  // a table write that the model takes in the slot's cycle
  bit          slot_write_pending;
  int          slot_write_slice;
  int          slot_write_space;
  int          slot_write_word;
  logic [63:0] slot_write_data;
  longint last_slot_cycle;

  // buffer manager
  int          pool [16][$];
  bit          quarantine [HANDLES];
  descriptor_t bm_script [$];
  bit          bm_pending;
  descriptor_t bm_desc;
  bit          bm_random;
  int          bm_rate;
  int          bm_limit;
  int          bm_generated;
  int          bm_unicast_pct;
  int          bm_groups [$];
  int          bm_excluded_group;
  int          bm_bank;
  int          bm_sram;
  bit          bm_random_bank;
  int          bm_next_pool;

  // queue managers
  int           qm_held [4];
  longint       credit_due [4][$];
  longint       credit_last_due [4];
  pending_txd_t txd_queue [4][$];
  bit           txd_busy [4];
  int           txd_current [4];
  bit           qm_credit_hold [4];
  bit           qm_txd_hold [4];
  int           credit_delay_min [4];
  int           credit_delay_max [4];
  int           txd_delay_min [4];
  int           txd_delay_max [4];
  int           fault_pct;
  int           extra_txds;
  bit           link_first [4];

  // measurement
  bit     measure;
  longint window_desc;
  longint window_copies;
  longint window_txd;
  bit     forbid_hold;
  longint hold_cycles;
  longint link_transfers [4];
  int     link_wait [4];
  int     link_wait_max [4];
  int     watch_handle;
  int     watch_latency;
  bit     collect_latency;
  int     copy_latency_max;
  int     copy_latency_mcast_max;
  int     copy_latency_mcast_min;
  int     free_latency_max;
  int     free_latency_idle_max;
  int     free_latency_idle_min;
  int     free_latency_b2b_max;
  int     free_latency_b2b_min;
  int     free_latency_samples;
  int     zero_latency_min;
  int     zero_latency_max;
  longint accepted_total;
  longint copies_total;
  longint txd_total;
  longint frees_total;
  longint zero_accept_cycle [HANDLES];
  bit     latency_mcast;
  int     fill_depth_bank = -1;

  // ring accesses whose outcome a reset may leave open
  bit          background_on;
  bit          background_busy;
  bit          first_access_done;
  logic [63:0] uncertain [int][$];
  int          core_reset_count;
  int          ring_reset_count;
  int          aborted_seen;
  int          lost_seen;

  // buffer manager helpers
  function automatic void refill_pool();
    for (int p = 0; p < 16; p++) begin
      pool[p].delete();
    end
    for (int h = 0; h < HANDLES; h++) begin
      pool[h & 15].push_back(h);
      quarantine[h] = 1'b0;
    end
  endfunction

  function automatic int take_handle(int bank, int sram);
    int index;
    int handle;
    for (int tries = 0; tries < 16; tries++) begin
      if (bank >= 0 && sram >= 0) begin
        index = bank + 4 * sram;
      end else if (bank >= 0) begin
        index = bank + 4 * ((bm_next_pool + tries) % 4);
      end else begin
        index = (bm_next_pool + tries) % 16;
      end
      if (pool[index].size() > 0) begin
        handle = pool[index].pop_front();
        bm_next_pool = (bm_next_pool + tries + 1) % 16;
        return handle;
      end
    end
    return -1;
  endfunction

  function automatic descriptor_t make_descriptor(int handle, bit mcast, int group, int dport);
    descriptor_t d;
    d.handle = handle[13:0];
    d.mcast = mcast;
    d.group = group[9:0];
    d.dport = dport[5:0];
    d.length = 14'($urandom);
    d.traffic_class = 3'($urandom);
    return d;
  endfunction

  function automatic descriptor_t random_descriptor(int handle);
    int group;
    if (bm_groups.size() == 0 || random_range(0, 99) < bm_unicast_pct) begin
      return make_descriptor(handle, 1'b0, random_range(0, 1023), random_range(0, 63));
    end
    do begin
      group = bm_groups[random_range(0, bm_groups.size() - 1)];
    end while (group == bm_excluded_group && bm_groups.size() > 1);
    return make_descriptor(handle, 1'b1, group, random_range(0, 63));
  endfunction

  // queue manager helpers
  function automatic void txd_insert(int link, int handle, longint due);
    pending_txd_t entry;
    int position;
    entry.handle = handle;
    entry.due = due;
    position = txd_queue[link].size();
    while (position > 0 && txd_queue[link][position - 1].due > due) begin
      position--;
    end
    txd_queue[link].insert(position, entry);
  endfunction

  function automatic void reset_neighbours();
    bm_script.delete();
    bm_pending = 1'b0;
    bm_generated = 0;
    refill_pool();
    for (int k = 0; k < 4; k++) begin
      qm_held[k] = 0;
      credit_due[k].delete();
      credit_last_due[k] = 0;
      txd_queue[k].delete();
      txd_busy[k] = 1'b0;
      link_first[k] = 1'b1;
    end
    model.core_reset();
  endfunction

  function automatic void receive_copy(int link, copy_t copy);
    longint accepted_at;
    int latency;
    longint due;
    int extra_link;
    if (qm_held[link] >= CREDITS) begin
      fail($sformatf("link %0d: copy %0d outstanding, beyond the %0d credits of the link (%s)", link, qm_held[link] + 1,
                     CREDITS, copy_text(copy)));
    end
    qm_held[link]++;
    copies_total++;
    if (measure) begin
      window_copies++;
    end
    accepted_at = model.check_copy(link, copy);
    if (accepted_at < 0) begin
      model_fail("");
    end else if (link_first[link]) begin
      latency = int'(cycle - 1 - accepted_at);
      if (collect_latency) begin
        copy_latency_max = (latency > copy_latency_max) ? latency : copy_latency_max;
        if (latency_mcast) begin
          copy_latency_mcast_max = (latency > copy_latency_mcast_max) ? latency : copy_latency_mcast_max;
          copy_latency_mcast_min = (latency < copy_latency_mcast_min) ? latency : copy_latency_mcast_min;
        end
        $display("latency: descriptor to copy on link %0d, handle %0d: %0d cycles", link, copy.handle, latency);
      end
    end
    link_first[link] = copy.last;
    due = cycle + random_range(credit_delay_min[link], credit_delay_max[link]);
    if (due < credit_last_due[link]) begin
      due = credit_last_due[link];
    end
    credit_due[link].push_back(due);
    credit_last_due[link] = due;
    txd_insert(link, copy.handle, cycle + random_range(txd_delay_min[link], txd_delay_max[link]));
    if (fault_pct > 0 && random_range(0, 99) < fault_pct) begin
      extra_link = random_range(0, 3);
      quarantine[copy.handle] = 1'b1;
      extra_txds++;
      txd_insert(extra_link, copy.handle, cycle + random_range(0, 12));
    end
  endfunction

  // core clock: buffer manager, queue managers and checks
  always @(posedge clk) begin
    cycle++;
    if (!seeded) begin
      seeded = 1'b1;
      void'($urandom(seed + 7919));
    end
    if (started) begin
      if (!rst_n) begin
        core_reset_edge();
      end else begin
        core_edge();
      end
    end
  end

  task automatic core_reset_edge();
    if (!in_core_reset) begin
      in_core_reset = 1'b1;
      core_reset_count++;
      reset_fall_cycle = cycle;
      reset_neighbours();
    end
    if (cycle - reset_fall_cycle > RESET_ACT_CYCLES) begin
      if (desc_ready !== 1'b0 || txd_ready !== 4'b0000 || copy_valid !== 4'b0000 || free_valid !== 4'b0000) begin
        fail($sformatf("during the core reset: desc_ready %b txd_ready %b copy_valid %b free_valid %b",
                       desc_ready, txd_ready, copy_valid, free_valid));
      end
    end
    bm_valid_q <= 1'b0;
    qm_credit_q <= 4'b0000;
    qm_txd_valid_q <= 4'b0000;
  endtask

  task automatic core_edge();
    bit   reset_acted;
    logic [3:0] credit_next;
    longint rise_cycles;

    if (in_core_reset) begin
      in_core_reset = 1'b0;
      core_reset_rise_ns = $realtime;
      reset_rise_cycle = cycle;
      awaiting_desc_ready = 1'b1;
      awaiting_txd_ready = 1'b1;
    end
    reset_acted = (cycle - reset_fall_cycle > RESET_ACT_CYCLES);

    // ready after the sweep
    if (awaiting_desc_ready) begin
      if (desc_ready === 1'b1) begin
        awaiting_desc_ready = 1'b0;
        rise_cycles = cycle - reset_rise_cycle;
        if (rise_cycles > READY_AFTER_RESET) begin
          fail($sformatf("desc_ready rose %0d cycles after rst_n, bound %0d", rise_cycles, READY_AFTER_RESET));
        end
        if (rise_cycles <= SWEEP_CYCLES) begin
          fail($sformatf("desc_ready rose %0d cycles after rst_n, before a sweep of %0d cycles could end", rise_cycles,
                         SWEEP_CYCLES));
        end
        desc_ready_low_since = -1;
      end else if (cycle - reset_rise_cycle > READY_AFTER_RESET + 1) begin
        fail("desc_ready did not rise after the core reset");
        awaiting_desc_ready = 1'b0;
      end
    end
    if (awaiting_txd_ready) begin
      if (txd_ready !== 4'b0000 && cycle - reset_rise_cycle <= SWEEP_CYCLES) begin
        fail($sformatf("txd_ready %b %0d cycles after rst_n, before a sweep of %0d cycles could end", txd_ready,
                       cycle - reset_rise_cycle, SWEEP_CYCLES));
      end
      if (txd_ready === 4'b1111) begin
        awaiting_txd_ready = 1'b0;
        rise_cycles = cycle - reset_rise_cycle;
        if (rise_cycles > READY_AFTER_RESET) begin
          fail($sformatf("txd_ready rose %0d cycles after rst_n, bound %0d", rise_cycles, READY_AFTER_RESET));
        end
      end else if (cycle - reset_rise_cycle > READY_AFTER_RESET + 1) begin
        fail("txd_ready did not rise after the core reset");
        awaiting_txd_ready = 1'b0;
      end
    end
    if (awaiting_desc_ready || awaiting_txd_ready) begin
      if (copy_valid !== 4'b0000 || free_valid !== 4'b0000) begin
        fail($sformatf("copy_valid %b free_valid %b before the sweep ended", copy_valid, free_valid));
      end
    end
    // maintenance slots show as single cycles of desc_ready low
    if (!awaiting_desc_ready) begin
      if (desc_ready !== 1'b1) begin
        desc_ready_low_cycles++;
        if (slot_write_pending) begin
          model.write_word(slot_write_slice, slot_write_space, slot_write_word, slot_write_data);
          slot_write_pending = 1'b0;
        end
        if (desc_ready_low_since < 0) begin
          desc_ready_low_since = cycle;
        end
      end else begin
        if (desc_ready_low_since == cycle - 1) begin
          last_slot_cycle = cycle - 1;
        end
        desc_ready_low_since = -1;
      end
    end

    // descriptor transfer
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      model.accept(bm_desc, cycle);
      if (model.problem != "") begin
        model_fail("bench table: ");
      end
      accepted_total++;
      if (measure) begin
        window_desc++;
      end
      zero_accept_cycle[bm_desc.handle] = cycle;
      bm_pending = 1'b0;
    end

    // copies
    for (int k = 0; k < 4; k++) begin
      if (copy_valid[k] === 1'b1 && !awaiting_desc_ready && !awaiting_txd_ready) begin
        receive_copy(k, copy_t'(copy_data[k]));
      end else if (copy_valid[k] !== 1'b0 && copy_valid[k] !== 1'b1) begin
        fail($sformatf("copy%0d_valid is %b", k, copy_valid[k]));
      end
    end

    // transmit-done transfers
    for (int k = 0; k < 4; k++) begin
      if (txd_valid[k] === 1'b1 && txd_ready[k] !== 1'b1) begin
        link_wait[k]++;
        link_wait_max[k] = (link_wait[k] > link_wait_max[k]) ? link_wait[k] : link_wait_max[k];
      end else begin
        link_wait[k] = 0;
      end
      if (txd_valid[k] === 1'b1 && txd_ready[k] === 1'b1) begin
        link_transfers[k]++;
        model.decrement(txd_current[k], cycle);
        txd_busy[k] = 1'b0;
        txd_total++;
        if (measure) begin
          window_txd++;
        end
      end
    end
    if (!awaiting_txd_ready && reset_acted && txd_ready !== 4'b1111) begin
      hold_cycles++;
      if (forbid_hold) begin
        fail("txd_ready fell during the sustained workload");
        forbid_hold = 1'b0;
      end
    end

    // freed handles
    for (int k = 0; k < 4; k++) begin
      if (free_valid[k] === 1'b1 && !awaiting_desc_ready && !awaiting_txd_ready) begin
        check_free(k, int'(free_handle[k]));
      end else if (free_valid[k] !== 1'b0 && free_valid[k] !== 1'b1) begin
        fail($sformatf("free%0d_valid is %b", k, free_valid[k]));
      end
    end

    // next descriptor
    if (!bm_pending) begin
      if (bm_script.size() > 0) begin
        bm_desc = bm_script.pop_front();
        bm_pending = 1'b1;
      end else if (bm_random && (bm_limit < 0 || bm_generated < bm_limit) && random_range(0, 99) < bm_rate) begin
        int handle;
        handle = take_handle(bm_random_bank ? random_range(0, 3) : bm_bank, bm_sram);
        if (handle >= 0) begin
          bm_desc = random_descriptor(handle);
          bm_pending = 1'b1;
          bm_generated++;
        end
      end
    end
    bm_valid_q <= bm_pending;
    desc_data <= bm_desc;

    // credits and transmit-dones
    credit_next = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      if (!qm_credit_hold[k] && credit_due[k].size() > 0 && credit_due[k][0] <= cycle) begin
        void'(credit_due[k].pop_front());
        qm_held[k]--;
        credit_next[k] = 1'b1;
      end
      if (!txd_busy[k] && !qm_txd_hold[k] && txd_queue[k].size() > 0 && txd_queue[k][0].due <= cycle) begin
        txd_current[k] = txd_queue[k][0].handle;
        void'(txd_queue[k].pop_front());
        txd_busy[k] = 1'b1;
      end
      qm_txd_valid_q[k] <= txd_busy[k];
      txd_handle[k] <= txd_current[k][13:0];
    end
    qm_credit_q <= credit_next;
  endtask

  function automatic void check_free(int link, int handle);
    int latency;
    frees_total++;
    if (!model.check_free(link, handle)) begin
      model_fail("");
      return;
    end
    if (model.last_decrement[handle] >= 0 && model.last_decrement[handle] == model.zero_cycle[handle]) begin
      latency = int'(cycle - 1 - model.zero_cycle[handle]);
      if (handle == watch_handle) begin
        watch_latency = latency;
      end
      if (collect_latency) begin
        free_latency_samples++;
        if (latency > free_latency_max) begin
          free_latency_max = latency;
        end
        if (model.previous_decrement[handle] == model.last_decrement[handle] - 1) begin
          $display("latency: last transmit-done to free, handle %0d, previous one cycle ahead: %0d cycles",
                   handle, latency);
          free_latency_b2b_max = (latency > free_latency_b2b_max) ? latency : free_latency_b2b_max;
          free_latency_b2b_min = (latency < free_latency_b2b_min) ? latency : free_latency_b2b_min;
        end else if (model.previous_decrement[handle] < model.last_decrement[handle] - 12) begin
          $display("latency: last transmit-done to free, handle %0d, bank idle: %0d cycles", handle, latency);
          free_latency_idle_max = (latency > free_latency_idle_max) ? latency : free_latency_idle_max;
          free_latency_idle_min = (latency < free_latency_idle_min) ? latency : free_latency_idle_min;
        end else begin
          $display("latency: last transmit-done to free, handle %0d, previous %0d cycles ahead: %0d cycles",
                   handle, model.last_decrement[handle] - model.previous_decrement[handle], latency);
        end
      end
    end else if (model.zero_cycle[handle] == zero_accept_cycle[handle]) begin
      latency = int'(cycle - 1 - model.zero_cycle[handle]);
      if (collect_latency) begin
        $display("latency: descriptor with no copy to free, handle %0d: %0d cycles", handle, latency);
        zero_latency_max = (latency > zero_latency_max) ? latency : zero_latency_max;
        zero_latency_min = (latency < zero_latency_min) ? latency : zero_latency_min;
      end
      if (latency > ZERO_COPY_FREE_BOUND) begin
        fail($sformatf("handle %0d of a descriptor with no copy freed %0d cycles after acceptance, bound %0d",
                       handle, latency, ZERO_COPY_FREE_BOUND));
      end
    end
    model.last_decrement[handle] = -1;
    model.previous_decrement[handle] = -1;
    if (!quarantine[handle]) begin
      pool[handle & 15].push_back(handle);
    end
  endfunction

  // ring host and monitor on ring_clk
  logic [15:0] rx_flits [5];
  int          rx_count;
  logic [79:0] rx_packets [$];
  longint      rx_starts [$];
  longint      rx_first_edge;
  bit          ring_started;
  bit          ring_in_reset;
  bit          ring_reset_acting;
  longint      ring_cycle;
  longint      ring_reset_fall;
  longint      ring_reset_rise;
  bit          ring_quiet;
  bit          rx_gap_needed;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_started) begin
      if (!ring_rst_n && !ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_acting = 1'b1;
        ring_reset_count++;
        ring_reset_fall = ring_cycle;
      end
      if (ring_rst_n && ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_reset_rise = ring_cycle;
      end

      // the reset acts within a few edges; a packet cut there is dropped
      if (ring_reset_acting && ring_cycle - ring_reset_fall > RING_RESET_ACT_CYCLES) begin
        ring_reset_acting = ring_in_reset;
        rx_count = 0;
        rx_gap_needed = 1'b0;
        ring_quiet = 1'b1;
      end
      if (ring_in_valid === 1'b1) begin
        ring_quiet = 1'b0;
      end

      if (ring_out_valid === 1'b1) begin
        if (ring_quiet && ring_cycle - ring_reset_fall > RING_RESET_ACT_CYCLES) begin
          fail(ring_in_reset ? "ring_out_valid high during the ring reset"
                             : "ring_out_valid rose after a ring reset before any packet was sent");
          ring_quiet = 1'b0;
        end
        if (rx_gap_needed) begin
          fail("ring_out packets with no idle cycle between them");
        end
        rx_gap_needed = 1'b0;
        if (rx_count == 0) begin
          rx_first_edge = ring_cycle;
        end
        rx_flits[rx_count] = ring_out_data;
        rx_count++;
        if (rx_count == 5) begin
          rx_packets.push_back({rx_flits[4], rx_flits[3], rx_flits[2], rx_flits[1], rx_flits[0]});
          rx_starts.push_back(rx_first_edge);
          rx_count = 0;
          rx_gap_needed = 1'b1;
        end
      end else begin
        if (ring_out_valid !== 1'b0 && !ring_reset_acting) begin
          fail($sformatf("ring_out_valid is %b", ring_out_valid));
        end
        if (rx_count != 0 && !ring_reset_acting) begin
          fail($sformatf("ring_out packet of %0d flits", rx_count));
        end
        rx_count = 0;
        rx_gap_needed = 1'b0;
      end
    end
  end

  // access outcomes
  localparam int RING_OK = 0;
  localparam int RING_ABORTED = 1;
  localparam int RING_LOST = 2;

  int     ring_access_max;
  int     ring_accesses;

  function automatic logic [15:0] ring_header(bit response, int node, bit write, int space, int address);
    return {response, 3'(node), write, 2'(space), 9'(address)};
  endfunction

  // five flits of a request, changed at the falling edge away from the nodes' sampling edge
  task automatic send_request(input logic [15:0] flits [5], output longint last_edge, output bit reset_hit);
    reset_hit = 1'b0;
    do begin
      @(negedge ring_clk);
    end while (!ring_rst_n || ring_in_reset || ring_cycle - ring_reset_rise < host_resume);
    rx_packets.delete();
    rx_starts.delete();
    for (int i = 0; i < 5; i++) begin
      if (i > 0) begin
        @(negedge ring_clk);
      end
      if (!ring_rst_n) begin
        reset_hit = 1'b1;
        break;
      end
      host_valid_q = 1'b1;
      ring_in_data = flits[i];
    end
    last_edge = ring_cycle + 1;
    @(negedge ring_clk);
    host_valid_q = 1'b0;
    ring_in_data = 16'h0;
    if (!ring_rst_n) begin
      reset_hit = 1'b1;
    end
  endtask

  // one request and its response; the host keeps one request outstanding
  task automatic ring_access(input int node, input bit write, input int space, input int address,
                             input logic [63:0] data, input int bound, output logic [63:0] read_data,
                             output int status, output int latency);
    logic [15:0] flits [5];
    logic [79:0] packet;
    logic [15:0] header;
    longint      last_edge;
    bit          reset_hit;

    status = RING_LOST;
    read_data = '0;
    latency = 0;
    flits[0] = ring_header(1'b0, node, write, space, address);
    flits[1] = write ? data[15:0] : 16'h0;
    flits[2] = write ? data[31:16] : 16'h0;
    flits[3] = write ? data[47:32] : 16'h0;
    flits[4] = write ? data[63:48] : 16'h0;
    send_request(flits, last_edge, reset_hit);
    while (!reset_hit && rx_packets.size() == 0 && ring_cycle - last_edge < bound + 6) begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        reset_hit = 1'b1;
      end
    end
    if (reset_hit) begin
      return;
    end
    if (rx_packets.size() == 0) begin
      fail($sformatf("ring: no response within %0d ring cycles to node %0d space %0d address %0d %s, sent %0d ring cycles after ring_rst_n rose",
                     bound, node, space, address, write ? "write" : "read", last_edge - 4 - ring_reset_rise));
      return;
    end
    packet = rx_packets.pop_front();
    latency = int'(rx_starts.pop_front() - last_edge);
    ring_accesses++;
    if (latency > ring_access_max) begin
      ring_access_max = latency;
    end
    if (latency > bound) begin
      fail($sformatf("ring: response to node %0d space %0d address %0d began %0d ring cycles after the request, bound %0d",
                     node, space, address, latency, bound));
    end
    header = packet[15:0];
    read_data = packet[79:16];
    if (header == ring_header(1'b1, node, write, 3, address)) begin
      status = RING_ABORTED;
      if (read_data !== '0) begin
        fail($sformatf("ring: aborted access carries data %h", read_data));
      end
    end else if (header == ring_header(1'b1, node, write, space, address)) begin
      status = RING_OK;
      if (write && node < 4 && space < 2 && read_data !== data) begin
        fail($sformatf("ring: write response carries %h, written %h", read_data, data));
      end
    end else begin
      fail($sformatf("ring: response header %h to request %h", header, flits[0]));
    end
  endtask

  // table access through the ring, kept in the model
  task automatic table_write(int slice, int space, int word, logic [63:0] data);
    logic [63:0] read_data;
    int status;
    int latency;
    ring_access(slice, 1'b1, space, word, data, ring_bound, read_data, status, latency);
    if (status != RING_OK) begin
      fail($sformatf("ring: table write to slice %0d space %0d word %0d ended with status %0d",
                     slice, space, word, status));
    end
    @(negedge clk);
    model.write_word(slice, space, word, data);
  endtask

  // a write among sustained traffic, where the slot is the one cycle of desc_ready low
  task automatic slot_write(int slice, int space, int word, logic [63:0] data);
    logic [63:0] read_data;
    int status;
    int latency;
    longint low_before;
    @(negedge clk);
    slot_write_slice = slice;
    slot_write_space = space;
    slot_write_word = word;
    slot_write_data = data;
    slot_write_pending = 1'b1;
    low_before = desc_ready_low_cycles;
    ring_access(slice, 1'b1, space, word, data, ring_bound, read_data, status, latency);
    if (status != RING_OK) begin
      fail($sformatf("ring: table write to slice %0d space %0d word %0d ended with status %0d",
                     slice, space, word, status));
    end
    @(negedge clk);
    if (desc_ready_low_cycles - low_before != 1) begin
      fail($sformatf("desc_ready low for %0d cycles around one table write in the sustained workload",
                     desc_ready_low_cycles - low_before));
    end
    if (slot_write_pending) begin
      fail($sformatf("table write to slice %0d space %0d word %0d took no cycle of desc_ready", slice, space, word));
      slot_write_pending = 1'b0;
      model.write_word(slice, space, word, data);
    end
  endtask

  task automatic table_check(int slice, int space, int word);
    logic [63:0] read_data;
    int status;
    int latency;
    ring_access(slice, 1'b0, space, word, '0, ring_bound, read_data, status, latency);
    if (status != RING_OK) begin
      fail($sformatf("ring: read of slice %0d space %0d word %0d ended with status %0d", slice, space, word, status));
    end else if (model.word_known(slice, space, word) && read_data !== model.read_word(slice, space, word)) begin
      fail($sformatf("ring: slice %0d space %0d word %0d read %h, written %h", slice, space, word, read_data,
                     model.read_word(slice, space, word)));
    end
  endtask

  task automatic register_read(int address, output int value);
    logic [63:0] read_data;
    int status;
    int latency;
    ring_access(4, 1'b0, 2, address, '0, ring_bound, read_data, status, latency);
    value = int'(read_data[15:0]);
    if (status != RING_OK) begin
      fail($sformatf("ring: register %0d read ended with status %0d", address, status));
    end else if (read_data[63:16] !== '0) begin
      fail($sformatf("ring: register %0d reads %h, bits above 15 not zero", address, read_data));
    end
  endtask

  task automatic register_write(int address);
    logic [63:0] read_data;
    int status;
    int latency;
    ring_access(4, 1'b1, 2, address, 64'h0, ring_bound, read_data, status, latency);
    if (status != RING_OK) begin
      fail($sformatf("ring: register %0d write ended with status %0d", address, status));
    end
    @(negedge clk);
    model.clear_register(address);
  endtask

  task automatic check_error_counts(string when);
    int value;
    for (int a = 0; a < 8; a++) begin
      register_read(a, value);
      if (value != model.register_value(a)) begin
        fail($sformatf("%s: %s count of bank %0d reads %0d, model %0d", when, (a < 4) ? "underflow" : "overflow",
                       a % 4, value, model.register_value(a)));
      end
    end
  endtask

  // tables the runs use
  logic [31:0] node_shadow [4][ENTRIES];

  function automatic logic [31:0] head_entry(int count, int first);
    return {17'h0, 10'(first), 5'(count)};
  endfunction

  function automatic logic [31:0] node_entry(int port, int tag, int next);
    return {2'b00, 10'(next), 16'(tag), 4'(port)};
  endfunction

  task automatic write_heads(int slice, int group, logic [31:0] even, logic [31:0] odd);
    table_write(slice, 0, group >> 1, {odd, even});
  endtask

  task automatic write_nodes(int slice, int index, logic [31:0] even, logic [31:0] odd);
    node_shadow[slice][index] = even;
    node_shadow[slice][index + 1] = odd;
    table_write(slice, 1, index >> 1, {odd, even});
  endtask

  // groups 0 to 3: one port in each slice, nodes 0 to 3
  task automatic load_spread();
    for (int s = 0; s < 4; s++) begin
      write_nodes(s, 0, node_entry(random_range(0, 15), random_range(0, 65535), 0),
                        node_entry(random_range(0, 15), random_range(0, 65535), 1));
      write_nodes(s, 2, node_entry(random_range(0, 15), random_range(0, 65535), 2),
                        node_entry(random_range(0, 15), random_range(0, 65535), 3));
      write_heads(s, 0, head_entry(1, 0), head_entry(1, 1));
      write_heads(s, 2, head_entry(1, 2), head_entry(1, 3));
    end
  endtask

  // groups 4 and 5: no copy anywhere
  task automatic load_zero();
    for (int s = 0; s < 4; s++) begin
      write_heads(s, 4, head_entry(0, random_range(0, 1023)), {17'h1abc, head_entry(0, 77)} | 32'h8000);
    end
  endtask

  // groups 6 and 7: lists of 0 to 3 nodes, nodes 8 to 15
  int mixed_count [2][4] = '{'{1, 2, 3, 0}, '{0, 3, 1, 2}};

  task automatic load_mixed();
    for (int s = 0; s < 4; s++) begin
      write_nodes(s, 8, node_entry(random_range(0, 15), random_range(0, 65535), 9),
                        node_entry(random_range(0, 15), random_range(0, 65535), 10));
      write_nodes(s, 10, node_entry(random_range(0, 15), random_range(0, 65535), 11) | 32'hc000_0000,
                         node_entry(random_range(0, 15), random_range(0, 65535), 8));
      write_nodes(s, 12, node_entry(random_range(0, 15), random_range(0, 65535), 13),
                         node_entry(random_range(0, 15), random_range(0, 65535), 14));
      write_nodes(s, 14, node_entry(random_range(0, 15), random_range(0, 65535), 15),
                         node_entry(random_range(0, 15), random_range(0, 65535), 12));
      write_heads(s, 6, head_entry(mixed_count[0][s], 8), head_entry(mixed_count[1][s], 12));
    end
  endtask

  // group 8: 16 copies a slice round a list of four; group 9: 31 copies a slice of one node
  task automatic load_long();
    for (int s = 0; s < 4; s++) begin
      write_nodes(s, 16, node_entry(random_range(0, 15), random_range(0, 65535), 17),
                         node_entry(random_range(0, 15), random_range(0, 65535), 18));
      write_nodes(s, 18, node_entry(random_range(0, 15), random_range(0, 65535), 19),
                         node_entry(random_range(0, 15), random_range(0, 65535), 16));
      write_nodes(s, 20, node_entry(random_range(0, 15), random_range(0, 65535), 20),
                         node_entry(random_range(0, 15), random_range(0, 65535), 21));
      write_heads(s, 8, head_entry(16, 16), head_entry(31, 20));
    end
  endtask

  // group 12: two copies in slice 0 and one in each other slice; group 13: two copies in every slice
  task automatic load_doubles();
    for (int s = 0; s < 4; s++) begin
      write_nodes(s, 28, node_entry(random_range(0, 15), random_range(0, 65535), 29),
                         node_entry(random_range(0, 15), random_range(0, 65535), 28));
      write_heads(s, 12, head_entry((s == 0) ? 2 : 1, 28), head_entry(2, 28));
    end
  endtask

  // group 10: slices 0 and 1 only; group 11: slice 2 only
  task automatic load_pair();
    for (int s = 0; s < 4; s++) begin
      write_nodes(s, 24, node_entry(random_range(0, 15), random_range(0, 65535), 25),
                         node_entry(random_range(0, 15), random_range(0, 65535), 24));
      write_heads(s, 10, head_entry((s < 2) ? 1 : 0, 24), head_entry((s == 2) ? 1 : 0, 25));
    end
  endtask

  // sequencing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_desc_ready();
    int limit;
    limit = 0;
    @(negedge clk);
    while ((awaiting_desc_ready || in_core_reset) && limit < 10000) begin
      @(negedge clk);
      limit++;
    end
  endtask

  task automatic set_delays(int credit_min, int credit_max, int txd_min, int txd_max);
    for (int k = 0; k < 4; k++) begin
      credit_delay_min[k] = credit_min;
      credit_delay_max[k] = credit_max;
      txd_delay_min[k] = txd_min;
      txd_delay_max[k] = txd_max;
    end
  endtask

  task automatic traffic(int rate, int unicast_pct, int limit);
    @(negedge clk);
    bm_rate = rate;
    bm_unicast_pct = unicast_pct;
    bm_limit = limit;
    bm_generated = 0;
    bm_random = 1'b1;
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    bm_random = 1'b0;
  endtask

  function automatic bit quiet();
    if (bm_pending || bm_script.size() > 0 || (bm_random && (bm_limit < 0 || bm_generated < bm_limit))) begin
      return 1'b0;
    end
    if (model.outstanding_copies() != 0) begin
      return 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      if (txd_busy[k] || txd_queue[k].size() > 0) begin
        return 1'b0;
      end
    end
    return model.outstanding_frees() == 0;
  endfunction

  // everything sent is copied, done and freed
  task automatic drain(string what, int limit);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (!quiet()) begin
      fail($sformatf("%s: not drained after %0d cycles: descriptor pending %0d, copies owed %0d %0d %0d %0d, frees owed %0d (handle %0d, counter %0d), transmit-dones queued %0d %0d %0d %0d, txd_ready %b",
                     what, limit, bm_pending, model.expected[0].size(), model.expected[1].size(),
                     model.expected[2].size(), model.expected[3].size(), model.outstanding_frees(),
                     model.first_owed_free(), (model.first_owed_free() >= 0) ? model.count[model.first_owed_free()] : 0,
                     txd_queue[0].size(), txd_queue[1].size(), txd_queue[2].size(), txd_queue[3].size(), txd_ready));
    end
    // frees are checked when they appear; give late extra ones time to show
    wait_cycles(40);
  endtask

  task automatic send(descriptor_t d);
    @(negedge clk);
    bm_script.push_back(d);
  endtask

  // resets
  task automatic core_reset_pulse(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // a point between clock edges, so that reset edges never meet a clock edge
  task automatic off_edge();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  // sustained workload
  task automatic run_workload();
    int     warmup;
    int     window;
    real    window_start_ns;
    real    window_end_ns;
    int     value;
    warmup = 400;
    window = 3000;
    void'($value$plusargs("window=%d", window));
    load_spread();
    bm_groups = '{0, 1, 2, 3};
    set_delays(0, 0, 2, 2);
    @(negedge clk);
    forbid_hold = 1'b1;
    traffic(100, 0, -1);
    wait_cycles(warmup);
    window_desc = 0;
    window_copies = 0;
    window_txd = 0;
    measure = 1'b1;
    window_start_ns = $realtime;
    wait_cycles(window);
    measure = 1'b0;
    window_end_ns = $realtime;
    $display("FIGURE in_turn_desc_per_kcycle %0d", (window_desc * 1000) / window);
    $display("FIGURE in_turn_copies_per_kcycle %0d", (window_copies * 1000) / window);
    $display("FIGURE in_turn_decrements_per_kcycle %0d", (window_txd * 1000) / window);
    $display("FIGURE steady_from_ns %0d", longint'(window_start_ns));
    $display("FIGURE steady_to_ns %0d", longint'(window_end_ns));
    if (window_desc < window || window_copies < 4 * window || window_txd < 4 * window) begin
      fail($sformatf("sustained rate: %0d descriptors, %0d copies, %0d transmit-dones in %0d cycles",
                     window_desc, window_copies, window_txd, window));
    end
    stop_traffic();
    drain("workload", 3000);
    forbid_hold = 1'b0;
    for (int a = 8; a < 16; a++) begin
      register_read(a, value);
      if (value != 0) begin
        fail($sformatf("register %0d reads %0d after the workload, expected 0", a, value));
      end
    end
    check_error_counts("workload");

    credit_loop_rate(4, 6, 1'b1);
    credit_loop_rate(5, 7, 1'b0);
  endtask

  // The workload with queue managers that return each credit late, by the given cycles on links 0
  // and 1 and on links 2 and 3. At the specification's turnaround limits every link sends one copy a
  // cycle, and one cycle beyond them the loop of 13 cycles allows 12 copies in 13 cycles.
  task automatic credit_loop_rate(int near_delay, int far_delay, bit at_limit);
    int window;
    int copies [4];
    int expected;
    string phase;
    window = 1300;
    phase = at_limit ? "limit" : "over";
    expected = at_limit ? window : (window * 12) / 13;
    set_delays(0, 0, 2, 2);
    for (int k = 0; k < 4; k++) begin
      credit_delay_min[k] = (k < 2) ? near_delay : far_delay;
      credit_delay_max[k] = credit_delay_min[k];
      copies[k] = 0;
    end
    traffic(100, 0, -1);
    wait_cycles(400);
    repeat (window) begin
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        copies[k] += int'(copy_valid[k] === 1'b1);
      end
    end
    stop_traffic();
    drain($sformatf("credit loop %s", phase), 3000);
    for (int k = 0; k < 4; k++) begin
      $display("FIGURE credit_loop_%s_link%0d_copies_per_kcycle %0d", phase, k, (copies[k] * 1000) / window);
      if (copies[k] < expected - 2 || copies[k] > expected + 2) begin
        fail($sformatf("credit loop %s: link %0d sent %0d copies in %0d cycles, expected %0d", phase, k, copies[k],
                       window, expected));
      end
    end
  endtask

  // The sustained workload with handles in seeded random bank order, as the buffer manager reissues
  // them. Its rate is the sign-off figure; a rate below one descriptor a cycle is left to the goals, so
  // that the run itself judges only the outcomes.
  task automatic run_random_banks();
    int warmup;
    int window;
    longint hold_before;
    warmup = 400;
    window = 3000;
    load_spread();
    bm_groups = '{0, 1, 2, 3};
    set_delays(0, 0, 2, 2);
    bm_random_bank = 1'b1;
    traffic(100, 0, -1);
    wait_cycles(warmup);
    window_desc = 0;
    window_copies = 0;
    window_txd = 0;
    hold_before = hold_cycles;
    measure = 1'b1;
    wait_cycles(window);
    measure = 1'b0;
    $display("FIGURE desc_per_kcycle %0d", (window_desc * 1000) / window);
    $display("FIGURE copies_per_kcycle %0d", (window_copies * 1000) / window);
    $display("FIGURE decrements_per_kcycle %0d", (window_txd * 1000) / window);
    $display("FIGURE random_banks_txd_held_per_kcycle %0d", ((hold_cycles - hold_before) * 1000) / window);
    stop_traffic();
    bm_random_bank = 1'b0;
    drain("random bank order", 4000);
    check_error_counts("random bank order");
  endtask

  // The sustained workload with queue manager k answering first + k * step cycles after its copies.
  // At 2, 3, 4 and 5 the decrements of one handle arrive one at a time. At 0, 16, 32 and 48 the four
  // links carry four handles of one file of one bank in a cycle, which need four decrement credits
  // a loop, so no transmit-done may wait for a credit.
  task automatic run_staggered_answers(int first, int step);
    int warmup;
    int window;
    int value;
    warmup = 400;
    window = 3000;
    load_spread();
    bm_groups = '{0, 1, 2, 3};
    set_delays(0, 0, 2, 2);
    for (int k = 0; k < 4; k++) begin
      txd_delay_min[k] = first + k * step;
      txd_delay_max[k] = first + k * step;
    end
    for (int a = 8; a < 12; a++) begin
      register_write(a);
    end
    @(negedge clk);
    forbid_hold = 1'b1;
    traffic(100, 0, -1);
    wait_cycles(warmup);
    window_desc = 0;
    window_copies = 0;
    window_txd = 0;
    measure = 1'b1;
    wait_cycles(window);
    measure = 1'b0;
    $display("queue managers at %0d + %0d k cycles: %0d descriptors, %0d copies, %0d transmit-dones per 1000 cycles",
             first, step, (window_desc * 1000) / window, (window_copies * 1000) / window, (window_txd * 1000) / window);
    if (window_desc < window || window_copies < 4 * window || window_txd < 4 * window) begin
      fail($sformatf("sustained rate: %0d descriptors, %0d copies, %0d transmit-dones in %0d cycles",
                     window_desc, window_copies, window_txd, window));
    end
    stop_traffic();
    drain("staggered answers", 4000);
    forbid_hold = 1'b0;
    for (int b = 0; b < 4; b++) begin
      register_read(8 + b, value);
      if (step >= 16 && value != 0) begin
        fail($sformatf("queue managers %0d cycles apart: bank %0d counts %0d cycles of a transmit-done waiting for a credit",
                       step, b, value));
      end
    end
    check_error_counts("staggered answers");
  endtask

  // latencies of an idle design
  int  offsets [4][4] = '{'{0, 20, 40, 60}, '{0, 0, 20, 21}, '{0, 0, 0, 0}, '{0, 20, 20, 22}};

  task automatic wait_copies(int limit);
    int waited;
    waited = 0;
    while ((bm_pending || bm_script.size() > 0 || (bm_random && bm_limit >= 0 && bm_generated < bm_limit) ||
            model.outstanding_copies() > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (model.outstanding_copies() > 0) begin
      fail($sformatf("copies still owed after %0d cycles", limit));
    end
  endtask

  task automatic release_scheduled(int pattern);
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < txd_queue[k].size(); i++) begin
        txd_queue[k][i].due = cycle + 2 + offsets[pattern][k];
      end
      qm_txd_hold[k] = 1'b0;
    end
  endtask

  task automatic hold_txd(bit value);
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      qm_txd_hold[k] = value;
    end
  endtask

  task automatic run_latency();
    int handle;
    load_spread();
    load_zero();
    load_mixed();
    load_doubles();
    set_delays(0, 0, 0, 0);
    hold_txd(1'b1);
    collect_latency = 1'b1;
    for (int i = 0; i < 16; i++) begin
      handle = take_handle(i % 4, (i / 4) % 4);
      latency_mcast = 1'b1;
      send(make_descriptor(handle, 1'b1, i % 4, 0));
      wait_copies(200);
      wait_cycles(6);
      release_scheduled(i % 4);
      drain("latency", 400);
      hold_txd(1'b1);
    end
    for (int s = 0; s < 4; s++) begin
      handle = take_handle(s, -1);
      latency_mcast = 1'b0;
      send(make_descriptor(handle, 1'b0, random_range(0, 1023), 16 * s + random_range(0, 15)));
      wait_copies(200);
      wait_cycles(6);
      release_scheduled(0);
      drain("latency", 400);
      hold_txd(1'b1);
    end
    for (int i = 0; i < 4; i++) begin
      handle = take_handle(-1, -1);
      latency_mcast = 1'b0;
      send(make_descriptor(handle, 1'b1, 6 + (i % 2), 0));
      wait_copies(200);
      wait_cycles(6);
      release_scheduled(1);
      drain("latency", 400);
      hold_txd(1'b1);
    end

    // five copies, two from slice 0, and eight copies, two from each slice, of one handle
    for (int i = 0; i < 8; i++) begin
      handle = take_handle(i % 4, -1);
      latency_mcast = 1'b1;
      send(make_descriptor(handle, 1'b1, 12 + (i / 4), 0));
      wait_copies(200);
      wait_cycles(6);
      release_scheduled(2);
      drain("latency, doubled copies", 400);
      hold_txd(1'b1);
    end
    hold_txd(1'b0);
    for (int i = 0; i < 4; i++) begin
      send(make_descriptor(take_handle(i, -1), 1'b1, 4 + (i % 2), 0));
      drain("latency", 400);
    end
    collect_latency = 1'b0;
    $display("descriptor with no copy to free: %0d to %0d cycles", zero_latency_min, zero_latency_max);
    if (zero_latency_min != 15 || zero_latency_max != 15) begin
      fail($sformatf("descriptor with no copy to free on an idle bank %0d to %0d cycles, specified 15",
                     zero_latency_min, zero_latency_max));
    end
    $display("descriptor to first copy: multicast %0d to %0d cycles, all %0d at most",
             copy_latency_mcast_min, copy_latency_mcast_max, copy_latency_max);
    $display("transmit-done to free: idle %0d to %0d, previous one cycle ahead %0d to %0d, all %0d at most (%0d samples)",
             free_latency_idle_min, free_latency_idle_max, free_latency_b2b_min, free_latency_b2b_max,
             free_latency_max, free_latency_samples);
    $display("FIGURE desc_to_copy_cycles %0d", copy_latency_max);
    $display("FIGURE txd_to_free_cycles %0d", free_latency_max);
    if (copy_latency_max > 11) begin
      fail($sformatf("descriptor to copy latency %0d, bound 11", copy_latency_max));
    end
    if (copy_latency_mcast_min != 9 || copy_latency_mcast_max != 9) begin
      fail($sformatf("descriptor to copy latency of an idle slice %0d to %0d, specified 9",
                     copy_latency_mcast_min, copy_latency_mcast_max));
    end
    if (free_latency_max > 10) begin
      fail($sformatf("transmit-done to free latency %0d, bound 10", free_latency_max));
    end
    if (free_latency_idle_min != 9 || free_latency_idle_max != 9) begin
      fail($sformatf("transmit-done to free latency of an idle bank %0d to %0d, specified 9",
                     free_latency_idle_min, free_latency_idle_max));
    end
    if (free_latency_b2b_min != 9 || free_latency_b2b_max != 9) begin
      fail($sformatf("transmit-done to free latency after a decrement one cycle ahead %0d to %0d, specified 9",
                     free_latency_b2b_min, free_latency_b2b_max));
    end
  endtask

  // unicast, lists of every length, and descriptors with no copy
  task automatic run_replication();
    load_spread();
    load_zero();
    load_mixed();
    load_long();
    set_delays(0, 3, 0, 12);
    bm_groups = '{4, 5};
    traffic(30, 0, 40);
    drain("no-copy groups", 3000);
    bm_groups.delete();
    traffic(60, 100, 300);
    drain("unicast", 5000);
    bm_groups = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    set_delays(0, 6, 0, 25);
    traffic(70, 25, 500);
    drain("mixed lists", 20000);
    check_error_counts("replication");

    // unused bits are stored and read back
    for (int s = 0; s < 4; s++) begin
      table_check(s, 0, 2);
      table_check(s, 1, 5);
    end
  endtask

  // Lists over the whole of both tables. In each slice, pair p holds two lists in node words w and
  // w | 64, so their first nodes differ only in index bit 7, with w[8] = p and w[7] drawn. A list
  // goes on to the other entry of its word and then to one of the two entries of word w | 32. Each
  // pair's two groups share a head word, drawn from the lower half of the head table for pair 0 and
  // the upper half for pair 1.
  int wide_groups [$];
  int wide_words [4][$];

  task automatic load_wide();
    int          group;
    int          word;
    int          alias_word;
    int          third_word;
    int          side;
    int          count [2];
    int          first [2];
    logic [15:0] tag;
    logic [31:0] entries [2][2];
    logic [31:0] last_entries [2];
    wide_groups.delete();
    for (int pair = 0; pair < 2; pair++) begin
      group = 2 * random_range(8 + 256 * pair, 255 + 256 * pair);
      wide_groups.push_back(group);
      wide_groups.push_back(group + 1);
    end
    for (int s = 0; s < 4; s++) begin
      wide_words[s].delete();
      for (int pair = 0; pair < 2; pair++) begin
        word = 256 * pair + 128 * random_range(0, 1) + random_range(16, 31);
        alias_word = word | 64;
        third_word = word | 32;
        side = random_range(0, 1);
        tag = 16'($urandom);

        // list 0 starts in word, list 1 in its alias; their first tags always differ
        for (int list = 0; list < 2; list++) begin
          first[list] = 2 * ((list == 0) ? word : alias_word) + side;
          entries[list][side] = node_entry(random_range(0, 15), (list == 0) ? tag : ~tag, first[list] ^ 1);
          entries[list][side ^ 1] = node_entry(random_range(0, 15), random_range(0, 65535), 2 * third_word + list);
          last_entries[list] = node_entry(random_range(0, 15), random_range(0, 65535), first[list]);
          count[list] = random_range(1, 3);
        end

        // the alias word goes last, so that a write landing in the wrong word overwrites list 0
        write_nodes(s, 2 * third_word, last_entries[0], last_entries[1]);
        write_nodes(s, 2 * word, entries[0][0], entries[0][1]);
        write_nodes(s, 2 * alias_word, entries[1][0], entries[1][1]);
        write_heads(s, wide_groups[2 * pair], head_entry(count[0], first[0]) | {15'(s + 1), 17'h0},
                    head_entry(count[1], first[1]) | {15'(s + 5), 17'h0});
        wide_words[s].push_back(word);
        wide_words[s].push_back(alias_word);
      end
    end
  endtask

  // descriptors of the wide lists, then every word of each pair read back
  task automatic run_wide_lists();
    load_wide();
    set_delays(0, 3, 0, 12);
    bm_groups = wide_groups;
    traffic(70, 10, 200);
    drain("lists over the whole table", 6000);
    for (int s = 0; s < 4; s++) begin
      foreach (wide_words[s][i]) begin
        table_check(s, 1, wide_words[s][i]);
      end
    end
  endtask

  // Descriptors accepted with copy link k withheld, each making one copy in every slice. The link's
  // 16 credits and slice k's walk credits bound the count, and the walker holds one more walk
  // whose copy waits for a credit.
  localparam int WALK_CREDITS = 15;

  task automatic walk_room(int link, output int taken);
    longint accepted_before;
    @(negedge clk);
    qm_credit_hold[link] = 1'b1;
    accepted_before = accepted_total;
    for (int i = 0; i < 48; i++) begin
      bm_script.push_back(make_descriptor(take_handle(-1, -1), 1'b1, link, 0));
    end
    wait_cycles(300);
    taken = int'(accepted_total - accepted_before);
    @(negedge clk);
    qm_credit_hold[link] = 1'b0;
    drain("walk credits", 3000);
  endtask

  // A slot granted to one slice leaves the other slices' tables, copies and walk credits alone. In
  // the sustained workload each slice in turn takes a node write and a head write, and the other
  // three slices' words at the same addresses are read back.
  task automatic run_slot_separation();
    int          probe_word;
    int          head_word;
    int          room_before [4];
    int          room_after [4];
    logic [63:0] data;
    probe_word = 128 * random_range(0, 3) + 64 + 32 * random_range(0, 1) + random_range(0, 15);
    head_word = wide_groups[0] >> 1;
    set_delays(0, 0, 1, 3);
    for (int s = 0; s < 4; s++) begin
      table_write(s, 1, probe_word, {16'(s), 16'($urandom), 16'(s), 16'($urandom)});
    end
    for (int k = 0; k < 4; k++) begin
      walk_room(k, room_before[k]);
    end

    bm_groups = '{0, 1, 2, 3};
    traffic(100, 0, -1);
    wait_cycles(200);
    for (int s = 0; s < 4; s++) begin
      data = {16'(s + 8), 16'($urandom), 16'(s + 8), 16'($urandom)};
      slot_write(s, 1, probe_word, data);
      data = model.read_word(s, 0, head_word);
      slot_write(s, 0, head_word, {data[31:0] ^ 32'h0001_0000, data[63:32] ^ 32'h0001_0000});
      for (int k = 0; k < 4; k++) begin
        if (k != s) begin
          table_check(k, 1, probe_word);
          table_check(k, 0, head_word);
        end
      end
    end
    stop_traffic();
    drain("slots of every slice", 3000);

    for (int k = 0; k < 4; k++) begin
      walk_room(k, room_after[k]);
      $display("link %0d withheld: %0d descriptors accepted before the slots, %0d after", k, room_before[k],
               room_after[k]);
      if (room_before[k] != CREDITS + WALK_CREDITS + 1) begin
        fail($sformatf("link %0d withheld: %0d descriptors accepted, expected %0d credits, %0d queued walks and the one walk waiting for a credit",
                       k, room_before[k], CREDITS, WALK_CREDITS));
      end
      if (room_after[k] != room_before[k]) begin
        fail($sformatf("link %0d withheld: %0d descriptors accepted after slots of every slice, %0d before", k,
                       room_after[k], room_before[k]));
      end
    end
    check_error_counts("slots of every slice");
  endtask

  // queue managers that answer in the next cycle
  task automatic run_fast_answer();
    load_spread();
    load_mixed();
    load_pair();
    set_delays(0, 0, 0, 0);
    bm_groups = '{0, 1, 2, 3, 6, 7, 10, 11};
    traffic(100, 20, 1500);
    drain("next-cycle answers", 6000);
    bm_groups = '{10, 11};
    traffic(100, 50, 500);
    drain("next-cycle answers, single copies", 4000);
    check_error_counts("next-cycle answers");
  endtask

  // Stall counters, cleared before a phase with traffic for one bank. In every cycle in which a link's
  // ready is low its head waits for a credit, so the bank counts at least those cycles and the other
  // banks none.
  longint hold_mark;
  longint phase_start;

  task automatic clear_stall_counts();
    for (int a = 8; a < 12; a++) begin
      register_write(a);
    end
    @(negedge clk);
    hold_mark = hold_cycles;
    phase_start = cycle;
  endtask

  task automatic check_stall_counts(int bank, string what);
    int value;
    if (hold_cycles == hold_mark) begin
      fail($sformatf("%s: txd_ready never fell, so no transmit-done waited for a credit", what));
    end
    for (int b = 0; b < 4; b++) begin
      register_read(8 + b, value);
      if (b == bank && (value < ((hold_cycles - hold_mark > 65535) ? 65535 : hold_cycles - hold_mark) ||
                        value > cycle - phase_start)) begin
        fail($sformatf("%s: stall count of bank %0d reads %0d in a phase of %0d cycles, with txd_ready low %0d cycles",
                       what, b, value, cycle - phase_start, hold_cycles - hold_mark));
      end
      if (b != bank && value != 0) begin
        fail($sformatf("%s: stall count of bank %0d reads %0d, expected 0", what, b, value));
      end
      if (b == bank) begin
        $display("%s: stall count of bank %0d %0d, some txd_ready low %0d cycles", what, b, value,
                 hold_cycles - hold_mark);
      end
    end
  endtask

  // Every link that offered transmit-dones made progress. The bound is the longest wait that the
  // bank chapter's count gives for four links offering distinct handles of one file.
  localparam int LINK_WAIT_BOUND = 8;

  task automatic check_progress(string what, string figure);
    for (int k = 0; k < 4; k++) begin
      $display("FIGURE %s_link%0d_longest_wait %0d", figure, k, link_wait_max[k]);
      if (link_wait_max[k] > LINK_WAIT_BOUND) begin
        fail($sformatf("%s: link %0d waited %0d cycles with a transmit-done offered, bound %0d", what, k,
                       link_wait_max[k], LINK_WAIT_BOUND));
      end
      if (link_transfers[k] == 0) begin
        fail($sformatf("%s: link %0d transferred nothing", what, k));
      end
    end
  endtask

  task automatic rotate_and_release(int spacing);
    pending_txd_t entry;
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < k * spacing && txd_queue[k].size() > 0; r++) begin
        entry = txd_queue[k].pop_front();
        txd_queue[k].push_back(entry);
      end
      for (int i = 0; i < txd_queue[k].size(); i++) begin
        txd_queue[k][i].due = cycle;
      end
      qm_txd_hold[k] = 1'b0;
    end
  endtask

  task automatic run_hot_handle();
    int handle;
    int value;
    load_spread();
    load_long();
    set_delays(0, 1, 0, 0);

    // back-to-back decrements of one handle as its copies leave
    for (int i = 0; i < 4; i++) begin
      send(make_descriptor(take_handle(i, -1), 1'b1, 8, 0));
      drain("one handle, 64 copies", 2000);
    end

    // four decrements a cycle of one handle
    hold_txd(1'b1);
    handle = take_handle(-1, -1);
    send(make_descriptor(handle, 1'b1, 9, 0));
    wait_copies(2000);
    rotate_and_release(0);
    drain("one handle, 124 copies", 2000);

    // decrements spread over the counters of one SRAM
    clear_stall_counts();
    hold_txd(1'b1);
    bm_groups = '{0, 1, 2, 3};
    bm_bank = 0;
    bm_sram = 0;
    traffic(100, 0, 160);
    wait_copies(20000);
    for (int k = 0; k < 4; k++) begin
      link_transfers[k] = 0;
      link_wait_max[k] = 0;
    end
    rotate_and_release(40);
    register_read(12, value);
    if (value < 1 || value > 32) begin
      fail($sformatf("bank 0 reports %0d cache entries in use while its cache is full", value));
    end
    drain("one counter SRAM", 20000);
    check_stall_counts(0, "one counter SRAM");
    check_progress("four links, distinct handles of one counter SRAM", "one_file");

    // A transmit-done for idle bank 0 behind transfers for busy bank 1 on link 0. The link sends in
    // order, so the last decrement waits for bank 1's credits, and the bound does not apply.
    hold_txd(1'b1);
    handle = take_handle(0, -1);
    send(make_descriptor(handle, 1'b0, random_range(0, 1023), random_range(0, 15)));
    wait_copies(200);
    bm_bank = 1;
    bm_sram = 0;
    traffic(100, 0, 80);
    wait_copies(20000);
    @(negedge clk);
    for (int i = 0; i < txd_queue[0].size(); i++) begin
      if (txd_queue[0][i].handle == handle) begin
        pending_txd_t entry;
        entry = txd_queue[0][i];
        txd_queue[0].delete(i);
        txd_queue[0].insert(24, entry);
        break;
      end
    end
    watch_handle = handle;
    watch_latency = -1;
    rotate_and_release(40);
    drain("idle bank behind a busy one", 20000);
    $display("FIGURE head_of_line_txd_to_free_cycles %0d", watch_latency);
    if (watch_latency <= 9) begin
      fail($sformatf("last transmit-done of bank 0 behind 24 transfers for busy bank 1 freed after %0d cycles, so it did not wait",
                     watch_latency));
    end
    watch_handle = -1;
    bm_bank = -1;
    bm_sram = -1;
    check_error_counts("hot handle");
  endtask

  // last decrements of one bank, four a cycle, with descriptors of that bank alongside
  task automatic free_burst(int bank);
    string what;
    what = $sformatf("free burst of bank %0d", bank);
    set_delays(0, 1, 0, 0);
    clear_stall_counts();
    hold_txd(1'b1);
    bm_bank = bank;
    bm_sram = -1;
    bm_groups.delete();
    traffic(100, 100, 400);
    wait_copies(20000);
    rotate_and_release(1);
    bm_groups = '{0, 1, 2, 3};
    set_delays(0, 1, 0, 4);
    traffic(60, 50, 300);
    drain(what, 20000);
    check_stall_counts(bank, what);
  endtask

  // One counter SRAM of one bank: its file issues one RMW a cycle while four decrements arrive, so
  // the cache fills up. A handle returns on the next link a few places later and merges into its
  // waiting entry, descriptors of that SRAM spend the bank's credits, and surplus decrements of idle
  // counters of that SRAM wait among them.
  task automatic fill_cache(int bank, int sram, int spacing);
    string what;
    int handle;
    pending_txd_t entry;
    what = $sformatf("cache of bank %0d filled from counter SRAM %0d, spacing %0d", bank, sram, spacing);
    set_delays(0, 1, 0, 0);
    clear_stall_counts();
    hold_txd(1'b1);
    bm_bank = bank;
    bm_sram = sram;
    bm_groups = '{0, 1, 2, 3};
    traffic(100, 0, 64);
    wait_copies(20000);
    rotate_and_release(spacing);
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      for (int p = 6 + 3 * k; p < txd_queue[k].size(); p += 13) begin
        handle = take_handle(bank, sram);
        quarantine[handle] = 1'b1;
        entry.handle = handle;
        entry.due = cycle;
        txd_queue[k].insert(p, entry);
      end
    end
    bm_groups = '{0, 1, 2, 3, 4, 5};
    traffic(100, 0, 48);
    drain(what, 20000);
    check_stall_counts(bank, what);
  endtask

  // a handle drawn at random from one pool, so that every key bit takes both values
  function automatic int take_random_handle(int bank, int sram);
    int index;
    int position;
    int handle;
    index = bank + 4 * sram;
    if (pool[index].size() == 0) begin
      return -1;
    end
    position = random_range(0, pool[index].size() - 1);
    handle = pool[index][position];
    pool[index].delete(position);
    return handle;
  endfunction

  // The cache of one bank filled to its highest entries. Eight last transmit-dones in four files fill
  // the free queue, and after a gap a burst of distinct last transmit-dones, four a cycle, meets the
  // queue rule as hold rises. Descriptors that spend the bank's credits during the burst put
  // increments of several counts among the entries, handles with two copies merge into a change of
  // -2, and surplus transmit-dones merge into entries without an increment. Every freed handle and
  // error count is checked at the ports.
  task automatic fill_top(int bank, int gap, int increments_at, bit pairs);
    string what;
    int    lead [$];
    int    burst [$];
    int    paired [$];
    int    handle;
    int    start;
    int    slot;
    int    count_groups [5] = '{8, 9, 0, 6, 10};
    pending_txd_t entry;
    what = $sformatf("top entries of bank %0d, gap %0d, increments from cycle %0d%s", bank, gap, increments_at,
                     pairs ? ", pairs" : "");
    set_delays(0, 1, 300, 400);
    hold_txd(1'b1);
    for (int i = 0; i < 8; i++) begin
      lead.push_back(take_random_handle(bank, i % 4));
    end
    for (int i = 0; i < 64; i++) begin
      burst.push_back(take_random_handle(bank, random_range(0, 3)));
    end
    for (int i = 0; i < (pairs ? 6 : 0); i++) begin
      paired.push_back(take_random_handle(bank, random_range(0, 3)));
    end
    foreach (lead[i]) begin
      send(make_descriptor(lead[i], 1'b0, random_range(0, 1023), random_range(0, 63)));
    end
    foreach (burst[i]) begin
      send(make_descriptor(burst[i], 1'b0, random_range(0, 1023), random_range(0, 63)));
    end
    foreach (paired[i]) begin
      send(make_descriptor(paired[i], 1'b1, 10, 0));
    end
    wait_copies(20000);
    wait_cycles(20);

    // the transmit-dones, scheduled afresh
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      txd_queue[k].delete();
    end
    start = int'(cycle) + 12;
    foreach (lead[i]) begin
      txd_insert(i % 4, lead[i], start + i / 4);
    end
    slot = 0;
    foreach (burst[i]) begin
      if (pairs && i % 8 == 3 && paired.size() > 0) begin
        handle = paired.pop_front();
        txd_insert(slot % 4, handle, start + 2 + gap + slot / 4);
        txd_insert((slot + 1) % 4, handle, start + 2 + gap + slot / 4);
        slot += 2;
      end
      txd_insert(slot % 4, burst[i], start + 2 + gap + slot / 4);
      slot++;
    end

    // surplus transmit-dones of idle counters, two of a handle in consecutive cycles, so that the
    // second merges into an entry that holds no increment
    for (int p = 0; p < (pairs ? 6 : 0); p++) begin
      handle = take_random_handle(bank, random_range(0, 3));
      quarantine[handle] = 1'b1;
      txd_insert(p % 4, handle, start + 3 + gap + 3 * p);
      txd_insert((p + 1) % 4, handle, start + 4 + gap + 3 * p);
    end

    for (int k = 0; k < 4; k++) begin
      qm_txd_hold[k] = 1'b0;
    end

    // Five descriptors of the bank spend its credits, and their increments reach the cache while the
    // burst keeps the bank from granting new ones, so no credit is held at the top of the fill.
    while (cycle < start + increments_at) begin
      @(negedge clk);
    end
    for (int i = 0; i < 5; i++) begin
      handle = take_random_handle(bank, random_range(0, 3));
      bm_script.push_back(make_descriptor(handle, 1'b1, count_groups[i], 0));
    end
    drain(what, 20000);
  endtask

  // The cache of one bank held at the most entries that its count allows. Distinct last
  // transmit-dones of one counter SRAM arrive four a cycle while descriptors of that SRAM reach the
  // bank one a cycle. The file issues one RMW a cycle against one increment a cycle, so the count
  // stays at the depth, no decrement credit is granted and the groups in flight all take entries.
  task automatic fill_depth(int bank, int sram);
    string what;
    int    burst [$];
    int    handle;
    int    start;
    what = $sformatf("cache of bank %0d at its depth from counter SRAM %0d", bank, sram);
    set_delays(0, 1, 300, 400);
    hold_txd(1'b1);
    for (int i = 0; i < 64; i++) begin
      burst.push_back(take_random_handle(bank, sram));
    end
    foreach (burst[i]) begin
      send(make_descriptor(burst[i], 1'b0, random_range(0, 1023), random_range(0, 63)));
    end
    wait_copies(20000);
    wait_cycles(20);

    // the burst four a cycle, and descriptors of the same SRAM one a cycle ahead of it
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      txd_queue[k].delete();
    end
    start = int'(cycle) + 16;
    foreach (burst[i]) begin
      txd_insert(i % 4, burst[i], start + i / 4);
    end
    for (int k = 0; k < 4; k++) begin
      qm_txd_hold[k] = 1'b0;
    end
    fill_depth_bank = bank;
    for (int i = 0; i < 48; i++) begin
      handle = take_random_handle(bank, sram);
      bm_script.push_back(make_descriptor(handle, 1'b0, random_range(0, 1023), random_range(0, 63)));
    end
    drain(what, 20000);
    fill_depth_bank = -1;
  endtask

  // A descriptor of one copy whose handle gets two surplus transmit-dones: one among a burst of last
  // transmit-dones of the same counter SRAM on links 1 to 3, so that it takes an entry of its own,
  // and one on link 0, due offset cycles after the acceptance, which meets the increment in the
  // match stage and merges into that entry with it. Whatever the merges, the outcome table frees the
  // handle once and adds both surpluses to the underflow count.
  task automatic surplus_with_increment(int bank, int offset, int surplus_place);
    string what;
    int    burst [$];
    int    handle;
    int    start;
    int    place;
    int    waited;
    what = $sformatf("surplus merged with the increment in bank %0d, link 0 due %0d cycles after acceptance, burst place %0d",
                     bank, offset, surplus_place);
    set_delays(0, 1, 60, 80);
    hold_txd(1'b1);
    for (int i = 0; i < 12; i++) begin
      burst.push_back(take_random_handle(bank, 0));
    end
    foreach (burst[i]) begin
      send(make_descriptor(burst[i], 1'b0, random_range(0, 1023), random_range(0, 63)));
    end
    wait_copies(20000);
    wait_cycles(20);
    handle = take_random_handle(bank, 0);
    quarantine[handle] = 1'b1;

    // the burst, with the first surplus at its place
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      txd_queue[k].delete();
      qm_txd_hold[k] = 1'b0;
    end
    start = int'(cycle) + 2;
    place = 0;
    foreach (burst[i]) begin
      if (place == surplus_place) begin
        txd_insert(1 + place % 3, handle, start + place / 3);
        place++;
      end
      txd_insert(1 + place % 3, burst[i], start + place / 3);
      place++;
    end

    // the descriptor, and the second surplus timed from its acceptance
    bm_script.push_back(make_descriptor(handle, 1'b0, random_range(0, 1023), random_range(0, 63)));
    waited = 0;
    while (zero_accept_cycle[handle] != cycle && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (zero_accept_cycle[handle] != cycle) begin
      fail($sformatf("%s: descriptor not accepted after %0d cycles", what, waited));
    end
    txd_insert(0, handle, cycle + offset);
    drain(what, 4000);
  endtask

  // As fill_depth, with every handle of the burst in a descriptor of two copies whose second
  // transmit-done follows the first on the same link, gap rows later, so that it merges into an
  // entry near the top of the cache
  task automatic fill_merges(int bank, int sram, int gap);
    string what;
    int    burst [$];
    int    handle;
    int    start;
    what = $sformatf("merges in the cache of bank %0d at its depth from counter SRAM %0d, second transmit-done %0d rows later",
                     bank, sram, gap);
    set_delays(0, 1, 300, 400);
    hold_txd(1'b1);
    for (int i = 0; i < 64; i++) begin
      burst.push_back(take_random_handle(bank, sram));
    end
    foreach (burst[i]) begin
      send(make_descriptor(burst[i], 1'b1, 10, 0));
    end
    wait_copies(20000);
    wait_cycles(20);

    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      txd_queue[k].delete();
    end
    start = int'(cycle) + 16;
    foreach (burst[i]) begin
      txd_insert(i % 4, burst[i], start + i / 4);
      txd_insert(i % 4, burst[i], start + i / 4 + gap);
    end
    for (int k = 0; k < 4; k++) begin
      qm_txd_hold[k] = 1'b0;
    end
    for (int i = 0; i < 48; i++) begin
      handle = take_random_handle(bank, sram);
      bm_script.push_back(make_descriptor(handle, 1'b0, random_range(0, 1023), random_range(0, 63)));
    end
    drain(what, 20000);
  endtask

  // The cache of one bank filled from one counter SRAM by last transmit-dones on links 1 to 3, then
  // kept full below entry 15 by the increments of descriptors of that SRAM, one a cycle, while three
  // decrement credits wait unused at the port. When the increment of the descriptor at index reaches
  // the match stage, a surplus of its own handle arrives on link 1 and a surplus of an idle counter
  // on link 0. The link 0 group takes the free entry below, and the group of link 1 and the
  // increment takes entry 15 with a counter of zero and a change of zero, so only its increment
  // mark frees the handle.
  task automatic surplus_pair_at_top(int bank, int sram, int index);
    string what;
    int    burst [$];
    int    stream [$];
    int    handle;
    int    idle_handle;
    int    start;
    int    waited;
    what = $sformatf("surplus pair with increment %0d of counter SRAM %0d in bank %0d, cache held below entry 15",
                     index, sram, bank);
    set_delays(0, 1, 300, 400);
    hold_txd(1'b1);
    for (int i = 0; i < 30; i++) begin
      burst.push_back(take_random_handle(bank, sram));
    end
    foreach (burst[i]) begin
      send(make_descriptor(burst[i], 1'b0, random_range(0, 1023), random_range(0, 63)));
    end
    wait_copies(20000);
    wait_cycles(20);

    // the burst three a cycle
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      txd_queue[k].delete();
    end
    start = int'(cycle) + 16;
    foreach (burst[i]) begin
      txd_insert(1 + i % 3, burst[i], start + i / 3);
    end
    for (int k = 0; k < 4; k++) begin
      qm_txd_hold[k] = 1'b0;
    end

    // descriptors of the same SRAM from ten cycles into the burst
    while (cycle < start + 10) begin
      @(negedge clk);
    end
    for (int i = 0; i < 48; i++) begin
      stream.push_back(take_random_handle(bank, sram));
      bm_script.push_back(make_descriptor(stream[i], 1'b0, random_range(0, 1023), random_range(0, 63)));
    end
    handle = stream[index];
    quarantine[handle] = 1'b1;
    idle_handle = take_random_handle(bank, (sram + 1) % 4);
    quarantine[idle_handle] = 1'b1;

    // both surpluses five cycles after the acceptance, which brings them to the lane registers with
    // the increment in the bank's increment register
    waited = 0;
    while (zero_accept_cycle[handle] != cycle && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (zero_accept_cycle[handle] != cycle) begin
      fail($sformatf("%s: descriptor not accepted after %0d cycles", what, waited));
    end
    txd_insert(1, handle, cycle + 5);
    txd_insert(0, idle_handle, cycle + 5);
    drain(what, 20000);
  endtask

  task automatic run_free_burst();
    load_spread();
    load_zero();
    load_mixed();
    load_long();
    load_pair();
    for (int b = 0; b < 4; b++) begin
      free_burst(b);
      fill_cache(b, 3 - b, 8);
      fill_cache(b, b, 5);
      fill_cache(b, (b + 1) % 4, 3);
      fill_cache(b, (b + 2) % 4, 11);
      for (int trial = 0; trial < 8; trial++) begin
        fill_top(b, trial % 4, 3 * (trial / 4), trial[0]);
      end
      fill_depth(b, b);
      fill_depth(b, 3 - b);
    end
    bm_bank = -1;
    bm_sram = -1;
    check_error_counts("free burst");

    // an increment joins a waiting entry that holds only a surplus (entry 6 of bank 2)
    for (int place = 7; place <= 8; place++) begin
      for (int offset = 3; offset <= 6; offset++) begin
        surplus_with_increment(2, offset, place);
      end
    end

    // merges into entries near the top (entry 16 of bank 3)
    fill_merges(3, 1, 1);
    fill_merges(3, 2, 2);

    // an increment in a group led by link 1 takes entry 15 (bank 2)
    surplus_pair_at_top(2, 1, 4);
    surplus_pair_at_top(2, 1, 10);
    check_error_counts("cache corners");
  endtask

  // counter errors from a faulty queue manager and a faulty buffer manager
  task automatic run_counter_errors();
    int handles [$];
    int handle;
    int value;
    pending_txd_t entry;
    load_spread();
    load_long();
    load_pair();
    set_delays(0, 1, 0, 3);

    // two copies and four transmit-dones in one cycle
    hold_txd(1'b1);
    handles.delete();
    for (int i = 0; i < 8; i++) begin
      handle = take_handle(i % 4, -1);
      quarantine[handle] = 1'b1;
      handles.push_back(handle);
      send(make_descriptor(handle, 1'b1, 10, 0));
    end
    wait_copies(2000);
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      txd_queue[0][i].due = cycle + 2 + 4 * i;
      txd_queue[1][i].due = cycle + 2 + 4 * i;
      txd_insert(2, handles[i], cycle + 2 + 4 * i);
      txd_insert(3, handles[i], cycle + 2 + 4 * i);
    end
    hold_txd(1'b0);
    drain("merged past zero", 2000);

    // an extra transmit-done one cycle after the last
    hold_txd(1'b1);
    handles.delete();
    for (int i = 0; i < 8; i++) begin
      handle = take_handle(i % 4, -1);
      quarantine[handle] = 1'b1;
      handles.push_back(handle);
      send(make_descriptor(handle, 1'b1, 10, 0));
    end
    wait_copies(2000);
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      txd_queue[0][i].due = cycle + 2 + 5 * i;
      txd_queue[1][i].due = cycle + 2 + 5 * i;
      txd_insert(2, handles[i], cycle + 3 + 5 * i);
    end
    hold_txd(1'b0);
    drain("extra after the last", 2000);

    // decrements of counters at zero
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      handle = take_handle(i % 4, -1);
      quarantine[handle] = 1'b1;
      txd_insert(i % 4, handle, cycle + 2 + i);
    end
    drain("counters at zero", 2000);
    check_error_counts("single errors");

    // 75 surplus transmit-dones of one free handle on every link, which merge into one change of
    // -300; a bank adds at most 255 to its underflow count in a cycle
    for (int a = 0; a < 4; a++) begin
      register_write(a);
    end
    handle = take_handle(1, -1);
    quarantine[handle] = 1'b1;
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 75; n++) begin
        txd_insert(k, handle, cycle + 2);
      end
    end
    drain("surplus on four links", 2000);
    register_read(1, value);
    $display("FIGURE surplus_300_underflow_added %0d", value);
    if (value != 255) begin
      fail($sformatf("300 merged surplus transmit-dones raised the underflow count of bank 1 by %0d, specified 255", value));
    end
    for (int a = 0; a < 4; a++) begin
      register_write(a);
    end
    check_error_counts("after the surplus");

    // one handle in three descriptors of 124 copies
    hold_txd(1'b1);
    handle = take_handle(2, -1);
    quarantine[handle] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send(make_descriptor(handle, 1'b1, 9, 0));
    end
    wait_copies(5000);
    wait_cycles(50);
    hold_txd(1'b0);
    drain("overflow", 5000);
    check_error_counts("overflow");

    // extra transmit-dones at random
    bm_groups = '{0, 1, 2, 3, 10, 11};
    set_delays(0, 3, 0, 10);
    fault_pct = 4;
    traffic(60, 20, 400);
    drain("faulty queue manager", 8000);
    fault_pct = 0;
    $display("extra transmit-dones sent: %0d", extra_txds);
    check_error_counts("faulty queue manager");

    // a write clears
    for (int a = 0; a < 8; a++) begin
      register_write(a);
    end
    check_error_counts("after clearing");
    for (int a = 12; a < 20; a++) begin
      register_read(a, value);
      if (value != 0) begin
        fail($sformatf("register %0d reads %0d when idle, expected 0", a, value));
      end
    end
  endtask

  // ring accesses among traffic
  task automatic random_ring_accesses(int count, output int table_accesses);
    int slice;
    int space;
    int word;
    int value;
    logic [63:0] data;
    table_accesses = 0;
    for (int i = 0; i < count; i++) begin
      slice = random_range(0, 3);
      space = random_range(0, 1);
      case (random_range(0, 3))
        0: begin
          word = random_range(0, 1);
          table_check(slice, space, word);
          table_accesses += 1;
        end
        1: begin
          word = 400 + random_range(0, 7);
          data = {$urandom, $urandom};
          table_write(slice, space, word, data);
          table_check(slice, space, word);
          table_accesses += 2;
        end
        2: begin
          word = random_range(0, 1);
          table_write(slice, space, word, model.read_word(slice, space, word));
          table_accesses += 1;
        end
        default: begin
          register_read(random_range(0, 15), value);
        end
      endcase
    end
  endtask

  task automatic run_ring_traffic();
    logic [63:0] word;
    logic [31:0] entry;
    longint      slot_before;
    int          waited;
    bit          write_done;
    longint      low_before;
    int          table_accesses;
    logic [63:0] read_data;
    int          status;
    int          latency;
    load_spread();
    load_mixed();
    set_delays(0, 0, 1, 3);

    // reads and writes of both tables in the sustained workload, one slot each
    bm_groups = '{0, 1, 2, 3};
    traffic(100, 0, -1);
    wait_cycles(200);
    low_before = desc_ready_low_cycles;
    random_ring_accesses(24, table_accesses);
    wait_cycles(20);
    $display("ring accesses in the workload: longest %0d ring cycles, bound %0d", ring_access_max, ring_bound);
    if (desc_ready_low_cycles - low_before != table_accesses) begin
      fail($sformatf("%0d table accesses in the sustained workload held desc_ready low for %0d cycles",
                     table_accesses, desc_ready_low_cycles - low_before));
    end

    // a new head entry for group 2, group 3 sharing its word
    for (int s = 0; s < 4; s++) begin
      write_nodes(s, 30, node_entry(random_range(0, 15), random_range(0, 65535), 31),
                         node_entry(random_range(0, 15), random_range(0, 65535), 30));
      @(negedge clk);
      bm_excluded_group = 2;
      entry = head_entry(1, 30);
      word = {model.head[s][3], entry};
      table_write(s, 0, 1, word);
      @(negedge clk);
      bm_excluded_group = -1;
      table_check(s, 0, 1);
      wait_cycles(100);
    end

    // a new node for group 0, group 1's node sharing its word
    for (int s = 0; s < 4; s++) begin
      @(negedge clk);
      bm_excluded_group = 0;
      entry = node_entry(random_range(0, 15), random_range(0, 65535), 0);
      word = {model.node[s][1], entry};
      table_write(s, 1, 0, word);
      @(negedge clk);
      bm_excluded_group = -1;
      table_check(s, 1, 0);
      wait_cycles(100);
    end
    // writes of entries in use: descriptors before the slot see the old, after it the new
    for (int s = 0; s < 4; s++) begin
      slot_write(s, 0, 0, {head_entry(1, 0), head_entry(1, 1)});
      wait_cycles(60);
      slot_write(s, 1, 1, {node_entry(random_range(0, 15), random_range(0, 65535), 3),
                           node_entry(random_range(0, 15), random_range(0, 65535), 2)});
      wait_cycles(60);
      slot_write(s, 0, 0, {head_entry(1, 1), head_entry(1, 0)});
      wait_cycles(60);
    end
    stop_traffic();
    drain("ring accesses in the workload", 3000);

    // a node write behind walks queued on a stalled copy link
    @(negedge clk);
    qm_credit_hold[1] = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send(make_descriptor(take_handle(-1, -1), 1'b1, 6, 0));
    end
    wait_cycles(150);
    if (qm_held[1] != CREDITS) begin
      fail($sformatf("stalled link 1 holds %0d copies, expected %0d", qm_held[1], CREDITS));
    end
    slot_before = last_slot_cycle;
    word = {node_entry(random_range(0, 15), random_range(0, 65535), 10),
            node_entry(random_range(0, 15), random_range(0, 65535), 9)};
    write_done = 1'b0;
    fork
      begin
        ring_access(1, 1'b1, 1, 4, word, ring_bound, read_data, status, latency);
        if (status != RING_OK) begin
          fail("node write behind queued walks did not complete");
        end
        write_done = 1'b1;
      end
    join_none
    waited = 0;
    while (last_slot_cycle == slot_before && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (last_slot_cycle == slot_before) begin
      fail("no maintenance slot within 1000 cycles of a node write");
    end
    @(negedge clk);
    model.write_word(1, 1, 4, word);
    for (int i = 0; i < 4; i++) begin
      send(make_descriptor(take_handle(-1, -1), 1'b1, 6, 0));
    end
    wait_cycles(100);
    @(negedge clk);
    qm_credit_hold[1] = 1'b0;
    while (!write_done) begin
      @(negedge ring_clk);
    end
    drain("node write behind a stalled link", 3000);
    table_check(1, 1, 4);

    // a ring access to slice 2 while slice 0 is stalled
    @(negedge clk);
    qm_credit_hold[0] = 1'b1;
    bm_groups = '{0, 1, 2, 3};
    traffic(100, 0, -1);
    waited = 0;
    while (!(desc_ready_low_since >= 0 && cycle - desc_ready_low_since > 100) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 3000) begin
      fail("desc_ready did not fall with copy link 0 stalled");
    end
    table_check(2, 0, 0);
    table_check(2, 1, 0);
    table_write(2, 1, 1, model.read_word(2, 1, 1));
    table_write(2, 0, 1, model.read_word(2, 0, 1));
    stop_traffic();
    @(negedge clk);
    qm_credit_hold[0] = 1'b0;
    drain("stalled slice 0", 3000);
    check_error_counts("ring traffic");

    // space 2 of a slice, and a node that does not exist
    ring_access(3, 1'b0, 2, 5, '0, ring_bound, read_data, status, latency);
    if (status != RING_OK || read_data !== '0) begin
      fail($sformatf("space 2 of slice 3: status %0d data %h", status, read_data));
    end
    ring_access(1, 1'b1, 2, 5, 64'h1234_5678_9abc_def0, ring_bound, read_data, status, latency);
    if (status != RING_OK || read_data !== '0) begin
      fail($sformatf("space 2 write to slice 1: status %0d data %h, expected zero data", status, read_data));
    end
    check_missing_nodes();

    // the top's table spaces hold nothing
    for (int space = 0; space < 2; space++) begin
      ring_access(4, 1'b1, space, 5, 64'h0123_4567_89ab_cdef, ring_bound, read_data, status, latency);
      if (status != RING_OK || read_data !== '0) begin
        fail($sformatf("space %0d write to the top: status %0d data %h, expected zero data", space, status, read_data));
      end
      ring_access(4, 1'b0, space, 5, '0, ring_bound, read_data, status, latency);
      if (status != RING_OK || read_data !== '0) begin
        fail($sformatf("space %0d read of the top: status %0d data %h, expected zero data", space, status, read_data));
      end
    end
  endtask

  // a request that no node serves leaves nothing at ring_out, and the ring goes on
  task automatic check_missing_nodes();
    logic [15:0] flits [5];
    longint      last_edge;
    bit          reset_hit;
    for (int node = 5; node < 8; node++) begin
      flits[0] = ring_header(1'b0, node, node[0], node - 5, 17 + node);
      for (int i = 1; i < 5; i++) begin
        flits[i] = 16'($urandom);
      end
      send_request(flits, last_edge, reset_hit);
      while (ring_cycle - last_edge < ring_bound + 6) begin
        @(negedge ring_clk);
      end
      if (rx_packets.size() != 0) begin
        fail($sformatf("a request for node %0d left ring_out as %h", node, rx_packets[0]));
      end
      table_check(node - 5, 1, 0);
    end
  endtask

  // copy credits withheld and returned
  task automatic wait_desc_stall(string what);
    int waited;
    waited = 0;
    while (!(desc_ready_low_since >= 0 && cycle - desc_ready_low_since > 50) && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 5000) begin
      fail($sformatf("%s: desc_ready did not fall", what));
    end
  endtask

  task automatic run_credit_stall();
    int link;
    load_spread();
    load_mixed();
    load_long();
    set_delays(0, 2, 0, 10);
    bm_groups = '{0, 1, 2, 3, 6, 7, 8};
    traffic(80, 15, -1);
    wait_cycles(300);

    @(negedge clk);
    qm_credit_hold[2] = 1'b1;
    wait_desc_stall("link 2 without credits");
    if (qm_held[2] != CREDITS) begin
      fail($sformatf("link 2 stalled with %0d copies sent, expected %0d", qm_held[2], CREDITS));
    end
    wait_cycles(200);
    @(negedge clk);
    qm_credit_hold[2] = 1'b0;
    wait_cycles(400);

    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      qm_credit_hold[k] = 1'b1;
    end
    wait_desc_stall("every link without credits");
    if (qm_held[0] != CREDITS && qm_held[1] != CREDITS && qm_held[2] != CREDITS && qm_held[3] != CREDITS) begin
      fail($sformatf("every link stalled, with %0d %0d %0d %0d copies sent, none at %0d", qm_held[0], qm_held[1],
                     qm_held[2], qm_held[3], CREDITS));
    end
    wait_cycles(200);
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      qm_credit_hold[k] = 1'b0;
    end
    wait_cycles(300);

    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      link = random_range(0, 3);
      qm_credit_hold[link] = !qm_credit_hold[link];
      wait_cycles(random_range(0, 120));
    end
    stop_traffic();
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      qm_credit_hold[k] = 1'b0;
    end
    drain("credit stalls", 20000);
    check_error_counts("credit stalls");
  endtask

  // ring accesses whose outcome a reset may leave open

  function automatic int scratch_key(int slice, int space, int word);
    return slice * 4096 + space * 1024 + word;
  endfunction

  task automatic checked_access(int slice, int space, int word, bit write, int bound);
    logic [63:0] data;
    logic [63:0] read_data;
    int status;
    int latency;
    int key;
    int resets_before;
    bit reset_near;
    key = scratch_key(slice, space, word);
    data = {$urandom, $urandom};
    resets_before = core_reset_count;
    reset_near = !rst_n || in_core_reset || ($realtime - core_reset_rise_ns < 100.0);
    ring_access(slice, write, space, word, data, bound, read_data, status, latency);
    if (status == RING_ABORTED) begin
      aborted_seen++;
      if (core_reset_count == resets_before && !reset_near) begin
        fail($sformatf("ring access to slice %0d answered as aborted with no core reset", slice));
      end
    end
    if (status == RING_LOST) begin
      lost_seen++;
    end
    @(negedge clk);
    // a write lost to a ring reset may still have been made, so it stays a candidate until a read
    if (write) begin
      if (status == RING_OK) begin
        model.write_word(slice, space, word, data);
        uncertain.delete(key);
      end else if (status == RING_LOST) begin
        uncertain[key].push_back(data);
      end
    end else if (status == RING_OK) begin
      if (!model.word_known(slice, space, word) || read_data === model.read_word(slice, space, word)) begin
        model.write_word(slice, space, word, read_data);
        uncertain.delete(key);
      end else if (uncertain.exists(key) && (read_data inside {uncertain[key]})) begin
        model.write_word(slice, space, word, read_data);
        uncertain.delete(key);
      end else begin
        fail($sformatf("ring: slice %0d space %0d word %0d read %h, expected %h", slice, space, word, read_data,
                       model.read_word(slice, space, word)));
      end
    end
  endtask

  task automatic ring_background();
    background_busy = 1'b1;
    while (background_on) begin
      checked_access(random_range(0, 3), random_range(0, 1), 300 + random_range(0, 3), random_range(0, 1),
                     ring_bound + 40);
      repeat (random_range(0, 4)) @(negedge ring_clk);
    end
    background_busy = 1'b0;
  endtask

  task automatic load_scratch();
    for (int s = 0; s < 4; s++) begin
      for (int space = 0; space < 2; space++) begin
        for (int w = 300; w < 304; w++) begin
          table_write(s, space, w, {$urandom, $urandom});
        end
      end
    end
  endtask

  task automatic verify_scratch();
    for (int s = 0; s < 4; s++) begin
      for (int space = 0; space < 2; space++) begin
        for (int w = 300; w < 304; w++) begin
          checked_access(s, space, w, 1'b0, ring_bound);
          if (uncertain.exists(scratch_key(s, space, w))) begin
            fail($sformatf("slice %0d space %0d word %0d matches neither value after a reset", s, space, w));
          end
        end
      end
    end
  endtask

  task automatic verify_tables();
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 4; w++) begin
        table_check(s, 0, w);
      end
      for (int w = 0; w < 8; w++) begin
        table_check(s, 1, w);
      end
    end
  endtask

  // a core reset's neighbours, with credits returned while it lasts and in the sweep
  task automatic core_reset_with_noise(real length_ns);
    fork
      core_reset_pulse(length_ns);
      begin
        while (rst_n) begin
          @(negedge clk);
        end
        while (!rst_n) begin
          @(negedge clk);
          credit_noise = 4'($urandom);
        end
        repeat (100) begin
          @(negedge clk);
          credit_noise = 4'($urandom);
        end
        credit_noise = 4'b0000;
      end
    join
  endtask

  task automatic after_core_reset();
    @(negedge clk);
    bm_script.push_back(make_descriptor(take_handle(-1, -1), 1'b0, random_range(0, 1023), random_range(0, 63)));
    wait_desc_ready();
    // with credits withheld the links must stop at their own 12
    for (int k = 0; k < 4; k++) begin
      qm_credit_hold[k] = 1'b1;
    end
    wait_cycles(300);
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      qm_credit_hold[k] = 1'b0;
    end
  endtask

  task automatic first_ring_access();
    checked_access(random_range(0, 3), random_range(0, 1), 300 + random_range(0, 3), 1'b0, ring_bound);
  endtask

  // a request whose first flit meets the fifth ring_clk edge after ring_rst_n rises, the first
  // edge at which the ring takes a packet
  task automatic first_cycle_ring_access();
    logic [63:0] read_data;
    int status;
    int latency;
    logic [15:0] flits [5];
    longint      last_edge;
    bit          reset_hit;

    // one edge earlier the packet may be lost, but only whole: an answer must be the right one
    off_edge();
    ring_reset_pulse(40.0);
    host_resume = RING_RESUME_EDGES - 3;
    flits[0] = ring_header(1'b0, 2, 1'b0, 0, 3);
    for (int i = 1; i < 5; i++) begin
      flits[i] = 16'h0;
    end
    send_request(flits, last_edge, reset_hit);
    host_resume = ring_resume_cycles;
    while (ring_cycle - last_edge < ring_bound + 6) begin
      @(negedge ring_clk);
    end
    if (rx_packets.size() != 0 && (rx_packets[0][15:0] !== ring_header(1'b1, 2, 1'b0, 0, 3) ||
        (model.word_known(2, 0, 3) && rx_packets[0][79:16] !== model.read_word(2, 0, 3)))) begin
      fail($sformatf("ring: a request whose first flit met edge %0d after ring_rst_n rose was answered with %h",
                     RING_RESUME_EDGES - 1, rx_packets[0]));
    end
    $display("a request whose first flit met edge %0d after ring_rst_n rose was %s", RING_RESUME_EDGES - 1,
             (rx_packets.size() != 0) ? "answered" : "lost");
    table_check(2, 0, 0);
    table_check(1, 1, 0);

    off_edge();
    ring_reset_pulse(40.0);
    host_resume = RING_RESUME_EDGES - 2;
    ring_access(1, 1'b0, 1, 0, '0, ring_bound, read_data, status, latency);
    host_resume = ring_resume_cycles;
    if (status != RING_OK) begin
      fail($sformatf("ring: a read whose first flit met edge %0d after ring_rst_n rose ended with status %0d",
                     RING_RESUME_EDGES, status));
    end else if (read_data !== model.read_word(1, 1, 0)) begin
      fail($sformatf("ring: a read whose first flit met edge %0d after ring_rst_n rose returned %h, expected %h",
                     RING_RESUME_EDGES, read_data, model.read_word(1, 1, 0)));
    end
  endtask

  // A core reset of the shortest length while freed handles stream to the west ports, started in four
  // consecutive cycles of the stream. The ports must go quiet within the reset's window and show no
  // freed handle from before the reset when it ends.
  task automatic free_port_reset();
    int handles [$];
    int frees_before;
    for (int phase = 0; phase < 4; phase++) begin
      hold_txd(1'b1);
      handles.delete();
      for (int i = 0; i < 24; i++) begin
        handles.push_back(take_handle(i % 4, -1));
        send(make_descriptor(handles[i], 1'b0, random_range(0, 1023), random_range(0, 63)));
      end
      wait_copies(2000);
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < txd_queue[k].size(); i++) begin
          txd_queue[k][i].due = cycle;
        end
        qm_txd_hold[k] = 1'b0;
      end
      frees_before = int'(frees_total);
      while (int'(frees_total) - frees_before < 4 + phase) begin
        @(negedge clk);
      end
      $display("core reset of 40 ns with freed handles on their way, phase %0d", phase);
      off_edge();
      core_reset_pulse(40.0);
      after_core_reset();
    end
  endtask

  task automatic run_reset_traffic();
    load_spread();
    load_mixed();
    load_scratch();
    set_delays(0, 3, 0, 10);
    bm_groups = '{0, 1, 2, 3, 6, 7};
    traffic(60, 20, -1);
    background_on = 1'b1;
    fork
      ring_background();
    join_none

    for (int scenario = 0; scenario < 7; scenario++) begin
      wait_cycles(random_range(300, 700));
      off_edge();
      case (scenario)
        0: begin
          $display("core reset alone, 40 ns");
          core_reset_with_noise(40.0);
          after_core_reset();
        end
        1: begin
          $display("ring reset alone, 40 ns");
          ring_reset_pulse(40.0);
        end
        2: begin
          $display("both resets together, 40 ns");
          fork
            core_reset_with_noise(40.0);
            ring_reset_pulse(40.0);
          join
          after_core_reset();
        end
        3: begin
          $display("core reset, ring reset 17 ns later");
          fork
            core_reset_pulse(40.0);
            begin
              #(17.0);
              ring_reset_pulse(40.0);
            end
          join
          after_core_reset();
        end
        4: begin
          $display("ring reset, core reset 23.4 ns later");
          fork
            ring_reset_pulse(40.0);
            begin
              #(23.4);
              core_reset_pulse(40.0);
            end
          join
          after_core_reset();
        end
        5: begin
          $display("core reset of 300 ns with a ring reset inside");
          fork
            core_reset_pulse(300.0);
            begin
              #(100.3);
              ring_reset_pulse(40.0);
            end
          join
          after_core_reset();
        end
        default: begin
          $display("ring reset alone, 40 ns, again");
          ring_reset_pulse(40.0);
        end
      endcase
    end
    wait_cycles(500);
    background_on = 1'b0;
    while (background_busy) begin
      @(negedge ring_clk);
    end
    stop_traffic();
    drain("resets in traffic", 8000);
    verify_scratch();
    verify_tables();
    check_error_counts("resets in traffic");
    $display("accesses aborted %0d, lost to ring resets %0d", aborted_seen, lost_seen);
    first_cycle_ring_access();
    free_port_reset();
    drain("after the free port resets", 4000);
  endtask

  // A core reset of the shortest length, with the last flit of a request taken by its slice at one of
  // the four ring_clk edges inside the reset. The core never saw the access, so it must be answered as
  // aborted and leave the word as it was, also where the answer leaves after the reset has ended.
  task automatic request_in_core_reset(int slice, int space, bit write, int edge_index);
    logic [63:0] data;
    logic [63:0] read_data;
    int status;
    int latency;
    int word;
    string operation;
    real taken_ns;
    real lead_ns;
    word = 310 + slice;
    data = {$urandom, $urandom};
    operation = write ? "write" : "read";

    // the last flit is driven four periods after the first and taken half a period later, and each
    // slice's node adds two ring_clk edges on the way
    taken_ns = (4.5 + 2 * slice) * ring_period_ns;
    lead_ns = 4.7 + edge_index * ring_period_ns;
    @(posedge ring_clk);
    fork
      ring_access(slice, write, space, word, data, ring_bound, read_data, status, latency);
      begin
        @(posedge host_valid_q);
        #(taken_ns - lead_ns);
        core_reset_pulse(40.0);
      end
    join
    if (status != RING_ABORTED) begin
      fail($sformatf("ring: %s of slice %0d space %0d word %0d taken at edge %0d of a 40 ns core reset ended with status %0d, not aborted",
                     operation, slice, space, word, edge_index + 1, status));
    end
    wait_desc_ready();
    table_check(slice, space, word);
  endtask

  task automatic requests_in_core_reset();
    for (int s = 0; s < 4; s++) begin
      for (int space = 0; space < 2; space++) begin
        table_write(s, space, 310 + s, {$urandom, $urandom});
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        request_in_core_reset(s, (s + edge_index) % 2, 1'b1, edge_index);
      end
      request_in_core_reset(s, s % 2, 1'b0, 3);
    end
  endtask

  // a reset started in each cycle of a ring access
  task automatic run_reset_sweep();
    int     kinds;
    int     steps;
    real    start_ns;
    int     slice;
    int     space;
    bit     write;
    logic [63:0] read_data;
    int     status;
    int     latency;
    kinds = 7;
    void'($value$plusargs("sweep_kinds=%d", kinds));
    load_scratch();
    set_delays(0, 2, 0, 6);
    traffic(6, 100, -1);

    // the length of an undisturbed access sets the sweep
    @(posedge ring_clk);
    ring_access(2, 1'b0, 1, 300, '0, ring_bound, read_data, status, latency);
    steps = latency + 3;
    $display("an access takes %0d ring cycles; sweeping %0d starts", latency, steps);

    for (int kind = 0; kind < 3; kind++) begin
      if (kinds[kind]) begin
        for (int op = 0; op < 2; op++) begin
          for (int i = 0; i < steps; i++) begin
            slice = i % 4;
            space = (i / 4) % 2;
            write = (op == 1);
            @(posedge ring_clk);
            start_ns = $realtime;
            fork
              checked_access(slice, space, 300 + (i % 4), write, ring_bound + 60);
              begin
                #(i * (ring_period_ns + 1.1) + 0.3);
                case (kind)
                  0: core_reset_pulse(40.0);
                  1: ring_reset_pulse(40.0);
                  default: both_reset_pulse(40.0);
                endcase
              end
            join
            if (kind != 1) begin
              wait_desc_ready();
            end
            checked_access(slice, space, 300 + (i % 4), 1'b0, ring_bound);
            if (uncertain.exists(scratch_key(slice, space, 300 + (i % 4)))) begin
              fail($sformatf("sweep %0d step %0d: the word matches neither value", kind, i));
            end
          end
        end
      end
    end
    $display("requests whose last flit meets a core reset of 40 ns");
    requests_in_core_reset();
    stop_traffic();
    drain("reset sweep", 4000);
    verify_scratch();
    $display("accesses aborted %0d, lost to ring resets %0d", aborted_seen, lost_seen);
  endtask

  // the monitors that tb/tb.mk binds in report before the verdict
  event run_ending;

  task automatic finish_run();
    -> run_ending;
    #(0.001);
    $display("descriptors %0d, copies %0d, transmit-dones %0d, frees %0d, ring accesses %0d (longest %0d ring cycles), txd_ready low %0d cycles",
             accepted_total, copies_total, txd_total, frees_total, ring_accesses, ring_access_max, hold_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bm_valid_q = 1'b0;
    desc_data = '0;
    qm_credit_q = '0;
    credit_noise = '0;
    qm_txd_valid_q = '0;
    for (int k = 0; k < 4; k++) begin
      txd_handle[k] = '0;
    end
    host_valid_q = 1'b0;
    ring_in_data = '0;
    errors = 0;
    cycle = 0;
    latency_mcast = 1'b0;
    background_on = 1'b0;
    background_busy = 1'b0;
    core_reset_count = 0;
    ring_reset_count = 0;
    aborted_seen = 0;
    lost_seen = 0;
    ring_cycle = 0;
    started = 1'b0;
    seeded = 1'b0;
    ring_started = 1'b0;
    in_core_reset = 1'b0;
    ring_in_reset = 1'b0;
    ring_reset_acting = 1'b0;
    awaiting_desc_ready = 1'b1;
    awaiting_txd_ready = 1'b1;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    core_reset_rise_ns = 0.0;
    desc_ready_low_since = -1;
    desc_ready_low_cycles = 0;
    slot_write_pending = 1'b0;
    slot_write_slice = 0;
    slot_write_space = 0;
    slot_write_word = 0;
    slot_write_data = '0;
    last_slot_cycle = -1;
    ring_reset_fall = 0;
    ring_reset_rise = 0;
    ring_quiet = 1'b1;
    rx_count = 0;
    rx_first_edge = 0;
    rx_gap_needed = 1'b0;
    ring_access_max = 0;
    ring_accesses = 0;
    bm_pending = 1'b0;
    bm_desc = '0;
    bm_random = 1'b0;
    bm_rate = 100;
    bm_limit = -1;
    bm_generated = 0;
    bm_unicast_pct = 0;
    bm_excluded_group = -1;
    bm_bank = -1;
    bm_sram = -1;
    bm_random_bank = 1'b0;
    bm_next_pool = 0;
    fault_pct = 0;
    extra_txds = 0;
    measure = 1'b0;
    window_desc = 0;
    window_copies = 0;
    window_txd = 0;
    forbid_hold = 1'b0;
    hold_cycles = 0;
    watch_handle = -1;
    collect_latency = 1'b0;
    copy_latency_max = 0;
    copy_latency_mcast_max = 0;
    copy_latency_mcast_min = 1000;
    free_latency_max = 0;
    free_latency_idle_max = 0;
    free_latency_idle_min = 1000;
    free_latency_b2b_max = 0;
    free_latency_b2b_min = 1000;
    free_latency_samples = 0;
    zero_latency_min = 1000;
    zero_latency_max = 0;
    accepted_total = 0;
    copies_total = 0;
    txd_total = 0;
    frees_total = 0;
    for (int k = 0; k < 4; k++) begin
      qm_credit_hold[k] = 1'b0;
      qm_txd_hold[k] = 1'b0;
      txd_busy[k] = 1'b0;
      txd_current[k] = 0;
      link_first[k] = 1'b1;
    end
    for (int h = 0; h < HANDLES; h++) begin
      zero_accept_cycle[h] = -1;
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        node_shadow[s][i] = '0;
      end
    end
    set_delays(0, 2, 1, 8);
    model = new();
    reset_neighbours();

    test_name = "workload";
    seed = 1;
    period_ns = 1.0;
    ring_period_ns = 10.038;
    ring_bound = 60;
    ring_resume_cycles = RING_RESUME_EDGES - 2;
    watchdog_us = 400;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_bound=%d", ring_bound));
    void'($value$plusargs("ring_resume_cycles=%d", ring_resume_cycles));
    host_resume = ring_resume_cycles;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($urandom(seed));
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(3.7);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period_ns / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    // both resets from time zero
    started = 1'b1;
    ring_started = 1'b1;
    #((test_name == "reset_traffic") ? 40.0 : 100.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    first_access_done = 1'b1;
    if (test_name == "reset_traffic") begin
      first_access_done = 1'b0;
      fork
        begin
          first_ring_access();
          first_access_done = 1'b1;
        end
      join_none
      @(negedge clk);
      bm_script.push_back(make_descriptor(take_handle(-1, -1), 1'b0, random_range(0, 1023), random_range(0, 63)));
    end
    wait_desc_ready();
    while (!first_access_done) begin
      @(negedge ring_clk);
    end

    case (test_name)
      "workload":       run_workload();
      "random_banks":   run_random_banks();
      "latency":        run_latency();
      "replication":    run_replication();
      "answer_timing": begin
        run_fast_answer();
        run_staggered_answers(2, 1);
        run_staggered_answers(0, 16);
        run_wide_lists();
        run_slot_separation();
      end
      "hot_handle":     run_hot_handle();
      "free_burst":     run_free_burst();
      "counter_errors": run_counter_errors();
      "ring_traffic":   run_ring_traffic();
      "credit_stall":   run_credit_stall();
      "reset_traffic":  run_reset_traffic();
      "reset_sweep":    run_reset_sweep();
      default:          fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
