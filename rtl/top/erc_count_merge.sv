module erc_count_merge (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             desc_valid,
  input  logic [13:0]      desc_handle,

  input  logic [3:0]       count_valid,
  input  logic [3:0][4:0]  count,

  output logic [3:0]       inc_valid,
  output logic [3:0][13:0] inc_handle,
  output logic [3:0][6:0]  inc_count,

  output logic [3:0][2:0]  stage_valid,
  output logic [2:0][11:0] stage_key
);

  // Slices 0 and 1 report beside stage 3 of the handle line, slices 2 and 3
  // beside stage 4. Every report is registered where it enters the strip,
  // because the increment registers stand beside the banks, a strip's length
  // away from the far slices' pins.
  localparam int HANDLE_STAGES = 6;

  logic            line_valid  [HANDLE_STAGES];
  logic [13:0]     line_handle [HANDLE_STAGES];
  logic [3:0][4:0] count_q;
  logic [5:0]      near_sum;

  // handle delay line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < HANDLE_STAGES; s++) begin
        line_valid[s] <= 1'b0;
      end
    end else begin
      line_valid[0] <= desc_valid;
      for (int s = 1; s < HANDLE_STAGES; s++) begin
        line_valid[s] <= line_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_handle[0] <= desc_handle;
    for (int s = 1; s < HANDLE_STAGES; s++) begin
      line_handle[s] <= line_handle[s-1];
    end
  end

  // stages 3 to 5 for the banks' free decisions
  for (genvar k = 0; k < 3; k++) begin : g_stage
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign stage_valid[b][k] = line_valid[3+k] & (line_handle[3+k][1:0] == 2'(b));
    end

    assign stage_key[k] = line_handle[3+k][13:2];
  end

  // report registers, then slices 0 and 1 one cycle more
  always_ff @(posedge clk) begin
    count_q <= count;
    near_sum <= {1'b0, count_q[0]} + {1'b0, count_q[1]};
  end

  // Increment register, one copy beside each bank. It keeps the three
  // partial counts, and their sum is formed beside the bank: added at the
  // merge, the sum reached the far banks 186 ps late at placement.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [13:0] copy_handle;
    logic [5:0]  copy_near;
    logic [4:0]  copy_far [2];
    logic        copy_valid;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy_valid <= 1'b0;
      end else begin
        copy_valid <= line_valid[HANDLE_STAGES-1] & (line_handle[HANDLE_STAGES-1][1:0] == 2'(b));
      end
    end

    always_ff @(posedge clk) begin
      copy_handle <= line_handle[HANDLE_STAGES-1];
      copy_near <= near_sum;
      copy_far[0] <= count_q[2];
      copy_far[1] <= count_q[3];
    end

    assign inc_valid[b] = copy_valid;
    assign inc_handle[b] = copy_handle;
    assign inc_count[b] = {1'b0, copy_near} + 7'(copy_far[0]) + 7'(copy_far[1]);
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

  // every descriptor gets a report from every slice
  report_near : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    count_valid[0] == line_valid[3] && count_valid[1] == line_valid[3])
    else $error("report of slice 0 or 1 not beside stage 3 of the handle line");

  report_far : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    count_valid[2] == line_valid[4] && count_valid[3] == line_valid[4])
    else $error("report of slice 2 or 3 not beside stage 4 of the handle line");
`endif

endmodule
