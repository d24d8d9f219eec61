module erc_ingress #(
  parameter int CACHE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [47:0] desc_data,
  output logic        desc_ready,

  output logic        in_desc_valid,
  output logic [47:0] in_desc_data,
  output logic        in_slot,
  output logic [1:0]  in_slot_slice,

  input  logic [3:0]  walk_credit,
  input  logic [3:0]  slot_req,

  input  logic [3:0]  inc_credit,
  input  logic [3:0]  sweep_done
);

  localparam int WALK_CREDITS = 15;
  localparam int CREDIT_BITS = $clog2(CACHE_DEPTH + 1);

  logic        port_valid;
  logic [47:0] port_data;
  logic [1:0]  port_bank;

  logic [3:0]             walk_credits [4];
  logic [3:0]             walk_ok;
  logic [1:0]             walk_reserved;
  logic [CREDIT_BITS-1:0] bank_credits [4];
  logic [3:0]             bank_take;
  logic [1:0]             bank_reserved [4];
  logic [3:0]             bank_ok;
  logic                   sweep_over;

  logic [3:0] slot_pending;
  logic [1:0] last_slot_slice;
  logic       slot_grant;
  logic [1:0] grant_slice;
  logic [1:0] candidate;
  logic       slot_held;
  logic [1:0] slot_held_slice;
  logic       slot_port;
  logic [1:0] slot_port_slice;

  logic broadcast_clk;

  // west port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= desc_valid & desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= desc_data;
  end

  assign port_bank = port_data[1:0];

  // ready rises only if a credit is left after the descriptor in the port register and the one
  // that the present ready may still let in. A credit returned in this cycle already counts.
  assign walk_reserved = {1'b0, port_valid} + {1'b0, desc_ready};

  // walk credits of every slice

  for (genvar k = 0; k < 4; k++) begin : g_walk
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        walk_credits[k] <= 4'(WALK_CREDITS);
      end else begin
        walk_credits[k] <= walk_credits[k] - 4'(port_valid) + 4'(walk_credit[k]);
      end
    end

    assign walk_ok[k] = {1'b0, walk_credits[k]} + 5'(walk_credit[k]) > 5'(walk_reserved);
  end

  // increment credits of every bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_take[b] = port_valid & (port_bank == 2'(b));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_credits[b] <= '0;
      end else begin
        bank_credits[b] <= bank_credits[b] - CREDIT_BITS'(bank_take[b]) + CREDIT_BITS'(inc_credit[b]);
      end
    end

    assign bank_reserved[b] = {1'b0, bank_take[b]} + {1'b0, desc_ready};
    assign bank_ok[b] = {1'b0, bank_credits[b]} + (CREDIT_BITS + 1)'(inc_credit[b]) > (CREDIT_BITS + 1)'(bank_reserved[b]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_over <= 1'b0;
    end else begin
      sweep_over <= &sweep_done;
    end
  end

  // maintenance slots, round robin from the last slice served
  always_comb begin
    grant_slice = last_slot_slice;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = last_slot_slice + 2'(offset);
      if (slot_pending[candidate]) begin
        grant_slice = candidate;
      end
    end
  end

  assign slot_grant = |slot_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_pending <= '0;
      last_slot_slice <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (slot_req[k]) begin
          slot_pending[k] <= 1'b1;
        end else if (slot_grant && grant_slice == 2'(k)) begin
          slot_pending[k] <= 1'b0;
        end
      end
      if (slot_grant) begin
        last_slot_slice <= grant_slice;
      end
    end
  end

  // ready, held low in a slot cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= sweep_over & (&walk_ok) & (&bank_ok) & ~slot_grant;
    end
  end

  // slot follows the descriptor pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_held <= 1'b0;
      slot_port <= 1'b0;
    end else begin
      slot_held <= slot_grant;
      slot_port <= slot_held;
    end
  end

  always_ff @(posedge clk) begin
    slot_held_slice <= grant_slice;
    slot_port_slice <= slot_held_slice;
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_desc_valid <= 1'b0;
      in_slot <= 1'b0;
    end else begin
      in_desc_valid <= port_valid;
      in_slot <= slot_port;
    end
  end

  always_ff @(posedge clk) begin
    in_slot_slice <= slot_port_slice;
  end

  erc_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    in_desc_data <= port_data;
  end

`ifndef SYNTHESIS
  // invariant checks
  logic reset_seen;

  // The checks start at the first edge with the reset asserted. Before it,
  // a run from a random start holds values that no reset has cleared.
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a descriptor never takes a credit that is not there, and never meets a slot
  for (genvar k = 0; k < 4; k++) begin : g_walk_check
    walk_credit_kept : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      !(port_valid && walk_credits[k] == '0 && !walk_credit[k]))
      else $error("descriptor accepted without a walk credit of slice %0d", k);
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    bank_credit_kept : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      !(bank_take[b] && bank_credits[b] == '0 && !inc_credit[b]))
      else $error("descriptor accepted without an increment credit of bank %0d", b);
  end

  slot_alone : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !(in_slot && in_desc_valid))
    else $error("maintenance slot and descriptor in one cycle");
`endif

endmodule
