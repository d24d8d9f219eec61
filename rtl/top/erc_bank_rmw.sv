module erc_bank_rmw #(
  parameter int FILE = 0
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               read_request,
  input  logic [6:0]         read_word,
  input  logic               issue,
  input  logic [9:0]         issue_key,
  input  logic [9:0]         issue_delta,
  input  logic               issue_has_inc,
  input  logic [4:0]         coming_valid,
  input  logic [4:0][11:0]   coming_key,

  input  logic               sweep_active,
  input  logic [6:0]         sweep_address,

  output logic               in_flight,
  output logic               free_push,
  output logic               free_live,
  output logic [11:0]        free_key,
  output logic               result_valid,
  output logic signed [10:0] result_sum
);

  logic               pending_valid;
  logic [9:0]         pending_key;
  logic [9:0]         pending_delta;
  logic               pending_has_inc;

  logic [63:0]        read_data;
  logic [7:0]         old_count;
  logic signed [10:0] sum;
  logic signed [10:0] floor_count;
  logic               positive;
  logic               above;
  logic [7:0]         new_count;
  logic [4:0]         coming_hit;
  logic               write_enable;
  logic [6:0]         write_address;
  logic [63:0]        write_data;
  logic [63:0]        write_mask;

  // read stage: the file takes the address at the issuing edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    pending_key <= issue_key;
    pending_delta <= issue_delta;
    pending_has_inc <= issue_has_inc;
  end

  assign in_flight = pending_valid;

  // add and outcome
  assign old_count = read_data[8*pending_key[9:7] +: 8];
  assign sum = $signed({3'b000, old_count}) + $signed({pending_delta[9], pending_delta});

  // The free decision compares the read byte with the negated change, which
  // is ready from the pending register while the file reads, instead of
  // waiting for the sum: the free queue's count follows it in the same cycle.
  assign floor_count = -$signed({pending_delta[9], pending_delta});
  assign positive = (floor_count < 11'sd0) | ((floor_count < 11'sd256) & (old_count > floor_count[7:0]));
  assign above = sum > 11'sd255;
  assign new_count = above ? 8'hff : positive ? sum[7:0] : 8'h00;

  // a zero frees the handle once: only a live counter or an entry holding an
  // increment can free, so a surplus decrement of a free handle frees nothing
  assign free_push = pending_valid & ~positive & ((old_count != 8'd0) | pending_has_inc);

  // A zero of a handle whose increment is still on its way to the cache frees
  // nothing, because the increment counts first; its own RMW frees the handle
  // when it nets to zero. The zero still takes its place in the free queue,
  // marked dead, so that the compare stays off the queue's count.
  for (genvar k = 0; k < 5; k++) begin : g_coming
    assign coming_hit[k] = coming_valid[k] & (coming_key[k] == {pending_key, 2'(FILE)});
  end

  assign free_live = ~|coming_hit;
  assign free_key = {pending_key, 2'(FILE)};

  // write stage, or the counter sweep after reset
  assign write_enable = pending_valid | sweep_active;
  assign write_address = sweep_active ? sweep_address : pending_key[6:0];
  assign write_data = sweep_active ? 64'd0 : {8{new_count}};

  always_comb begin
    write_mask = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (sweep_active || pending_key[9:7] == 3'(lane)) begin
        write_mask[8*lane +: 8] = 8'hff;
      end
    end
  end

  erc_rf_128x64 u_counters (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_request),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // result for the error counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_sum <= sum;
  end

`ifndef SYNTHESIS
  // read timing checks
  logic       reset_seen;
  logic [7:0] memory_count;

  // The checks start at the first edge with the reset asserted. Before it,
  // a run from a random start holds values that no reset has cleared.
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign memory_count = u_counters.read_data[8*pending_key[9:7] +: 8];

  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    pending_valid |-> $past(read_request) && $past(read_word) == pending_key[6:0])
    else $error("counter word %0d taken without its read at the last edge", pending_key[6:0]);

  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    pending_valid |-> old_count === memory_count)
    else $error("counter operand is not the file's output of the cycle after its read");
`endif

endmodule
