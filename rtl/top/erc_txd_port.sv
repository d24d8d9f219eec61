module erc_txd_port #(
  parameter int SKID_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic [3:0]           txd_valid,
  input  logic [3:0][13:0]     txd_handle,
  output logic [3:0]           txd_ready,

  input  logic [3:0][2:0]      dec_credit,
  input  logic [3:0]           sweep_done,

  output logic [3:0][3:0]      dec_valid,
  output logic [3:0][13:0]     dec_handle,
  output logic [3:0]           dec_stall
);

  localparam int INDEX_BITS = $clog2(SKID_DEPTH);
  localparam int COUNT_BITS = $clog2(SKID_DEPTH + 3);

  logic [3:0][2:0]  credit_landed;
  logic [3:0]       sweep_landed;
  logic [3:0][3:0]  credit_count;
  logic [3:0][1:0]  first_link;
  logic [3:0]       first_refused;
  logic [3:0][4:0]  credits;

  logic [3:0]       head_valid;
  logic [3:0][13:0] head_handle;
  logic [3:0][1:0]  head_bank;
  logic [3:0]       send;
  logic [3:0]       leader;
  logic [3:0][3:0]  ahead_of;
  logic [3:0][3:0]  equal;
  logic [3:0]       refused;
  logic [3:0][2:0]  leaders;

  // landing registers
  // These carry no reset, so the strip bus ends at a bare flop. The core reset lasts far
  // longer than the two cycles that flush the banks' reset values through them.
  always_ff @(posedge clk) begin
    credit_landed <= dec_credit;
    sweep_landed <= sweep_done;
  end

  // credits on hand per bank
  for (genvar b = 0; b < 4; b++) begin : g_credits
    assign credits[b] = 5'(credit_count[b]) + 5'(credit_landed[b]);
  end

  // equal heads
  for (genvar i = 0; i < 4; i++) begin : g_equal
    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (i == j) begin : g_self
        assign equal[i][j] = 1'b0;
      end else begin : g_other
        assign equal[i][j] = head_valid[j] & (head_handle[j] == head_handle[i]);
      end
    end
  end

  // rotated order: ahead_of[i][j] when link j comes ahead of link i for the bank of link i
  for (genvar i = 0; i < 4; i++) begin : g_order
    for (genvar j = 0; j < 4; j++) begin : g_pair
      logic [1:0] place_i;
      logic [1:0] place_j;

      assign place_i = 2'(i) - first_link[head_bank[i]];
      assign place_j = 2'(j) - first_link[head_bank[i]];
      assign ahead_of[i][j] = place_j < place_i;
    end
  end

  // group leaders, the first member in the rotated order
  for (genvar i = 0; i < 4; i++) begin : g_leader
    assign leader[i] = head_valid[i] & ~|(equal[i] & ahead_of[i]);
  end

  // send rule: groups of the same bank ranked ahead of this link's group
  for (genvar i = 0; i < 4; i++) begin : g_send
    logic [3:0] ahead;
    logic [2:0] rank;

    for (genvar j = 0; j < 4; j++) begin : g_other
      if (i == j) begin : g_self
        assign ahead[j] = 1'b0;
      end else begin : g_link
        logic [3:0] member_after;

        // j must come ahead of every member of the group of i
        for (genvar m = 0; m < 4; m++) begin : g_member
          if (m == i || m == j) begin : g_skip
            assign member_after[m] = 1'b1;
          end else begin : g_check
            assign member_after[m] = ~equal[i][m] | ahead_of[m][j];
          end
        end

        assign ahead[j] = leader[j]
                        & (head_bank[j] == head_bank[i])
                        & ~equal[i][j]
                        & ahead_of[i][j]
                        & (&member_after);
      end
    end

    assign rank = 3'(ahead[0]) + 3'(ahead[1]) + 3'(ahead[2]) + 3'(ahead[3]);
    assign send[i] = head_valid[i] & (5'(rank) < credits[head_bank[i]]);
    assign first_refused[i] = leader[i] & ~send[i] & (5'(rank) == credits[head_bank[i]]);
  end

  // groups refused and leaders per bank
  // The leaders of one bank hold the ranks 0 up to their count less one, so
  // the groups sent are the fewer of the leaders and the credits, and the
  // credit counters fall by the leaders down to zero. That form leaves the
  // ranks off the counters' paths.
  for (genvar b = 0; b < 4; b++) begin : g_bank_sent
    logic [3:0] leads;
    logic [3:0] waits;

    for (genvar i = 0; i < 4; i++) begin : g_link
      assign leads[i] = leader[i] & (head_bank[i] == 2'(b));
      assign waits[i] = head_valid[i] & ~send[i] & (head_bank[i] == 2'(b));
    end

    assign leaders[b] = 3'(leads[0]) + 3'(leads[1]) + 3'(leads[2]) + 3'(leads[3]);
    assign refused[b] = |waits;
  end

  // credit counters, rotation and stall
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= '0;
      first_link <= '0;
      dec_stall <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit_count[b] <= 5'(leaders[b]) < credits[b] ? 4'(credits[b] - 5'(leaders[b])) : '0;
        for (int i = 0; i < 4; i++) begin
          if (first_refused[i] && head_bank[i] == 2'(b)) begin
            first_link[b] <= 2'(i);
          end
        end
      end
      dec_stall <= refused;
    end
  end

  // links
  for (genvar i = 0; i < 4; i++) begin : g_link
    logic                  port_valid;
    logic [13:0]           port_handle;
    logic [13:0]           skid_entry [SKID_DEPTH];
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index;
    logic [COUNT_BITS-1:0] skid_count;
    logic                  skid_empty;
    logic                  skid_full;
    logic                  port_leaves;
    logic                  push;
    logic                  pop;
    logic [COUNT_BITS-1:0] held_after;
    logic                  room_for_one;
    logic                  room_for_none;
    logic                  ready_if_valid;
    logic [3:0]            out_valid;
    logic [13:0]           out_handle;
    logic                  port_valid_next;
    logic [13:0]           port_handle_next;
    logic [COUNT_BITS-1:0] skid_count_next;
    logic [INDEX_BITS-1:0] read_index_next;
    logic [INDEX_BITS-1:0] write_index_next;
    logic                  head_valid_q;
    logic [13:0]           head_handle_q;

    // east port register, which keeps its transfer while the skid buffer is full
    // It loads whenever the ready register is high, so no pin reaches its enable.
    // Ready is high only while at most one transfer waits in the skid buffer, and a
    // transfer in the port register then moves on at the same edge.
    assign port_valid_next = !reset_n ? 1'b0 : txd_ready[i] ? txd_valid[i] : port_valid & ~port_leaves;
    assign port_handle_next = txd_ready[i] ? txd_handle[i] : port_handle;

    always_ff @(posedge clk) begin
      port_valid <= port_valid_next;
    end

    always_ff @(posedge clk) begin
      if (txd_ready[i]) begin
        port_handle <= txd_handle[i];
      end
    end

    // head, the skid buffer's oldest or the port register when it is empty
    // The head is kept in registers of its own, loaded with the next cycle's
    // head, so that the comparisons of the heads start at a register.
    assign skid_empty = skid_count == '0;
    assign skid_full = skid_count == COUNT_BITS'(SKID_DEPTH);
    assign head_valid[i] = head_valid_q;
    assign head_handle[i] = head_handle_q;
    assign head_bank[i] = head_handle[i][1:0];

    always_ff @(posedge clk) begin
      head_valid_q <= port_valid_next | (skid_count_next != '0);
      if (skid_count_next == '0) begin
        head_handle_q <= port_handle_next;
      end else if (push && write_index == read_index_next) begin
        head_handle_q <= port_handle;
      end else begin
        head_handle_q <= skid_entry[read_index_next];
      end
    end

    // skid buffer
    assign pop = send[i] & ~skid_empty;
    assign push = port_valid & ~(send[i] & skid_empty) & (~skid_full | pop);
    assign port_leaves = push | (send[i] & skid_empty);

    always_ff @(posedge clk) begin
      if (push) begin
        skid_entry[write_index] <= port_handle;
      end
    end

    assign skid_count_next = !reset_n ? '0 : skid_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    assign read_index_next = !reset_n ? '0
                           : !pop ? read_index
                           : read_index == INDEX_BITS'(SKID_DEPTH - 1) ? '0
                           : read_index + 1'b1;
    assign write_index_next = !reset_n ? '0
                            : !push ? write_index
                            : write_index == INDEX_BITS'(SKID_DEPTH - 1) ? '0
                            : write_index + 1'b1;

    always_ff @(posedge clk) begin
      skid_count <= skid_count_next;
      read_index <= read_index_next;
      write_index <= write_index_next;
    end

    // ready counts the transfer accepted and the head sent in this cycle
    // Both outcomes of the accept are computed ahead, and txd_valid selects one at
    // the flop.
    assign held_after = skid_count + COUNT_BITS'(port_valid) - COUNT_BITS'(send[i]);
    assign room_for_none = (&sweep_landed) & (held_after <= COUNT_BITS'(SKID_DEPTH));
    assign room_for_one = (&sweep_landed) & (held_after < COUNT_BITS'(SKID_DEPTH));
    assign ready_if_valid = txd_ready[i] ? room_for_one : room_for_none;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        txd_ready[i] <= 1'b0;
      end else begin
        txd_ready[i] <= txd_valid[i] ? ready_if_valid : room_for_none;
      end
    end

    // skid output register, a one-hot valid for the bank of the handle
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        out_valid <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          out_valid[b] <= send[i] & (head_bank[i] == 2'(b));
        end
      end
    end

    always_ff @(posedge clk) begin
      out_handle <= head_handle[i];
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign dec_valid[b][i] = out_valid[b];
    end

    assign dec_handle[i] = out_handle;

`ifndef SYNTHESIS
    // invariant check
    logic reset_seen;

    // The check starts at the first edge with the reset asserted. Before it,
    // a run from a random start holds values that no reset has cleared.
    initial reset_seen = 1'b0;

    always @(posedge clk) begin
      if (!reset_n) begin
        reset_seen <= 1'b1;
      end
    end

    // A transfer that neither leaves nor finds skid room must never meet a
    // high ready, which would load the port register over it.
    skid_room : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      !(port_valid && !port_leaves && txd_ready[i]))
      else $error("link %0d: port register loaded over a held transfer", i);
`endif
  end

endmodule
