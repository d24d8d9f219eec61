// Read-only monitors of the top's buses and of the bank caches. They reach into the design, which
// sign-off's bench may not do, so they are bound into the testbench only by tb/tb.mk.

class bus_latency;
  string       name;
  int          expected;
  int          samples;
  int          low;
  int          high;
  bit          stalls;
  longint      start_cycle [$];
  logic [63:0] start_payload [$];

  // a bus with flow control is judged by its shortest transfer, and none may be shorter
  function new(string bus_name, int cycles, bit flow_control = 1'b0);
    name = bus_name;
    expected = cycles;
    stalls = flow_control;
    samples = 0;
    low = 1 << 30;
    high = -1;
  endfunction

  function void record(int latency);
    samples++;
    low = (latency < low) ? latency : low;
    high = (latency > high) ? latency : high;
  endfunction

  // the first register loads
  function void start(longint cycle, logic [63:0] payload = '0);
    start_cycle.push_back(cycle);
    start_payload.push_back(payload);
  endfunction

  // the last register loads; returns an error text, empty when it matches
  function string finish(longint cycle, logic [63:0] payload = '0);
    if (start_cycle.size() == 0) begin
      return $sformatf("%s: last register loaded %h with nothing in flight", name, payload);
    end
    if (start_payload[0] !== payload) begin
      return $sformatf("%s: last register loaded %h, first register had %h", name, payload, start_payload[0]);
    end
    record(int'(cycle - start_cycle.pop_front()));
    void'(start_payload.pop_front());
    return "";
  endfunction

  function void clear();
    start_cycle.delete();
    start_payload.delete();
  endfunction

  // a figure only where the run moved the bus
  function string report(output bit wrong);
    wrong = samples > 0 && (low != expected || (!stalls && high != expected));
    if (samples == 0) begin
      return "";
    end
    if (low == high || stalls) begin
      return $sformatf("FIGURE latency_%s %0d", name, low);
    end
    return $sformatf("FIGURE latency_%s %0d to %0d", name, low, high);
  endfunction
endclass

module erc_bus_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  // register to register cycles of the bus plan, section Buses; the ring counts ring_clk cycles
  localparam int DESCRIPTOR_NEAR = 1;
  localparam int DESCRIPTOR_FAR = 2;
  localparam int COPY_NEAR = 2;
  localparam int COPY_FAR = 1;
  localparam int CREDIT_NEAR = 2;
  localparam int CREDIT_FAR = 1;
  localparam int COUNT_NEAR = 3;
  localparam int COUNT_FAR = 2;
  localparam int SLOT_NEAR = 1;
  localparam int SLOT_FAR = 2;
  localparam int WALK_NEAR = 1;
  localparam int WALK_FAR = 2;
  localparam int HANDLE_LINE = 7;
  localparam int INCREMENT = 2;
  localparam int INC_CREDIT = 1;
  localparam int SWEEP_DONE = 1;
  localparam int TXD_PORT = 1;
  localparam int TXD_LANE = 1;
  localparam int LANE_CACHE = 2;
  localparam int DEC_CREDIT = 1;
  localparam int DEC_STALL = 1;
  localparam int FREE = 2;
  localparam int RING_HOP = 1;
  localparam int RING_NODE = 2;
  localparam int RING_TOP = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_RING = 2;

  bus_latency descriptor [4];
  bus_latency copy_link [4];
  bus_latency copy_credit [4];
  bus_latency count_report [4];
  bus_latency slot_request [4];
  bus_latency walk_credit [4];
  bus_latency handle_line;
  bus_latency increment [4];
  bus_latency inc_credit [4];
  bus_latency sweep_done;
  bus_latency txd_port [4];
  bus_latency txd_lane [4];
  bus_latency lane_cache [4];
  bus_latency dec_credit [4];
  bus_latency dec_stall [4];
  bus_latency free_link [4];
  bus_latency ring_hop [3];
  bus_latency ring_node [4];
  bus_latency reset_core;
  bus_latency reset_ring;
  bus_latency every [$];

  int     cache_depth;
  longint cycle;
  longint ring_cycle;

  initial begin
    cache_depth = erc_tb.dut.CACHE_DEPTH;
    for (int k = 0; k < 4; k++) begin
      descriptor[k] = new($sformatf("descriptor_slice%0d", k), (k < 2) ? DESCRIPTOR_NEAR : DESCRIPTOR_FAR);
      copy_link[k] = new($sformatf("copy_link%0d", k), (k < 2) ? COPY_NEAR : COPY_FAR);
      copy_credit[k] = new($sformatf("copy_credit%0d", k), (k < 2) ? CREDIT_NEAR : CREDIT_FAR);
      count_report[k] = new($sformatf("count_report_slice%0d", k), (k < 2) ? COUNT_NEAR : COUNT_FAR);
      slot_request[k] = new($sformatf("slot_request_slice%0d", k), (k < 2) ? SLOT_NEAR : SLOT_FAR);
      walk_credit[k] = new($sformatf("walk_credit_slice%0d", k), (k < 2) ? WALK_NEAR : WALK_FAR);
      increment[k] = new($sformatf("increment_bank%0d", k), INCREMENT);
      inc_credit[k] = new($sformatf("inc_credit_bank%0d", k), INC_CREDIT);
      txd_port[k] = new($sformatf("txd_skid_link%0d", k), TXD_PORT, 1'b1);
      txd_lane[k] = new($sformatf("txd_lane_bank%0d", k), TXD_LANE);
      lane_cache[k] = new($sformatf("lane_cache_bank%0d", k), LANE_CACHE);
      dec_credit[k] = new($sformatf("dec_credit_bank%0d", k), DEC_CREDIT);
      dec_stall[k] = new($sformatf("dec_stall_bank%0d", k), DEC_STALL);
      free_link[k] = new($sformatf("free_bank%0d", k), FREE);
    end
    for (int k = 0; k < 3; k++) begin
      ring_hop[k] = new($sformatf("ring_slice%0d_to_slice%0d", k, k + 1), RING_HOP);
      ring_node[k] = new($sformatf("ring_through_slice%0d", k + 1), RING_NODE);
    end
    ring_node[3] = new("ring_through_top", RING_TOP);
    handle_line = new("handle_line", HANDLE_LINE);
    sweep_done = new("sweep_done", SWEEP_DONE);
    reset_core = new("reset_core", RESET_CORE);
    reset_ring = new("reset_ring", RESET_RING);
    for (int k = 0; k < 4; k++) begin
      every.push_back(descriptor[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(copy_link[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(copy_credit[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(count_report[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(slot_request[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(walk_credit[k]);
    end
    every.push_back(handle_line);
    for (int k = 0; k < 4; k++) begin
      every.push_back(increment[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(inc_credit[k]);
    end
    every.push_back(sweep_done);
    for (int k = 0; k < 4; k++) begin
      every.push_back(txd_port[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(txd_lane[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(lane_cache[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(dec_credit[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(dec_stall[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(free_link[k]);
    end
    for (int k = 0; k < 3; k++) begin
      every.push_back(ring_hop[k]);
    end
    for (int k = 0; k < 4; k++) begin
      every.push_back(ring_node[k]);
    end
    every.push_back(reset_core);
    every.push_back(reset_ring);
  end

  function automatic void check(string problem);
    if (problem != "") begin
      erc_tb.fail({"bus monitor: ", problem});
    end
  endfunction

  // samples of the registers, taken at every clk edge before it updates them
  logic        s_broadcast_valid;
  logic [47:0] s_broadcast_data;
  logic [3:0]  s_slice_valid;
  logic [47:0] s_slice_data [4];
  logic [3:0]  s_slice_copy_valid;
  logic [61:0] s_slice_copy_data [4];
  logic [3:0]  s_port_copy_valid;
  logic [61:0] s_port_copy_data [4];
  logic [3:0]  s_port_credit;
  logic [3:0]  s_slice_credit;
  logic [3:0]  s_count_valid;
  logic [3:0]  s_increment_valid;
  logic [13:0] s_increment_handle [4];
  logic [3:0]  s_slot_req;
  logic [3:0]  s_slot_pending;
  logic [3:0]  s_walk_credit;
  logic [3:0]  s_walk_count [4];
  logic        s_port_valid;
  logic [1:0]  s_port_bank;
  logic [3:0]  s_inc_credit;
  int          s_bank_credits [4];
  logic [3:0]  s_sweep_done;
  logic        s_sweep_over;
  logic [3:0]  s_txd_port_valid;
  logic [3:0]  s_txd_accepted;
  logic [13:0] s_txd_port_handle [4];
  logic [3:0]  s_txd_copy_valid [4];
  logic [13:0] s_txd_copy_handle [4][4];
  logic [3:0]  s_lane_valid [4];
  logic [13:0] s_lane_handle [4][4];
  logic [2:0]  s_dec_credit [4];
  logic [2:0]  s_credit_landed [4];
  logic [3:0]  s_dec_stall;
  logic [3:0]  s_stall_step;
  logic [3:0]  s_queue_valid;
  logic [13:0] s_queue_handle [4];
  logic [3:0]  s_free_valid;
  logic [13:0] s_free_handle [4];
  logic        s_reset_stage1;
  logic [16:0] s_reset_targets;

  function automatic logic [16:0] core_reset_targets();
    return {erc_tb.dut.slice_core_reset_n, erc_tb.dut.bank_reset_n, erc_tb.dut.ingress_reset_n,
            erc_tb.dut.merge_reset_n, erc_tb.dut.txd_reset_n, erc_tb.dut.free_reset_n, erc_tb.dut.copy_reset_n,
            erc_tb.dut.station_reset_n, erc_tb.dut.status_reset_n, 2'b00};
  endfunction

  // a cache entry that holds the handle's key after an update
  function automatic bit cache_holds(int bank, logic [13:0] handle, bit increment_mark);
    for (int e = 0; e < cache_depth; e++) begin
      if (entry_valid(bank, e) && entry_key(bank, e) == handle[13:4] && entry_file(bank, e) == (4'b0001 << handle[3:2]) &&
          (!increment_mark || entry_has_inc(bank, e))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // cache probes, read only
  function automatic bit entry_valid(int bank, int e);
    case (bank)
      0: return erc_tb.dut.u_bank0.u_cache.entry_valid[e];
      1: return erc_tb.dut.u_bank1.u_cache.entry_valid[e];
      2: return erc_tb.dut.u_bank2.u_cache.entry_valid[e];
      default: return erc_tb.dut.u_bank3.u_cache.entry_valid[e];
    endcase
  endfunction

  function automatic logic [9:0] entry_key(int bank, int e);
    case (bank)
      0: return erc_tb.dut.u_bank0.u_cache.entry_key[e];
      1: return erc_tb.dut.u_bank1.u_cache.entry_key[e];
      2: return erc_tb.dut.u_bank2.u_cache.entry_key[e];
      default: return erc_tb.dut.u_bank3.u_cache.entry_key[e];
    endcase
  endfunction

  function automatic logic [3:0] entry_file(int bank, int e);
    case (bank)
      0: return erc_tb.dut.u_bank0.u_cache.entry_sram[e];
      1: return erc_tb.dut.u_bank1.u_cache.entry_sram[e];
      2: return erc_tb.dut.u_bank2.u_cache.entry_sram[e];
      default: return erc_tb.dut.u_bank3.u_cache.entry_sram[e];
    endcase
  endfunction

  function automatic logic [9:0] entry_delta(int bank, int e);
    case (bank)
      0: return erc_tb.dut.u_bank0.u_cache.entry_delta[e];
      1: return erc_tb.dut.u_bank1.u_cache.entry_delta[e];
      2: return erc_tb.dut.u_bank2.u_cache.entry_delta[e];
      default: return erc_tb.dut.u_bank3.u_cache.entry_delta[e];
    endcase
  endfunction

  function automatic bit entry_has_inc(int bank, int e);
    case (bank)
      0: return erc_tb.dut.u_bank0.u_cache.entry_has_inc[e];
      1: return erc_tb.dut.u_bank1.u_cache.entry_has_inc[e];
      2: return erc_tb.dut.u_bank2.u_cache.entry_has_inc[e];
      default: return erc_tb.dut.u_bank3.u_cache.entry_has_inc[e];
    endcase
  endfunction

  // match register of each cache, read only
  function automatic logic [31:0] valid_vector(int bank);
    case (bank)
      0: return 32'(erc_tb.dut.u_bank0.u_cache.entry_valid);
      1: return 32'(erc_tb.dut.u_bank1.u_cache.entry_valid);
      2: return 32'(erc_tb.dut.u_bank2.u_cache.entry_valid);
      default: return 32'(erc_tb.dut.u_bank3.u_cache.entry_valid);
    endcase
  endfunction

  function automatic logic [4:0] match_leaders(int bank);
    case (bank)
      0: return erc_tb.dut.u_bank0.u_cache.match_leader;
      1: return erc_tb.dut.u_bank1.u_cache.match_leader;
      2: return erc_tb.dut.u_bank2.u_cache.match_leader;
      default: return erc_tb.dut.u_bank3.u_cache.match_leader;
    endcase
  endfunction

  function automatic logic [4:0] match_forwards(int bank, int i);
    case (bank)
      0: return erc_tb.dut.u_bank0.u_cache.match_forward[i];
      1: return erc_tb.dut.u_bank1.u_cache.match_forward[i];
      2: return erc_tb.dut.u_bank2.u_cache.match_forward[i];
      default: return erc_tb.dut.u_bank3.u_cache.match_forward[i];
    endcase
  endfunction

  function automatic logic [31:0] match_hits(int bank, int i);
    case (bank)
      0: return 32'(erc_tb.dut.u_bank0.u_cache.match_hit[i]);
      1: return 32'(erc_tb.dut.u_bank1.u_cache.match_hit[i]);
      2: return 32'(erc_tb.dut.u_bank2.u_cache.match_hit[i]);
      default: return 32'(erc_tb.dut.u_bank3.u_cache.match_hit[i]);
    endcase
  endfunction

  // Entries that must be taken at each edge, from the match register: a leader with no forward, whose
  // hits all fall on entries that left at the last edge. Entries are taken only among those free at
  // the start of the cycle, so the new entries after the edge must equal that number.
  logic [31:0] room_valid_q [4];
  int          room_needed_q [4];
  bit          room_primed;
  int          taken_peak [4];

  task automatic check_cache_room();
    logic [31:0] valid;
    logic [31:0] left;
    logic [4:0]  leaders;
    int          needed;
    int          used;
    int          taken;
    for (int b = 0; b < 4; b++) begin
      valid = valid_vector(b);
      left = room_primed ? room_valid_q[b] & ~valid : '0;
      if (room_primed) begin
        taken = $countones(valid & ~room_valid_q[b]);
        if (taken != room_needed_q[b]) begin
          check($sformatf("cache of bank %0d: %0d groups of the match register needed a new entry at edge %0d, %0d were taken",
                          b, room_needed_q[b], cycle - 1, taken));
        end
      end
      leaders = match_leaders(b);
      needed = 0;
      for (int i = 0; i < 5; i++) begin
        if (leaders[i] && match_forwards(b, i) == '0 && (match_hits(b, i) & ~left) == '0) begin
          needed++;
        end
      end
      used = $countones(valid);
      if (used + needed > cache_depth) begin
        check($sformatf("cache of bank %0d: %0d groups of the match register need a new entry at edge %0d with %0d of %0d entries in use",
                        b, needed, cycle, used, cache_depth));
      end
      taken_peak[b] = (used + needed > taken_peak[b]) ? used + needed : taken_peak[b];
      room_valid_q[b] = valid;
      room_needed_q[b] = needed;
    end
    room_primed = 1'b1;
  endtask

  // occupancy and the values seen in the three highest entries
  int   occupancy_peak [4];
  int   index_peak [4];
  int   directed_peak [4] = '{-1, -1, -1, -1};
  logic [22:0] seen_one [4][3];
  logic [22:0] seen_zero [4][3];

  function automatic int used_now(int bank);
    int used;
    used = 0;
    for (int e = 0; e < cache_depth; e++) begin
      used += int'(entry_valid(bank, e));
    end
    return used;
  endfunction

  task automatic probe_caches();
    int used;
    logic [22:0] word;
    int top;
    for (int b = 0; b < 4; b++) begin
      used = 0;
      for (int e = 0; e < cache_depth; e++) begin
        if (entry_valid(b, e)) begin
          used++;
          if (erc_tb.fill_depth_bank == b && e > directed_peak[b]) begin
            directed_peak[b] = e;
          end
          if (e > index_peak[b]) begin
            index_peak[b] = e;
            if (e >= cache_depth - 3) begin
              $display("cache of bank %0d: entry %0d of %0d taken, %0d in use, at edge %0d", b, e, cache_depth,
                       used_now(b), cycle);
            end
          end
          top = e - (cache_depth - 3);
          if (top >= 0) begin
            word = {entry_has_inc(b, e), entry_delta(b, e), entry_file(b, e)[3:2] != 0, entry_file(b, e)[3] | entry_file(b, e)[1],
                    entry_key(b, e)};
            seen_one[b][top] |= word;
            seen_zero[b][top] |= ~word;
          end
        end
      end
      occupancy_peak[b] = (used > occupancy_peak[b]) ? used : occupancy_peak[b];
    end
  endtask

  task automatic sample();
    s_broadcast_valid = erc_tb.dut.u_ingress.in_desc_valid;
    s_broadcast_data = erc_tb.dut.u_ingress.in_desc_data;
    s_slice_valid = {erc_tb.dut.u_slice3.u_ingress.valid, erc_tb.dut.u_slice2.u_ingress.valid,
                     erc_tb.dut.u_slice1.u_ingress.valid, erc_tb.dut.u_slice0.u_ingress.valid};
    s_slice_data[0] = erc_tb.dut.u_slice0.u_ingress.data;
    s_slice_data[1] = erc_tb.dut.u_slice1.u_ingress.data;
    s_slice_data[2] = erc_tb.dut.u_slice2.u_ingress.data;
    s_slice_data[3] = erc_tb.dut.u_slice3.u_ingress.data;
    s_slice_copy_valid = {erc_tb.dut.u_slice3.u_copy_port.copy_valid, erc_tb.dut.u_slice2.u_copy_port.copy_valid,
                          erc_tb.dut.u_slice1.u_copy_port.copy_valid, erc_tb.dut.u_slice0.u_copy_port.copy_valid};
    s_slice_copy_data[0] = erc_tb.dut.u_slice0.u_copy_port.copy_data;
    s_slice_copy_data[1] = erc_tb.dut.u_slice1.u_copy_port.copy_data;
    s_slice_copy_data[2] = erc_tb.dut.u_slice2.u_copy_port.copy_data;
    s_slice_copy_data[3] = erc_tb.dut.u_slice3.u_copy_port.copy_data;
    s_port_copy_valid = erc_tb.dut.copy_port_valid;
    for (int k = 0; k < 4; k++) begin
      s_port_copy_data[k] = erc_tb.dut.copy_port_data[k];
    end
    s_port_credit = erc_tb.dut.copy_port_credit;
    s_slice_credit = {erc_tb.dut.u_slice3.u_copy_port.credit_in, erc_tb.dut.u_slice2.u_copy_port.credit_in,
                      erc_tb.dut.u_slice1.u_copy_port.credit_in, erc_tb.dut.u_slice0.u_copy_port.credit_in};
    s_count_valid = {erc_tb.dut.u_slice3.u_head_lookup.count_valid, erc_tb.dut.u_slice2.u_head_lookup.count_valid,
                     erc_tb.dut.u_slice1.u_head_lookup.count_valid, erc_tb.dut.u_slice0.u_head_lookup.count_valid};
    s_increment_valid = {erc_tb.dut.u_count_merge.g_bank[3].copy_valid, erc_tb.dut.u_count_merge.g_bank[2].copy_valid,
                         erc_tb.dut.u_count_merge.g_bank[1].copy_valid, erc_tb.dut.u_count_merge.g_bank[0].copy_valid};
    s_increment_handle[0] = erc_tb.dut.u_count_merge.g_bank[0].copy_handle;
    s_increment_handle[1] = erc_tb.dut.u_count_merge.g_bank[1].copy_handle;
    s_increment_handle[2] = erc_tb.dut.u_count_merge.g_bank[2].copy_handle;
    s_increment_handle[3] = erc_tb.dut.u_count_merge.g_bank[3].copy_handle;
    s_slot_req = {erc_tb.dut.u_slice3.u_table_access.slot_req, erc_tb.dut.u_slice2.u_table_access.slot_req,
                  erc_tb.dut.u_slice1.u_table_access.slot_req, erc_tb.dut.u_slice0.u_table_access.slot_req};
    s_slot_pending = erc_tb.dut.u_ingress.slot_pending;
    s_walk_credit = {erc_tb.dut.u_slice3.u_walk_queue.walk_credit, erc_tb.dut.u_slice2.u_walk_queue.walk_credit,
                     erc_tb.dut.u_slice1.u_walk_queue.walk_credit, erc_tb.dut.u_slice0.u_walk_queue.walk_credit};
    for (int k = 0; k < 4; k++) begin
      s_walk_count[k] = erc_tb.dut.u_ingress.walk_credits[k];
      s_bank_credits[k] = int'(erc_tb.dut.u_ingress.bank_credits[k]);
    end
    s_port_valid = erc_tb.dut.u_ingress.port_valid;
    s_port_bank = erc_tb.dut.u_ingress.port_bank;
    s_inc_credit = {erc_tb.dut.u_bank3.u_flow.inc_credit, erc_tb.dut.u_bank2.u_flow.inc_credit,
                    erc_tb.dut.u_bank1.u_flow.inc_credit, erc_tb.dut.u_bank0.u_flow.inc_credit};
    s_sweep_done = {erc_tb.dut.u_bank3.sweep_done, erc_tb.dut.u_bank2.sweep_done, erc_tb.dut.u_bank1.sweep_done,
                    erc_tb.dut.u_bank0.sweep_done};
    s_sweep_over = erc_tb.dut.u_ingress.sweep_over;
    s_txd_port_valid = {erc_tb.dut.u_txd_port.g_link[3].port_valid, erc_tb.dut.u_txd_port.g_link[2].port_valid,
                        erc_tb.dut.u_txd_port.g_link[1].port_valid, erc_tb.dut.u_txd_port.g_link[0].port_valid};
    s_txd_accepted = erc_tb.dut.txd_valid & erc_tb.dut.txd_ready;
    s_txd_port_handle[0] = erc_tb.dut.u_txd_port.g_link[0].port_handle;
    s_txd_port_handle[1] = erc_tb.dut.u_txd_port.g_link[1].port_handle;
    s_txd_port_handle[2] = erc_tb.dut.u_txd_port.g_link[2].port_handle;
    s_txd_port_handle[3] = erc_tb.dut.u_txd_port.g_link[3].port_handle;
    for (int b = 0; b < 4; b++) begin
      s_txd_copy_valid[b] = erc_tb.dut.dec_valid[b];
      for (int i = 0; i < 4; i++) begin
        s_txd_copy_handle[b][i] = erc_tb.dut.dec_handle[i];
      end
      s_dec_credit[b] = erc_tb.dut.dec_credit[b];
      s_credit_landed[b] = erc_tb.dut.u_txd_port.credit_landed[b];
    end
    s_lane_valid[0] = erc_tb.dut.u_bank0.lane_valid;
    s_lane_valid[1] = erc_tb.dut.u_bank1.lane_valid;
    s_lane_valid[2] = erc_tb.dut.u_bank2.lane_valid;
    s_lane_valid[3] = erc_tb.dut.u_bank3.lane_valid;
    for (int i = 0; i < 4; i++) begin
      s_lane_handle[0][i] = erc_tb.dut.u_bank0.lane_handle[i];
      s_lane_handle[1][i] = erc_tb.dut.u_bank1.lane_handle[i];
      s_lane_handle[2][i] = erc_tb.dut.u_bank2.lane_handle[i];
      s_lane_handle[3][i] = erc_tb.dut.u_bank3.lane_handle[i];
    end
    s_dec_stall = erc_tb.dut.dec_stall;
    s_stall_step = erc_tb.dut.u_ring_top.u_core.stall_step;
    s_queue_valid = erc_tb.dut.bank_free_valid;
    s_free_valid = erc_tb.dut.u_free_port.port_valid;
    for (int b = 0; b < 4; b++) begin
      s_queue_handle[b] = erc_tb.dut.bank_free_handle[b];
      s_free_handle[b] = erc_tb.dut.u_free_port.port_handle[b];
    end
    s_reset_stage1 = erc_tb.dut.u_core_reset_sync.stage1;
    s_reset_targets = core_reset_targets();
  endtask

  // previous samples
  logic [3:0]  p_walk_count [4];
  logic        p_port_valid;
  logic [1:0]  p_port_bank;
  int          p_bank_credits [4];
  logic [3:0]  p_sweep_done;
  logic        p_sweep_over;
  logic [3:0]  p_slot_pending;
  logic        p_reset_stage1;
  logic [16:0] p_reset_targets;
  logic [3:0]  p_txd_copy_valid [4];
  logic [13:0] p_txd_copy_handle [4][4];
  logic [3:0]  p_increment_valid;
  logic [13:0] p_increment_handle [4];
  logic [3:0]  p_txd_accepted;
  logic [2:0]  p_dec_credit [4];
  logic [3:0]  p_dec_stall;
  logic [3:0]  pp_increment_valid;
  logic [13:0] pp_increment_handle [4];
  logic [3:0]  p_lane_valid [4];
  logic [13:0] p_lane_handle [4][4];
  logic [3:0]  pp_lane_valid [4];
  logic [13:0] pp_lane_handle [4][4];
  bit          primed;

  // an edge of the whole reset distribution, from the synchronizer's first stage to every target
  longint reset_edge_cycle;
  bit     reset_edge_pending;
  bit     reset_edge_value;

  bit core_reset_seen;

  always @(posedge erc_tb.clk) begin
    cycle++;
    sample();
    core_reset_seen |= s_reset_targets[16:2] === '0;
    if (primed && core_reset_seen) begin
      // reset distribution, both edges
      if (s_reset_stage1 !== p_reset_stage1 && s_reset_stage1 !== 1'bx) begin
        reset_edge_cycle = cycle;
        reset_edge_pending = 1'b1;
        reset_edge_value = s_reset_stage1;
      end
      if (reset_edge_pending && s_reset_targets[16:2] === {15{reset_edge_value}}) begin
        reset_core.record(int'(cycle - reset_edge_cycle));
        reset_edge_pending = 1'b0;
      end else if (reset_edge_pending && cycle - reset_edge_cycle > 8) begin
        check($sformatf("reset_core: targets %b, %0d cycles after the synchronizer's first stage went to %b",
                        s_reset_targets[16:2], cycle - reset_edge_cycle, reset_edge_value));
        reset_core.record(int'(cycle - reset_edge_cycle));
        reset_edge_pending = 1'b0;
      end

      if (erc_tb.dut.core_reset_sync_n !== 1'b1 || s_reset_targets[16:2] !== '1) begin
        // pipelines are cleared in a core reset, and the monitors start again after it
        foreach (every[i]) begin
          if (every[i] != reset_core) begin
            every[i].clear();
          end
        end
        room_primed = 1'b0;
      end else begin
        probe_caches();
        check_cache_room();
        monitor_core();
      end
    end
    primed = 1'b1;
    p_walk_count = s_walk_count;
    p_port_valid = s_port_valid;
    p_port_bank = s_port_bank;
    p_bank_credits = s_bank_credits;
    p_sweep_done = s_sweep_done;
    p_sweep_over = s_sweep_over;
    pp_increment_valid = p_increment_valid;
    pp_increment_handle = p_increment_handle;
    pp_lane_valid = p_lane_valid;
    pp_lane_handle = p_lane_handle;
    p_lane_valid = s_lane_valid;
    p_dec_credit = s_dec_credit;
    p_txd_accepted = s_txd_accepted;
    p_dec_stall = s_dec_stall;
    p_lane_handle = s_lane_handle;
    p_slot_pending = s_slot_pending;
    p_reset_stage1 = s_reset_stage1;
    p_reset_targets = s_reset_targets;
    p_txd_copy_valid = s_txd_copy_valid;
    p_txd_copy_handle = s_txd_copy_handle;
    p_increment_valid = s_increment_valid;
    p_increment_handle = s_increment_handle;
  end

  task automatic monitor_core();
    int change;

    // descriptor broadcast, with the slot flag and slice
    if (s_broadcast_valid) begin
      for (int k = 0; k < 4; k++) begin
        descriptor[k].start(cycle, {16'h0, s_broadcast_data});
      end
      handle_line.start(cycle, {50'h0, s_broadcast_data[13:0]});
    end
    for (int k = 0; k < 4; k++) begin
      if (s_slice_valid[k]) begin
        check(descriptor[k].finish(cycle, {16'h0, s_slice_data[k]}));
      end
    end

    // copy links and their credits
    for (int k = 0; k < 4; k++) begin
      if (s_slice_copy_valid[k]) begin
        copy_link[k].start(cycle, {2'b00, s_slice_copy_data[k]});
      end
      if (s_port_copy_valid[k]) begin
        check(copy_link[k].finish(cycle, {2'b00, s_port_copy_data[k]}));
      end
      if (s_port_credit[k]) begin
        copy_credit[k].start(cycle);
      end
      if (s_slice_credit[k]) begin
        check(copy_credit[k].finish(cycle));
      end
    end

    // count reports to the increment register, and the handle line beside them
    for (int k = 0; k < 4; k++) begin
      if (s_count_valid[k]) begin
        count_report[k].start(cycle);
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (s_increment_valid[b]) begin
        for (int k = 0; k < 4; k++) begin
          check(count_report[k].finish(cycle));
        end
        check(handle_line.finish(cycle, {50'h0, s_increment_handle[b]}));
      end
    end

    // slot requests and walk credits into the ingress
    for (int k = 0; k < 4; k++) begin
      if (s_slot_req[k]) begin
        slot_request[k].start(cycle);
      end
      if (s_slot_pending[k] && !p_slot_pending[k]) begin
        check(slot_request[k].finish(cycle));
      end
      if (s_walk_credit[k]) begin
        walk_credit[k].start(cycle);
      end
      change = int'(s_walk_count[k]) - int'(p_walk_count[k]) + int'(p_port_valid);
      if (change == 1) begin
        check(walk_credit[k].finish(cycle));
      end else if (change != 0) begin
        check($sformatf("walk credits of slice %0d moved by %0d in one cycle", k, change));
      end
    end

    // increments into the cache, through the match register
    for (int b = 0; b < 4; b++) begin
      if (pp_increment_valid[b]) begin
        increment[b].start(cycle - 2, {50'h0, pp_increment_handle[b]});
        if (cache_holds(b, pp_increment_handle[b], 1'b1)) begin
          check(increment[b].finish(cycle, {50'h0, pp_increment_handle[b]}));
        end else begin
          check($sformatf("increment_bank%0d: no cache entry holds the increment of handle %0d two cycles after its register",
                          b, pp_increment_handle[b]));
          increment[b].clear();
        end
      end
    end

    // increment credits and the end of the sweep
    for (int b = 0; b < 4; b++) begin
      if (s_inc_credit[b]) begin
        inc_credit[b].start(cycle);
      end
      change = s_bank_credits[b] - p_bank_credits[b] + int'(p_port_valid && p_port_bank == 2'(b));
      if (change == 1) begin
        check(inc_credit[b].finish(cycle));
      end else if (change != 0) begin
        check($sformatf("increment credits of bank %0d moved by %0d in one cycle", b, change));
      end
    end
    if (&s_sweep_done && !(&p_sweep_done)) begin
      sweep_done.start(cycle);
    end
    if (s_sweep_over && !p_sweep_over) begin
      check(sweep_done.finish(cycle));
    end

    // transmit-done: port register to the skid output register, counted from the edge that loads a
    // new transfer, since the port register keeps its transfer while the skid buffer is full
    for (int i = 0; i < 4; i++) begin
      if (s_txd_port_valid[i] && p_txd_accepted[i]) begin
        txd_port[i].start(cycle, {50'h0, s_txd_port_handle[i]});
      end
      for (int b = 0; b < 4; b++) begin
        if (s_txd_copy_valid[b][i]) begin
          check(txd_port[i].finish(cycle, {50'h0, s_txd_copy_handle[b][i]}));
        end
      end
    end
    // decrements: skid output register to lane register, and lane register to the cache entry
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        if (p_txd_copy_valid[b][i]) begin
          txd_lane[b].start(cycle - 1, {50'h0, p_txd_copy_handle[b][i]});
          if (s_lane_valid[b][i]) begin
            check(txd_lane[b].finish(cycle, {50'h0, s_lane_handle[b][i]}));
          end else begin
            check($sformatf("txd_lane_bank%0d: lane %0d empty one cycle after the skid register held handle %0d",
                            b, i, p_txd_copy_handle[b][i]));
            txd_lane[b].clear();
          end
        end
        if (pp_lane_valid[b][i]) begin
          lane_cache[b].start(cycle - 2, {50'h0, pp_lane_handle[b][i]});
          if (cache_holds(b, pp_lane_handle[b][i], 1'b0)) begin
            check(lane_cache[b].finish(cycle, {50'h0, pp_lane_handle[b][i]}));
          end else begin
            check($sformatf("lane_cache_bank%0d: no cache entry holds handle %0d two cycles after lane %0d",
                            b, pp_lane_handle[b][i], i));
            lane_cache[b].clear();
          end
        end
      end
    end

    // decrement credits to the landing register, and stalls to the status step register
    for (int b = 0; b < 4; b++) begin
      if (p_dec_credit[b] != 0) begin
        dec_credit[b].start(cycle - 1, {61'h0, p_dec_credit[b]});
        check(dec_credit[b].finish(cycle, {61'h0, s_credit_landed[b]}));
      end
      if (p_dec_stall[b]) begin
        dec_stall[b].start(cycle - 1);
        if (s_stall_step[b]) begin
          check(dec_stall[b].finish(cycle));
        end else begin
          check($sformatf("dec_stall_bank%0d: the status step register missed a stall", b));
          dec_stall[b].clear();
        end
      end
    end

    // freed handles, bank output register to west free port register
    for (int b = 0; b < 4; b++) begin
      if (s_queue_valid[b]) begin
        free_link[b].start(cycle, {50'h0, s_queue_handle[b]});
      end
      if (s_free_valid[b]) begin
        check(free_link[b].finish(cycle, {50'h0, s_free_handle[b]}));
      end
    end
  endtask

  // ring, on ring_clk: between nodes, and through a node for the flits it passes on
  logic        r_in_valid [5];
  logic [15:0] r_in_data [5];
  logic        r_out_valid [5];
  logic [15:0] r_out_data [5];
  logic        r_take [5];
  logic        r_top_pass;
  logic        r_reset_stage1;
  logic [4:0]  r_reset_targets;
  logic        rp_reset_stage1;
  longint      ring_reset_edge;
  bit          ring_reset_pending;
  bit          ring_reset_value;
  bit          ring_primed;

  task automatic ring_sample();
    r_in_valid[0] = erc_tb.dut.u_slice0.u_ring_node.in_valid;
    r_in_valid[1] = erc_tb.dut.u_slice1.u_ring_node.in_valid;
    r_in_valid[2] = erc_tb.dut.u_slice2.u_ring_node.in_valid;
    r_in_valid[3] = erc_tb.dut.u_slice3.u_ring_node.in_valid;
    r_in_data[0] = erc_tb.dut.u_slice0.u_ring_node.in_data;
    r_in_data[1] = erc_tb.dut.u_slice1.u_ring_node.in_data;
    r_in_data[2] = erc_tb.dut.u_slice2.u_ring_node.in_data;
    r_in_data[3] = erc_tb.dut.u_slice3.u_ring_node.in_data;
    r_take[0] = erc_tb.dut.u_slice0.u_ring_node.take;
    r_take[1] = erc_tb.dut.u_slice1.u_ring_node.take;
    r_take[2] = erc_tb.dut.u_slice2.u_ring_node.take;
    r_take[3] = erc_tb.dut.u_slice3.u_ring_node.take;
    for (int k = 0; k < 4; k++) begin
      r_out_valid[k] = erc_tb.dut.ring_valid[k + 1];
      r_out_data[k] = erc_tb.dut.ring_data[k + 1];
    end
    r_out_valid[4] = erc_tb.dut.ring_out_valid;
    r_top_pass = erc_tb.dut.u_ring_top.ring_in_valid & ~erc_tb.dut.u_ring_top.request_here &
                 ~erc_tb.dut.u_ring_top.in_request;
    r_out_data[4] = erc_tb.dut.ring_out_data;
    r_reset_stage1 = erc_tb.dut.u_ring_reset_sync.stage1;
    r_reset_targets = {erc_tb.dut.slice_ring_reset_n, erc_tb.dut.status_ring_reset_n};
  endtask

  // flits passed on by each node and the cycle its in register (for the top, slice 3's out register)
  // held them
  logic [15:0] pass_flit [5][$];
  longint      pass_seen [5][$];
  logic        rp_out_valid [5];
  logic [15:0] rp_out_data [5];

  bit ring_reset_seen;

  always @(posedge erc_tb.ring_clk) begin
    ring_cycle++;
    ring_sample();
    ring_reset_seen |= r_reset_targets === '0;
    if (ring_primed && ring_reset_seen) begin
      if (r_reset_stage1 !== rp_reset_stage1 && r_reset_stage1 !== 1'bx) begin
        ring_reset_edge = ring_cycle;
        ring_reset_pending = 1'b1;
        ring_reset_value = r_reset_stage1;
      end
      if (ring_reset_pending && r_reset_targets === {5{ring_reset_value}}) begin
        reset_ring.record(int'(ring_cycle - ring_reset_edge));
        ring_reset_pending = 1'b0;
      end else if (ring_reset_pending && ring_cycle - ring_reset_edge > 8) begin
        check($sformatf("reset_ring: targets %b, %0d ring cycles after the synchronizer's first stage went to %b",
                        r_reset_targets, ring_cycle - ring_reset_edge, ring_reset_value));
        reset_ring.record(int'(ring_cycle - ring_reset_edge));
        ring_reset_pending = 1'b0;
      end
      if (erc_tb.dut.ring_reset_sync_n !== 1'b1 || r_reset_targets !== '1) begin
        for (int k = 0; k < 5; k++) begin
          pass_flit[k].delete();
          pass_seen[k].delete();
        end
        for (int k = 0; k < 3; k++) begin
          ring_hop[k].clear();
        end
      end else begin
        monitor_ring();
      end
    end
    ring_primed = 1'b1;
    rp_reset_stage1 = r_reset_stage1;
    rp_out_valid = r_out_valid;
    rp_out_data = r_out_data;
  end

  task automatic monitor_ring();
    // between nodes: the out register of slice k to the in register of slice k + 1
    for (int k = 0; k < 3; k++) begin
      if (rp_out_valid[k] || r_in_valid[k + 1]) begin
        if (rp_out_valid[k] && r_in_valid[k + 1] && r_in_data[k + 1] === rp_out_data[k]) begin
          ring_hop[k].record(1);
        end else begin
          check($sformatf("%s: out register %b %h, one ring cycle later in register %b %h", ring_hop[k].name,
                          rp_out_valid[k], rp_out_data[k], r_in_valid[k + 1], r_in_data[k + 1]));
        end
      end
      if (r_in_valid[k + 1]) begin
        if (!r_take[k + 1]) begin
          pass_flit[k + 1].push_back(r_in_data[k + 1]);
          pass_seen[k + 1].push_back(ring_cycle);
        end
      end
    end

    // the top's node has no input register and passes what it does not take
    if (r_top_pass) begin
      pass_flit[4].push_back(r_out_data[3]);
      pass_seen[4].push_back(ring_cycle);
    end

    // through a node: the out register of the previous node to this node's out register
    for (int k = 1; k < 5; k++) begin
      if (pass_seen[k].size() > 0 && pass_seen[k][0] < ring_cycle - 1) begin
        check($sformatf("%s: flit %h passed on by node %0d never left it", ring_node[k - 1].name, pass_flit[k][0], k));
        void'(pass_flit[k].pop_front());
        void'(pass_seen[k].pop_front());
      end
      if (r_out_valid[k] && pass_seen[k].size() > 0 && pass_seen[k][0] == ring_cycle - 1) begin
        if (r_out_data[k] !== pass_flit[k][0]) begin
          check($sformatf("%s: node %0d sent %h, passed flit was %h", ring_node[k - 1].name, k, r_out_data[k], pass_flit[k][0]));
        end
        ring_node[k - 1].record(int'(ring_cycle - pass_seen[k][0]) + ((k < 4) ? 1 : 0));
        void'(pass_flit[k].pop_front());
        void'(pass_seen[k].pop_front());
      end
    end
  endtask

  // figures before the bench's verdict
  initial begin
    @(erc_tb.run_ending);
    for (int i = 0; i < every.size(); i++) begin
      string line;
      bit    wrong;
      line = every[i].report(wrong);
      if (line != "") begin
        $display("%s", line);
      end
      if (wrong) begin
        erc_tb.fail($sformatf("bus monitor: latency_%s measured %0d to %0d cycles in %0d transfers, the bus plan gives %0d",
                              every[i].name, every[i].low, every[i].high, every[i].samples, every[i].expected));
      end
    end
    for (int b = 0; b < 4; b++) begin
      $display("FIGURE cache_peak_bank%0d %0d", b, occupancy_peak[b]);
      $display("FIGURE cache_top_entry_bank%0d %0d", b, index_peak[b]);
      $display("FIGURE cache_taken_peak_bank%0d %0d", b, taken_peak[b]);
      if (directed_peak[b] >= 0) begin
        $display("FIGURE fill_depth_top_entry_bank%0d %0d", b, directed_peak[b]);
      end
      for (int t = 0; t < 3; t++) begin
        $display("cache of bank %0d, entry %0d of %0d: %0d of 23 key, file, change and increment bits seen at both values",
                 b, cache_depth - 3 + t, cache_depth, $countones(seen_one[b][t] & seen_zero[b][t]));
      end
    end
  end

endmodule

bind erc_tb erc_bus_monitor u_bus_monitor ();
