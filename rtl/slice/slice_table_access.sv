module slice_table_access (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ring_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic        request_node,
  input  logic [8:0]  request_word,
  input  logic [63:0] request_data,
  output logic        acknowledge,
  output logic        acknowledge_abort,
  output logic [63:0] acknowledge_data,

  output logic        slot_req,
  input  logic        slot_here,
  output logic        head_access,
  output logic        node_marker,
  output logic        access_write,
  output logic [8:0]  access_word,
  output logic [63:0] access_data,

  input  logic        head_read,
  input  logic [63:0] head_word,
  input  logic        node_write,
  input  logic        node_read,
  input  logic [63:0] node_word
);

  logic ring_up;
  logic request_seen;
  logic start;
  logic busy;
  logic slot_wait;
  logic orphan;
  logic access_node;
  logic access_clock;
  logic done;
  logic complete;
  logic abort;
  logic clear;
  logic data_load;
  logic data_clock;

  // the ring side's reset and request, on clk
  erc_reset_sync u_ring_reset_sync (
    .clk         (clk),
    .reset_in_n  (ring_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_up)
  );

  erc_sync u_request_sync (
    .clk       (clk),
    .reset_n   (ring_up),
    .test_mode (test_mode),
    .d         (request),
    .q         (request_seen)
  );

  // a new request is copied once, and only the copy is used
  assign start = request_seen & ~busy & ~acknowledge & core_reset_n;

  erc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= request_write;
    access_node <= request_node;
    access_word <= request_word;
    access_data <= request_data;
  end

  // slot request and use
  assign head_access = slot_here & slot_wait & ~access_node;
  assign node_marker = slot_here & slot_wait & access_node;
  assign done = (head_access & access_write) | head_read | node_write | node_read;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      slot_wait <= 1'b0;
      slot_req <= 1'b0;
    end else begin
      busy <= start | (busy & ~done);
      slot_wait <= start | (slot_wait & ~slot_here);
      slot_req <= start;
    end
  end

  // an access taken before a ring reset is finished without an answer
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      orphan <= 1'b0;
    end else begin
      orphan <= busy & ~done & (orphan | ~ring_up);
    end
  end

  // the core reset alone never clears the acknowledge and read data, so an
  // acknowledged access completes and an open one is answered as aborted
  assign complete = done & ~orphan & core_reset_n;
  assign abort = ~core_reset_n & request_seen & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!ring_up) begin
      acknowledge <= 1'b0;
      acknowledge_abort <= 1'b0;
    end else begin
      acknowledge <= request_seen & (acknowledge | complete | abort);
      acknowledge_abort <= acknowledge ? acknowledge_abort : abort;
    end
  end

  assign clear = ~ring_up | (acknowledge & ~request_seen);
  assign data_load = clear | (complete & (head_read | node_read));

  erc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (clear) begin
      acknowledge_data <= 64'd0;
    end else if (head_read) begin
      acknowledge_data <= head_word;
    end else begin
      acknowledge_data <= node_word;
    end
  end

`ifndef SYNTHESIS
  // read timing checks
  logic reset_seen;

  // The checks start at the first edge with the reset asserted. Before it,
  // a run from a random start holds values that no reset has cleared.
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    data_load && !clear |-> head_read || node_read)
    else $error("ring answer loaded outside the cycle after a table read");

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    data_load && !clear |=> acknowledge_data === $past(head_read ? head_word : node_word))
    else $error("ring answer is not the table word of the cycle after its read");
`endif

endmodule
