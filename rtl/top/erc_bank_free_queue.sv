module erc_bank_free_queue #(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [3:0]        push,
  input  logic [3:0]        push_live,
  input  logic [3:0][11:0]  push_key,

  output logic [3:0]        count,
  output logic              free_valid,
  output logic [11:0]       free_key
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [11:0]           slot [DEPTH];
  logic                  slot_live [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [3:0][2:0]       push_rank;
  logic [3:0]            place [DEPTH];
  logic [2:0]            pushes;
  logic                  pop;

  // pushes fill consecutive places in file order
  always_comb begin
    pushes = '0;
    for (int s = 0; s < 4; s++) begin
      push_rank[s] = pushes;
      pushes = pushes + 3'(push[s]);
    end
  end

  // place[k][j]: slot k is j places after the write index. It comes from the
  // index register alone, so only a small select follows the late push flags.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      for (int j = 0; j < 4; j++) begin
        place[k][j] = INDEX_BITS'(write_index + INDEX_BITS'(j)) == INDEX_BITS'(k);
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    always_ff @(posedge clk) begin
      for (int s = 0; s < 4; s++) begin
        if (push[s] && place[k][push_rank[s][1:0]]) begin
          slot[k] <= push_key[s];
          slot_live[k] <= push_live[s];
        end
      end
    end
  end

  assign pop = count != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(pushes);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + 4'(pushes) - 4'(pop);
    end
  end

  // strip register; a dead key leaves the queue without a free
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= pop & slot_live[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      free_key <= slot[read_index];
    end
  end

endmodule
